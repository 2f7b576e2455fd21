Pekan-SCE
=========

Pekan-SCE is a submanifold sparse-convolution engine for lidar backbones. It
runs 3x3x3 submanifold layers with 16 INT8 input and 16 INT8 output channels
over a coordinate-sorted voxel list, generates the neighbor map on chip from
the latest 1,024 voxels, and returns one INT8 result vector per voxel. It is
built in ASAP7 at 1.0625 GHz (941 ps) as a hierarchy: the top `pekan_sce` with
eight SRAMs and four copies of the hardened partition `sce_partition`, each
with two weight SRAMs.

![pekan_sce after routing (run r17): the four partitions around the band, with the ingress at its west end, the SRAMs in the middle and the result buffer at its east end](runs/r17_top_route.png)

Targets and results
-------------------

Figures are from run r17, one `make signoff` from an empty build/ folder
(runs/r17_closing_run.rst), and from `signoff` on that run's databases,
unless another run is named. The RTL is that of commit c1095c0 (the freeze),
the flow and constraints those of commit 28eaab2, and the bench that of
6224b6c.

| target | required | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 941 ps; routed slack at least 0 in every mode and corner | partition: setup +32.7 ps, hold +11.0 ps (FF); top: setup +1.2 ps, hold +1.2 ps (FF), sign-off; flat across the hierarchy: setup +1.2 ps at SS, hold +1.2 ps at FF | r17 |
| throughput: cycles per match times C / 16 | at most 1.01 | 1.0017 (4.0067 cycles per match, C = 4) | bench `test=workload`, r17 sign-off |
| partition cells | about 23,000 (ceiling 46,000) | 20,210 synthesized | r17 |
| top's own cells | about 16,000; sign-off ceiling 48,000 | 41,324 logic cells, 47,015 synthesized | r17 sign-off (size) |
| SLVT share | at most 25% | partition 9.9% of 18,375 cells, top 9.1% of 49,805 | r17 final DEFs |
| outlines | fixed at RTL freeze | partition 123.714 x 89.640 um (52.6% utilization), top 260.388 x 306.720 um (43.8%) | r17 final DEFs |
| mutants caught | 26 of 30, and 14 of 20 in control | partition 30 of 30, 18 of 20; top 28 of 30, 17 of 20 | r17 sign-off |
| RTL coverage | 90% of lines and branches | partition 100% and 98.6%; top 100% and 99.7% | r17 sign-off |
| static IR drop at the power virus | 0.4% partition, 2.0% top, per rail | partition 0.332% VDD, 0.335% VSS; top 1.55% VDD at `u_partition2`, 1.37% VSS at `u_partition3` | r17 sign-off |
| combined IR drop at 1.25 times the power virus | 3% per rail | VDD 2.353%, VSS 2.129% | r17, `make check-ir-combined` |
| power at TT on the power virus | | partition 22.85 mW; top 141.5 mW, each partition counted at 22.85 mW | r17 sign-off |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks, and 29 with `--release`); top SIGNOFF PASS (29 checks, and 30 with `--release`) | r17 |
| own checks | pass, each failing on its bad cases | flat timing, scan shift on every chain, memory BIST (clean and a fault in each SRAM type), reset, behind, floorplan and outlines, GDS writer, combined IR: all pass | r17 |

Status
------

Both levels are signed off by run r17: `SIGNOFF PASS` for `sce_partition`
(28 checks) and for `pekan_sce` (29 checks), with the locked limits compared,
on databases built from an empty build/ folder by `make signoff`. The
project's own checks pass on the same databases: flat timing across the
hierarchy in every mode at SS and FF, scan shift through all 12 chains and
the memory BIST through the test port (clean and with a fault in each SRAM
type) on the final netlists, the four-state reset simulation, the behind
check, the floorplan and outline check, and the combined IR drop of both
levels. `make handoff` wrote both levels' views from r17's final databases.
runs/r17_closing_run.rst records the run with each stage's wall time, and
runs/signoff.csv holds its figures.

The run was not one uninterrupted `make signoff`. Its top was routed again
after the kernel killed the first route for lack of memory, the top's ECO
settings changed twice during it (to 2 ps of hold margin and 0 ps of setup
margin after routing, and a bounded detailed route), its bench gained a
fault in every SRAM type before the top's sign-off, and the own checks after
flat timing were run by hand beside the top's sign-off. The record gives the
commit of each part. The top meets setup by 1.2 ps at SS, in the map
generator's request path, and hold by 1.2 ps at FF, on the input port
`vox_in_data[44]`.

Still open:

- The power grid's hot spots are found and a partition grid change is
  measured (2.34 to 1.39 mV on r17's partition), but it is not in the flow or
  a closing run, so there are no "after" maps of a signed-off layout
  (signoff/pending, runs/r17_closing_run.rst).
- Release 1.0 is not tagged: it waits for a closing run that carries the grid
  change. `signoff run --release` passed on r17's build at both levels (29
  checks for the partition, 30 for the top).
- The items under Known weaknesses.

