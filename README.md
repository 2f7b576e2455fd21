Pekan-SCE
=========

Pekan-SCE is a submanifold sparse-convolution engine for lidar backbones. It
runs 3x3x3 submanifold layers with 16 INT8 input and 16 INT8 output channels
over a coordinate-sorted voxel list, generates the neighbor map on chip from
the latest 1,024 voxels, and returns one INT8 result vector per voxel. It is
built in ASAP7 at 1.0625 GHz (941 ps) as a hierarchy: the top `pekan_sce` with
eight SRAMs and four copies of the hardened partition `sce_partition`, each
with two weight SRAMs.

![pekan_sce after routing (run r29): the four partitions around the band, with the ingress at its west end, the SRAMs in the middle and the result buffer at its east end](runs/r29_top_route.png)

Targets and results
-------------------

Figures are from run r35 (runs/r35_closing_run.rst) and from `signoff` on
its databases, unless another run is named. Run r35 built both levels from
an empty build/ (`make all THREADS=12` at commit ee55a2d's flow, then the
top's spacing repair, final and GDS stages at commit ae1e699), and ran
`signoff` at both levels and the own checks on the result.

| target | required | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 941 ps; routed slack at least 0 in every mode and corner | partition: setup +15.4 ps (mbist), hold +10.4 ps (FF), sign-off; top: setup +1.0 ps at SS in func and mbist, +19.0 ps in shift, hold +8.2 ps (FF), sign-off | r35 |
| throughput: cycles per match times C / 16 | at most 1.01 | 1.0017 on the workload (4.0068 cycles per match, C = 4); sparse lists A, B and C 0.9996, 0.9996 and 1.0054; sparse-row lists D to G 1.0081, 1.0000, 1.0000 and 1.0000, random rows 1.0085, 1.0084 and 1.0063; not met on lists H and I (1.0313, 1.0365) and on lone 1 and lone 2 (1.0768, 1.0665) at the ports, and on 29 of 40 random lone-voxel lists in the cycle model, up to 1.0909 (Known weaknesses) | bench at commit 5208da6 (every bench run of designs/pekan_sce.json, `make check-sparse-rows`); cycle model |
| partition cells | about 23,000 (ceiling 46,000) | 16,816 synthesized | r28, r29 sign-off |
| top's own cells | about 16,000; sign-off ceiling 48,000 | 47,654, buffers and ties aside | synthesis of commit 5208da6, `signoff run --only size` |
| SLVT share | at most 25% | partition 9.9% of 18,392 cells, top 10.3% of 55,016 | r35 final DEFs (`make check-floorplan`) |
| outlines | fixed at RTL freeze | partition 123.714 x 89.640 um (52.6% utilization, r28 sign-off); top 260.388 x 306.720 um, its band needing 125.3 of 125.280 um at the planned 43% (within the floorplan's rounding) | r28, r29 |
| mutants caught | 26 of 30, and 14 of 20 in control | partition 30 of 30, 18 of 20 (r35); top at the RTL of commit 5208da6 29 of 30, 18 of 20 and one proved equivalent (survivors 17, 98 and 105; 99 equivalent) | r35 sign-off; `signoff run --only design,bench,coverage,mutants` with bench case partial_lines |
| RTL coverage | 90% of lines and branches | partition 100% and 98.6% (r35); top at the RTL of commit 5208da6 99.32% and 99.14% | r35 sign-off; the same run |
| static IR drop at the power virus | 0.4% partition, 2.0% top, per rail | partition 0.198%; top 1.15% VDD and 1.21% VSS | r35 |
| power at TT on the power virus | | partition 22.86 mW; top 142.0 mW | r35 |
| combined IR drop at 1.25 times the power virus | 3% per rail | VDD 1.503%, VSS 1.511% | r35, `make check-ir-combined` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks) | r35 |
| own checks | pass, each failing on its bad cases | at commit 547535f's map generator, `check-sparse-rows` and `check-behind` passed (every bench run) and `check-behind` rejected its bad case; at commit 8f58d11 the floorplan cases rejected theirs; in r35, `check-metal-space` found no M1 to M3 gap under 18 nm in either final GDS and rejected its bad cases; flat timing passed (setup +1.0 ps, shift +19.0 ps, hold +8.2 ps) and rejected its four bad cases; `check-behind`, the scan flush and the BIST on the linked final netlists, the reset check, the floorplan and GDS checks and their cases, the partition grid case and `check-ir-combined` passed and rejected theirs; `check-sparse-rows` failed on that RTL | r35; commits a41b020 and 8f58d11 |

Status
------

The delivered RTL, that of commit 5208da6, is not laid out and not signed
off. The last layout that was finished and signed off is run r35
(runs/r35_closing_run.rst), of the RTL before commit ee72546: `signoff`
gave SIGNOFF PASS at both levels, 28 checks for `sce_partition` and 29 for
`pekan_sce`, with the top's setup at SS +1.0 ps in func and mbist and
+19.0 ps in shift, and hold +8.2 ps at FF. Every routing, timing, power and
IR figure in this README is of r35 unless another run is named.
signoff/pending lists each check that fails or cannot run on the delivered
RTL.

The partition's RTL and flow are those of r35. Runs r38 and r40 built it
again from an empty build/, and `signoff` gave SIGNOFF PASS (29 checks) each
time.

Since r35 the top's map generator changed for its throughput on sparse lists
(commits ee72546 to 547535f), for a wrong result (commit 24aef24) and for
its timing (commit 5208da6, cycle for cycle as before). Run r38 routed the
top of commit 24aef24. After the ECO stage's threshold swaps its routed
estimate read -99.6 ps of setup at SS (TNS -2,203.5 ps) with 77 registers
below zero, and it was stopped in the ECO's route. Run r39, of commit
5208da6, read -0.6 ps after detailed placement, -15.4 ps after the clock
tree and -141.2 ps after global routing's repair, with 416 endpoints below
zero, worse than r38 at that stage; it was stopped before detailed routing
(runs/r38_r39_top_layout.rst). Run r40 traced that loss to the clock tree:
the registers behind the map generator's clock gates were clocked up to
118 ps after the free registers on the global routes. The flow now splits
each clock gate of more than 20 registers into copies amid its registers
(flow/gate_split.tcl), and with it the same RTL read -25.3 ps after the clock
tree and -55.5 ps after global routing's repair; routed by hand, it read
-53.1 ps on the extracted wires and -17.7 ps with 5 endpoints below zero
after the ECO stage's threshold swaps, applied by hand; the ECO stage and
sign-off were not run (runs/r40_clock_gates.rst). No `make signoff` from a
clean checkout has run on the delivered RTL or flow.

The top's function checks pass on commit 5208da6: every bench run of
designs/pekan_sce.json, `check-c8`, `check-mapgen-unit` and `check-behind`.
`check-sparse-rows` fails on lists H, I, lone 1 and lone 2, which miss the
throughput target (Known weaknesses).

Release 1.3 (commit 6617217, tag `v1.3`, run r25) is the last release signed
off at both levels, with `signoff run --release` passing at both. Releases
1.0 to 1.2 (tags `v1.0`, `v1.1`, `v1.2`; runs r19, r22, r23) were signed off
as well; runs/README.rst lists every run and its record.

RTL freeze
----------

The RTL was frozen at commit c1095c0. It changed since at commits 19ef084,
673af68, a882ae0, 04e3334, ee72546, 8f58d11, 547535f and 24aef24, each for
the failing test or report that its commit message names; the last mends a
center counted as its own neighbor (bench case parked_status). An RTL change
needs such a reason. The outlines are fixed with it (specification,
Floorplan): `sce_partition` 123.714 x 89.640 um and `pekan_sce` 260.388 x
306.720 um, set as numbers in each level's settings. The floorplan stage
stops when the content no longer fits them at the planned utilization, 53%
for the partition and 45% for the top's band. The top's own logic (47,654
cells by `signoff`'s count at commit 5208da6, buffers and ties aside) is
larger than the statement of work's estimate of 16,000, which was made
before the map generator was designed (specification, Sizes), and lies 346
cells under sign-off's ceiling of 48,000.

Known weaknesses
----------------

- The throughput target is not met for every list, and no bound is given
  for the lists that miss it. At the top's ports (`make check-sparse-rows`,
  commit 5208da6) list H (planes 806, 809 and 810) takes 1.0313 times 16n/C
  at C = 4, list I (planes 396 and 398 with the voxel (397, 21, 23) within
  their rows) 1.0365, and the cycle model's lone 1 and lone 2 (planes two x
  apart, with one voxel at a random (y, z) between three planes in five)
  1.0768 and 1.0665. In H, at the first center of a plane after empty
  planes, the rows with dx = +1 start at the next plane's start and pass its
  rows below their range a line at a time, since the plane table gives no
  start inside a plane; I misses at its lone voxel for the same reason.
  Where a lone voxel lies within the rows of the plane after it, the rows
  with dx = -1 of that plane also do not park, hold the release on the
  plane's start for the rest of the plane, and the ring fills (Coordinate
  bank schedule, Figures). Of 40 lists that the model's `random_lone_list`
  draws (seeds 1 to 40, run by hand through the model at commit 547535f,
  which the RTL still follows), 29 miss 1.01, the worst (seed 31) at
  1.0909. Not mended.