RTL freeze
----------

The RTL is frozen at commit c1095c0: rtl/ as it stands there made every run
from r09 on, and no run since has called for an RTL change. An RTL change
needs a reason from a report, a review or a failing test, named in its commit
message. The outlines are fixed with it (specification, Floorplan):
`sce_partition` 123.714 x 89.640 um and `pekan_sce` 260.388 x 306.720 um, set
as numbers in each level's settings. The floorplan stage stops when the
content no longer fits them at the planned utilization. The top's own logic
(41,324 logic cells and 47,015 synthesized cells) is larger than the
statement of work's estimate of 16,000, which was made before the map
generator was designed (specification, Sizes). It is within sign-off's
ceiling.

Known weaknesses
----------------

- Mutants that no bench run catches. In the top (bench of r17's sign-off
  run): 17 and 29 of all (a key bank's BIST chip enable, one bit of the map
  generator's `gap_stage`), and 98, 99 and 102 of control (map generator row
  logic). In the partition: 90 and 102 of control (the BIST's `ending`, the
  weight store's `half0_pending`). Each but the top's 102 has a written
  argument in the bench (tb/pekan_sce_tb.sv, tb/sce_mapgen_row_checks.sv)
  that no output can show it. The top's 102 moves the timing of results by a
  cycle and not their content, and no run checks result timing against a
  reference.
- A map generator row's registered `behind` flag is correct only if the
  release passes a row's scan only at an overflow release and otherwise stays
  at or below every row's pointer. `make check-behind` asserts this on every
  bench run and shows the assertion failing on a bad bench, but no proof was
  made, and the assertion is not part of `signoff`'s bench.
- The ECO stage's detailed route has not run on a real change of the top. On
  a routed database read back, the router's own check finds a few hundred
  markers that sign-off's routing check does not (263 on r17's partition),
  and a trial on the partition worked on them for four iterations of 4 to
  11 minutes each. The top's ECO therefore stops its detailed route after four
  iterations and leaves the judgement to sign-off. Its repair under
  incremental global routing stopped in r17 on a net whose global route
  reached one of its two pins (RSZ-0074), so the top repairs setup to 0 ps
  after routing, where threshold swaps met it.
- Run r17 was restarted four times from its stamps (runs/r17_closing_run.rst),
  and the top's clock tree ran again and its routing ran at 14 threads, every
  other stage at 8. The clock tree gave the same database at 8 and 14
  threads; the route at 8 threads was not finished, so its thread count was
  not compared.
- The static IR drop of both levels is taken where the solver draws a
  block's or an SRAM's whole current, at the middle of each supply pin shape.
  The top's worst drop lies at the partitions' M6 pins for that reason, and
  the partition's at its east SRAM. A grid change that takes the partition
  from 2.34 to 1.39 mV was measured on r17's database and is not in the flow
  yet (runs/r17_closing_run.rst). The SRAMs' power is what their Liberty and
  `power.macro_mw` state.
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
database (specification, Routing and views). `THREADS` (default 8) sets the
thread count of every tool. The partition's clock tree, global route and
detailed route gave the same databases with 6 and 8 threads, and the top's
clock tree with 8 and 14 (run r17).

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
banks.

The project's own checks, each of which is shown failing on a bad input:

- `.ci/run` runs `signoff` on the RTL (lock, design, bench, coverage,
  mutants) and early on both levels, takes the partition through global
  placement with its constraint, macro and supply checks (`make ci-flow`),
  holds the placed partition to its floorplan, scan and SLVT targets, and runs
  the bad cases of the floorplan and GDS checks, the reset check and the
  behind check.
- `make check-behind` binds the map generator rows' release and `behind`
  checks (tb/sce_mapgen_row_checks.sv) into every bench run, and shows them
  failing on a bench that moves the release past a row's pointer. It is not
  part of `signoff`'s bench, whose design check rejects a bind.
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
  the paths that cross the partitions' boundary beside their budgets. Its bad
  cases (600 ps more uncertainty, and constraints read before the clock
  tree) must fail.
- `make check-ir-combined` adds the top's worst drop at a partition's supply
  pins to the partition's own worst drop, scales the sum to 1.25 times the
  load and compares it with 3% on each rail, and runs its bad cases.
- `make check-floorplan` holds both final layouts to the floorplan, outline,
  scan and SLVT targets, and `make check-floorplan-cases` and
  `make check-gds-cases` run the bad cases of that check and of the GDS
  writer.
- `make clock-report` writes the clock arrivals at each level's port
  registers at SS and FF, as given in doc/integration.rst, and shows a
  database whose broadcast inputs are cut off being rejected.
- `make early-ir` repeats the early IR run of the top (r06).

Documents
---------

- doc/specification.rst: units, pipeline, policies, clocks, floorplan, power
  grid and budgets.
- doc/interface.rst: ports and registers, with the outcome where requests meet.
- doc/integration.rst: what an SoC needs to place the block.
- doc/design_review.rst: the review findings, their fixes and their tests.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open item with its figure and cause.