- The map generator's schedule is sized for C = 4. At C = 8 a center takes
  at least 2n cycles, and every case of the cycle model takes 0.50 to 0.83 of
  the 4n cycles a center of C = 4 (the 40 random lone-voxel lists above 0.75
  to 0.84, run by hand); centers with one match take about three
  cycles, against two (specification, Sizing parameter). That a list takes at
  most 4n a center at C = 8 rests on these cases, not on a proof.
- The top's synthesized logic, 47,654 cells at commit 5208da6, is 346 cells
  under sign-off's ceiling, and its band is planned at 45% utilization in
  the fixed outline. Small RTL changes moved the count by up to 400 cells:
  a form of the seek's line register that chose after the compare counted
  48,078 and failed the size check (runs/r36_r37_top_timing.rst).
- The delivered RTL is not laid out or signed off, and its timing after
  routing is not signed off: with the flow's split clock gates it read
  -53.1 ps after routing and -17.7 ps after the ECO's threshold swaps, by
  hand, the worst at row 4's line gate enables (Status;
  runs/r40_clock_gates.rst).
- Mutants that no bench run catches. In the top at the RTL of commit
  5208da6, with every run of the bench: 17 of all (a key bank's BIST chip
  enable), and of control 98 (map generator row logic) and 105 (the plane
  scout's `scout_y_ok` set one step late); `signoff` proved 99 (row 8's
  `early_here` left out of its `compare_now`) equivalent. The unit bench,
  cycle for cycle against the cycle model, did not catch 105 on any of its
  28 cases either, and 151 scratch lists of one voxel and short lists after
  core resets showed no difference at the ports under it. In the
  partition: 90 and 102 of control (the BIST's `ending`, the weight store's
  `half0_pending`). Each survivor has a written
  argument in the bench (tb/pekan_sce_tb.sv, tb/sce_mapgen_row_checks.sv),
  not a proof, that no
  output can show it. The top's mutant 104 (row 8's `slot` moving without
  `move_ok`) leaves every result's value as it is and moves only timing. The
  `core_reset` run catches it by comparing the cycle of each accepted packet
  and each result of one voxel list, a dense block at full rate after a core
  reset with `res_out_ready` held high, with a cycle model
  (model/result_timing.py). Its result cycles rest on a latency of 20 cycles
  measured on the RTL, and the list was chosen with the mutant known, so a
  change to the list or to the map generator must be checked against the
  mutant again. At commit 5208da6 the `core_reset` run still failed with the
  mutant written into row 8 by hand (a packet taken a cycle after the cycle
  model's edge).
- A map generator row's registered `behind` flag is correct only if the
  release passes a row's scan only at an overflow release and otherwise stays
  at or below every row's pointer. `make check-behind` asserts this on every
  bench run and shows the assertion failing on a bad bench. It is not part of
  `signoff`'s bench. `make check-behind-proof` (formal/) states it for
  SymbiYosys on the unchanged RTL and fails, since no proof closes. Its
  bounded check fails at step 13 on commit 547535f, where the model's
  unordered keys put rows' heads past the next centers, so that a center
  start or a dx = -1 row's parking moves the row's pointer back below the
  hold that the release already took; with keys in order this cannot happen
  by reasoning, which no proof supports (formal/README.md, Status). `abc pdr`
  proves none of its 27 assertions in 20 minutes, and k-induction fails its
  step on release stages that hold gaps no row produced. Two cases were found
  by reasoning and are neither proved nor excluded: a row's `line_seq` has
  9 bits, so a row that moves 2,048 sequence numbers in one list without
  loading a line would match a stale line, and an overflow release that
  comes with a row's scan exactly 1,023 below the release sets `behind` at a
  gap of 1,024, which the checks count as not passed. The formal model's
  end-of-list constraint was corrected after r19, and 66 helper assertions
  for the induction were tried without a proof (formal/README.md, Status).
- `signoff`'s DRC at ASAP7 runs the platform's KLayout deck, whose M1 to M3
  spacing rules drop each marker that touches an edge of another length
  class, a wire's own end included, and at the top it reads only some
  windows of the die. Two long M2 wires 17 nm apart and an M3 stub 17 nm
  beside a long wire pass that deck (tests/cases/metal_space/long_side and
  short_side, the deck run by hand). `make check-metal-space` stands in for
  it on each level's whole GDS, for gaps under 18 nm only. It prints the
  design rule manual's line-end rules (S.2 to S.5) and does not judge them:
  read by the manual's edge lengths, with a line end taken as an edge of
  36 nm or less between two convex corners, the partition's final GDS of run
  r35 has 2,137 S.2 and 1,196 S.4 places on M1 and 1,422 S.2 places on M3.
  The six places read were a via's M1 pad on a cell pin beside the cell's
  own M1 (four), and the power grid's stacked via pads beside an M3 wire
  (two). The technology LEF, which the
  router follows, asks 18 nm from a line end under 25 nm to a side and 31 nm
  between two such ends. No check of the project judges the manual's
  line-end rules.
- The ECO stage's detailed route is bounded: it ends after iteration 4 at
  the partition and 3 at the top (flow/pekan_sce/eco.tcl). On a routed
  database read back, the router's own check counts the clock nets' wider
  non-default spacing against the rails at cell pins, which its iterations
  do not lower (850 markers at the top's end in r35, 161 at the
  partition's). Among them in r35 was one real M3 gap of 15 nm, which
  `signoff` did not report; the top's spacing repair stage mended it, and
  `make check-metal-space` judges both final GDS. The partition has no such
  stage, and its final GDS had no gap in r35. The top's route stopped on
  DRT-1231 at an untouched net in r34 and r35 and ran again after that
  net's wires were taken off. The
  repair under incremental global routing stopped in r17 on a net whose
  global route reached one of its two pins (RSZ-0074), so the top repairs
  setup to 0 ps after routing. In r28, r29, r34 and r35 the ECO's own setup repair stopped
  the same way before its first move in both modes at the top and was left out;
  repairing again on placement estimates (GRT-0703) or with the net and its
  driver kept from the repair (the next net, then the same one) did not get
  past it (runs/r29_closing_run.rst).
- The top's ECO runs its useful-skew step on the entry of the stage's first
  `repair_timing` and turns cells to their row's orientation after each
  `detailed_placement`, by Tcl traces that flow/pekan_sce/eco.tcl sets, so
  that flow/route_eco.tcl, which the partition shares, keeps its stamps. A
  change of order in that script moves both steps with it, and no check
  would say so. The skew step builds the placer's grid before the repair,
  after which an inserted buffer keeps its orientation when it is moved
  (run r34); the turn after legalization turned that cell, `hold14841`,
  and no other in run r35.
- Global route repairs hold to a floor of 15 ps, and routing took 13.8 ps
  of it from the top's register path into feature bank 0's `wd_in[122]` in
  r25 (`make hold-moved`; 13.0 ps at `wd_in[95]` in r22, 13.4 ps at
  `wd_in[88]` in r19), where runs r13 to r15 lost at most 6.9 ps at register
  endpoints. 157 register endpoints fell below the floor in func (r22: 76).
  The ECO's threshold swaps raise every endpoint to 6 ps without moving a
  wire, and sign-off reads +6.1 ps.
- Setup repair strings long runs of buffers on side loads of busy nets. In
  r19 the scan link from `u_ingress.seq_written[0]_reg` runs through 30
  buffers in series. Shift timing passes, and the scan tracers now follow up
  to 64 repeaters.
- The static IR drop of both levels is taken where the solver draws a
  block's or an SRAM's whole current, at the middle of each supply pin shape.
  Up to release 1.2 the top's worst drop on both rails lay at the
  partitions' M6 pins for that reason (10.86 and 9.59 mV). Release 1.3 lays
  the partitions' own M7 over those pins in a second pdngen pass, after the
  core's M7 and its vias over the partitions are taken out. The grid stage's
  crossing check (flow/pekan_sce/partition_grid.tcl) holds every strap
  crossing over a partition to its via. The second pass's own report,
  4_pdn_failed_vias_partition.rpt, is kept but not read by any check: on
  trial t24c's grid its 25,163 entries each had a via of its net and layers
  at its place (runs/r24_closing_run.rst, runs/r25_closing_run.rst). The
  top's worst VDD drop now lies at key bank 2's SRAM (7.26 mV) and its worst
  VSS drop at `u_partition2`'s pins (7.14 mV). In release 1.0 (r19) the
  top's worst VSS drop, 10.12 mV, lay at clock buffers on rail stubs in the
  band; release 1.1 moves them (flow/clock_rails.tcl) and they read 5.26 mV
  in r25. The SRAMs' power is what their Liberty and `power.macro_mw`
  state.
- Release 1.3's grid moved the top's routed clock wires, with the tree
  itself as in release 1.2. Against release 1.2, setup at TT and FF, setup
  in shift, hold at SS and the clock skew are worse (Status), and per clock
  the hold of `tap_tck` at FF fell from +14.4 to +11.0 ps, under `clk`'s
  +6.1 ps. The TT and FF paths from `vox_in_data[156]`, `[157]` and `[159]`
  cross RVT delay cells that also feed `u_ingress.port_type[1:0]_reg`, whose
  hold at FF (+12.8 and +14.3 ps) keeps the ECO's trim from swapping them.
  In trial t26 on a copy of r25's build, an ECO that put `tdo_reg`'s sole
  clock buffer and `tap_tdo`'s output buffer in SLVT gave, in its top's
  sign-off timing reports, setup in shift of +743.2, +788.8 and +815.6 ps
  and a `tap_tck` spread of 124.2 ps at SS, every other figure as r25's. It
  is not in the flow; its top's sign-off passed, but no run from an empty
  build/ supports it.
- The top's ECO finds the hold repair's delay cells by their names (`hold`
  and a number, as OpenROAD's repair names them). A tool that named them
  otherwise would leave the trim with nothing to swap: its log line would
  read 0 of 0 cells, but no check would fail, and setup at TT and FF would
  fall back to release 1.1's. Its reserve of 15 ps was chosen in a trial on
  r22's database (flow/pekan_sce/eco.tcl gives the figures).
- Release 1.0 (r19) recorded no hold at SS and TT, no setup in shift and no
  hold from the input ports. Run r19b built tag `v1.0` again from an empty
  build/ folder and gave r19's recorded figures and these: hold at SS
  +33.6 ps, at TT +22.5 ps, setup in shift +712.4, +772.0 and +806.7 ps, and
  hold from the input ports at FF +11.1 ps (runs/r25_closing_run.rst).
- Registers that synthesis would merge are duplicated and stored inverted to
  keep them apart.
- scripts/scan_shift.sh and scripts/bist_netlist.sh share about 35 lines of
  netlist and model set-up.
- The scan outputs are timed in shift only; func and mbist take them as false
  paths (constraints/pekan_sce_func.sdc and _mbist.sdc give the reason).
- The partition's netlist keeps the wide mapping of its register arrays,
  under which it was signed off; only the top maps them word by word.
- The scan chain tracers (tests/scan/scan_chains.py and the floorplan check)
  follow buffers, inverters and HB delay cells only; another repeater type on
  a scan link would end a chain early, which the checks report as a failure.

Using the repository
--------------------

Required tools: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout (for the GDS), Python 3 (standard library only), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and
the `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

The test command, which CI runs, is

    bash .ci/run

`make` builds both levels from their checkout to GDS: the partition
(`make partition`), its views, one corner a session (`make abstract`), and
the top on those views (`make top`). Each stage saves a database in
build/LEVEL/ and reruns only when the content of its inputs changes. A stage
with the same inputs writes the same content, so a rerun builds nothing after
it. The final stage writes final.odb, final.def, final.v, final.spef and
final.gds. Detailed routing takes two stages: 10_routed
(flow/route_extract.tcl) routes, saves the database and extracts the SPEF,
and 10_detail_route (flow/route_eco.tcl) is the ECO stage on the routed
database. At the top, 11_space_repair (flow/space_repair.tcl) then routes
again the nets at any gap under 18 nm on M1 to M3 that the project's spacing
check finds (specification, Routing and views). `THREADS` (default 8) sets the
thread count of every tool. The partition's clock tree, global route and
detailed route gave the same databases with 6 and 8 threads, and the top's
clock tree with 8 and 14 (run r17). Two builds of the partition at 12
threads gave the same bytes (run r18), and run r19 built both levels with
the same bytes as r18 at 12 threads.

`make signoff` builds everything, runs `signoff` on both levels (the
partition's beside the top's flow, the top's beside the project's own
checks), and then the combined IR check. Each stage log ends with its wall
time, and build/signoff/LEVEL.log holds each level's verdict.
`SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv.
`make handoff` writes every level's views into build/handoff/LEVEL/
(doc/integration.rst, Views).

`python3 model/gen_cases.py` regenerates tests/cases/ for the bench,
`python3 scripts/power_virus_case.py` the power-virus list, and
`python3 model/bank_schedule.py` runs the cycle model of the coordinate
banks. scripts/input_hold.tcl, run by hand as its header shows, prints the
worst hold from the top's input ports in func at FF on the final database
(+9.2 ps in r25); it is a report, not a check.

The project's own checks, each of which is shown failing on a bad input:

- `.ci/run` runs `signoff` on the RTL (lock, design, bench, coverage,
  mutants) and early on both levels, takes the partition through global
  placement with its constraint, macro and supply checks (`make ci-flow`),
  holds the placed partition to its floorplan, scan and SLVT targets, and runs
  the bad cases of the floorplan, GDS and spacing checks, the reset check,
  the behind check, `check-c8` and `check-mapgen-unit`.
- `make check-behind` binds the map generator rows' release and `behind`
  checks (tb/sce_mapgen_row_checks.sv) into every bench run, and shows them
  failing on a bench that moves the release past a row's pointer. It is not
  part of `signoff`'s bench, whose design check rejects a bind.
- `make check-sparse-rows` (tb/sparse_rows_check.sh) runs the top's bench
  on lists D to I, three random-row lists and the cycle model's lone 1 and
  lone 2 (tests/cases/sparse_rows*, written by model/gen_cases.py), each held
  to 1.01 times 16n/C, and fails unless all eleven are measured and pass. It
  failed on the RTL before commit ee72546 (1.0341 to 1.3222 at commit
  fc67da3), which is its bad input. At commit 5208da6 it fails on H, I, lone 1
  and lone 2 alone (signoff/pending). The other lists close two of
  `signoff`'s bench runs; case sparse_rows_seek, which holds the four, is in
  none.
- `make check-c8` (tb/c8_check.sh) builds the top's bench at C = 8
  (`SCE_IC_PER_CYCLE`) and runs the map generator's lists on it, every
  result exact and every list within 4n a center. Its bad case, case
  parked_status with one expected result changed, must fail. On the RTL
  before commit 24aef24 it failed on cases parked_status and sparse_paced
  (a center counted as its own neighbor).
- `make check-mapgen-unit` (tests/unit/mapgen_check.sh) runs the map
  generator's unit bench on its 28 cases (tests/cases/mapgen/, written by
  tests/unit/sce_mapgen_cases.py, which must reproduce them) and requires
  every case to pass on the cycle model's cycles. Its bad case, the dense
  case with the model's cycle count one higher, must fail.
- `make check-behind-proof` runs the formal check of the same invariant
  (formal/README.md). Its fault case, a release one past the smallest hold,
  must fail, and the target passes only on a proof, which does not close
  (Known weaknesses). It is not part of `make signoff`.
- `make check-reset` runs the four-state reset simulation in Icarus and shows
  it failing on a design whose ingress ready flop has no reset.
- `make check-scan` shifts patterns through every chain of both levels'
  final netlists in Icarus (the top with its partitions linked in) and
  rejects netlists with a broken chain.
- `make check-bist` runs the memory BIST through the test port on the linked
  final netlists, clean and with an injected fault in each SRAM type, and
  rejects a run whose reported result is wrong.
- `make check-flat-timing` (scripts/flat_timing.sh) times the top with its
  four partitions flat in sta, every mode at SS and FF, with the port budgets
  counted from the top's own registers as sign-off counts them, and reports
  the paths that cross the partitions' boundary beside their budgets. In
  shift it also requires a setup and a hold check from `scan_en` at the SE
  pin of every scan flop and clock gate of both levels, and in every mode a
  port that the constraints free from setup (`scan_in[10:0]` in func and
  mbist) must reach scan flops' SI pins and nothing else. Its bad cases
  (600 ps more uncertainty, constraints read before the clock tree, shift
  with `scan_en` held at 1, and func with `vox_in_valid` freed from setup)
  must fail.
- `make check-ir-combined` adds the top's worst drop at a partition's supply
  pins to the partition's own worst drop, scales the sum to 1.25 times the
  load and compares it with 3% on each rail, and runs its bad cases.
- `make check-partition-grid-case` runs the top's grid crossing check
  (flow/pekan_sce/partition_grid.tcl), which stops the grid stage on a
  strap crossing over a partition without its via or on a via off M7, on the
  grid stage's database with three such faults put in
  (tests/cases/partition_grid/), and requires each to be reported.
- `make check-metal-space` measures M1, M2 and M3 spacing on each level's
  whole final GDS (scripts/metal_space.drc) and fails on any two edges of
  one layer closer than 18 nm, whatever their lengths. It first runs its
  drawn cases (tests/cases/metal_space/, also `make
  check-metal-space-cases` and in `.ci/run`), each of which must end with
  its expected status and markers: two long M2 wires and an M3 stub beside a
  long wire, each 17 nm apart, must fail, and a layout with no M2 must fail
  as unread. It stands in for `signoff`'s DRC on these rules (Known
  weaknesses). The design rule manual's line-end rules (M1 - M3 design
  rules, S.2 to S.5: 25 to 31 nm) are counted and printed with their
  places, and not judged (Known weaknesses).
- `make check-floorplan` holds both final layouts to the floorplan, outline,
  scan and SLVT targets, and `make check-floorplan-cases` and
  `make check-gds-cases` run the bad cases of that check and of the GDS
  writer.
- `make clock-report` writes the clock arrivals at each level's port
  registers at SS and FF, as given in doc/integration.rst, and shows a
  database whose broadcast inputs are cut off being rejected.
- `make early-ir` repeats the early IR run of the top (r06).
- `make hold-moved` lists register-to-register hold at FF on each level's
  routed database and compares it with the floor that global route's hold
  repair logged.
- `make view-arcs` prints the arcs of both levels' timing views that
  doc/integration.rst tabulates, and `make ir-maps` draws both levels' drop
  maps from their sign-off runs on fixed scales (0 to 2.35 mV and 0 to
  10.85 mV) with their worst and mean drop.

Documents
---------

- doc/specification.rst: units, pipeline, policies, clocks, floorplan, power
  grid and budgets.
- doc/interface.rst: ports and registers, with the outcome where requests meet.
- doc/integration.rst: what an SoC needs to place the block.
- doc/design_review.rst: the review findings, their fixes and their tests.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open item with its figure and cause.
