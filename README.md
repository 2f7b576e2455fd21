Pekan-SCE
=========

Pekan-SCE is a submanifold sparse-convolution engine for lidar backbones. It
runs 3x3x3 submanifold layers with 16 INT8 input and 16 INT8 output channels
over a coordinate-sorted voxel list, generates the neighbor map on chip from
the latest 1,024 voxels, and returns one INT8 result vector per voxel. It is
built in ASAP7 at 1.0625 GHz (941 ps) as a hierarchy: the top `pekan_sce` with
eight SRAMs and four copies of the hardened partition `sce_partition`, each
with two weight SRAMs.

![sce_partition after detailed routing (run r12): the two weight SRAMs in the north corners and the multipliers between them](runs/r12_partition_route.png)

Targets and results
-------------------

Figures are from the runs in runs/ and from `signoff` runs on the commit
named. Nothing here is signed off.

| target | required | measured | run, commit |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 941 ps; placed slack no worse than -47 ps; routed slack at least 0 | partition routed: +15.0 ps setup, +1.6 ps hold (sign-off); top r15 routed: +0.8 ps setup in every mode, hold -23.4 ps in shift and -0.9 ps in func and mbist at FF (sign-off); flat across the hierarchy: -16.2 ps func and mbist at SS, on input port budgets | r12 at 29d450b; r15 at 4066f23 |
| throughput: cycles per match times C / 16 | at most 1.01 | 1.0017 (4.0067 cycles per match, C = 4) | bench `test=workload`, r12 |
| partition cells | about 23,000 (ceiling 46,000) | 20,210 at C = 4 (31,328 at C = 8) | r07; r01 |
| top's own cells | about 16,000 (ceiling 32,000) | 41,324 logic cells, 47,015 in all | sign-off size, r15 (41,448 in r09) |
| SLVT share | at most 25% | partition 9.9%, top 9.5% (final DEFs) | r12; r15 |
| partition outline | 53% utilization, about 1.4:1 | 123.714 x 89.640 um (1.38:1), 52.6% routed | r12 |
| die | a 2x2 array of partitions around the band | 260.388 x 306.720 um, the band at 43% of its synthesized area | r13 to r15 |
| mutants caught | 26 of 30, and 14 of 20 in control | top: 28 of 30, control 17 of 20 (r15 sign-off); partition run: 93.3%, control 90% | r15; r12 |
| RTL coverage | 90% of lines and branches | passed | partition sign-off run, r12 |
| static IR drop at the power virus | 0.4% partition, 2.0% top, per rail | partition 0.332% VDD, 0.335% VSS; top 1.54% VDD, 1.37% VSS (sign-off, bench workload) | r12; r15 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (27 checks), again on its GDS as now written; top: SIGNOFF OPEN, 28 checks passed, slack open on hold (signoff/pending) | r12 at 29d450b, partition again at 1b058f7; top r15 at 4066f23 |


Status
------

The RTL is complete at full size: four partitions, sixteen SRAMs and every
unit, with `IC_PER_CYCLE` = 4, and frozen (below). All twelve bench runs pass
on the RTL, from zero, all-ones and random starts, and the mutant and coverage
bars are met. The partition is routed to GDS and passes a whole sign-off run
(`SIGNOFF PASS`, run r12), recorded in runs/signoff.csv.

The top is routed to GDS with the partitions merged in by the present flow
(run r15, runs/r14_r15_top_to_gds.rst), and its whole sign-off run is
recorded, but it is not signed off: `SIGNOFF OPEN`, 28 checks passed and
slack open. Setup is met in every mode
at every corner. Hold misses at FF by 23.4 ps in shift, on paths from the
BIST enable flop to SRAM data pins that only shift times and that no stage
repairs for hold, and by 0.9 ps in func and mbist on one input port. Flat
timing across the hierarchy misses setup by 16.2 ps on input ports (its port
budgets count from a later mean arrival than sign-off's; see Known
weaknesses). Its own logic is 41,324 cells against a 32,000 ceiling. Every
open item is listed, with its figure and cause, in signoff/pending.

Run r14, on r13's placement and tree, found two faults of the flow that
sign-off showed and that are now mended: the database after routing was
written after extraction, which drops the router's patches (22,315
minimum-area misses), and the GDS writer lost 6 nm of metal on wires ending
in a short stub. r15 then gave each SRAM clock pin a buffer of its own and
kept 25% of the slew limit spare at global route, which cleared r14's slew
pins and its port skew.


RTL freeze
----------

The RTL is frozen at commit c1095c0: rtl/ as it stands there made every run
from r09 on, and no run since has called for an RTL change. From here on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message. The outlines are fixed with it (specification,
Floorplan): `sce_partition` 123.714 x 89.640 um and `pekan_sce` 260.388 x
306.720 um. The top's outline was declared as 306.180 um tall from run r12;
the word-by-word mapping of its register arrays (a flow change, run r13)
grew the band, which the floorplan sizes from the synthesized area, by two
rows. The band height is not pinned yet. The top's own logic stays over its ceiling (41,324 logic cells in r15
against 32,000), an overrun that the freeze accepts and signoff/pending lists.


Known weaknesses
----------------

- Mutants that no bench run catches, in the partition's sign-off run of r12:
  22 and 30 of all, 90 and 102 of control (bist `second` and `ending`, a
  requantizer setting bit, the weight store's `half0_pending`); in the top's
  sign-off run of r15: 17 and 29 of all (a key bank's BIST chip enable, one
  bit of the map generator's `gap_stage`), 98, 99 and 102 of control (map
  generator row logic).
- A map generator row's registered `behind` flag is computed a cycle ahead
  and is correct only if the release passes a row's scan only at an overflow
  release, while the rows stand still, and otherwise stays at or below every
  row's pointer (rtl/sce_mapgen_row.sv). A temporary assertion held over the
  bench runs; no proof was made.
- Registers that synthesis would merge are duplicated and stored inverted to
  keep them apart.
- scripts/scan_shift.sh and scripts/bist_netlist.sh share about 35 lines of
  netlist and model set-up.
- Power is measured on the bench's `workload` run, the densest traffic in the
  bench; there is no separate power-virus pattern.
- The top's repair after routing only swaps cells to a faster threshold
  voltage of the same layout. Slew, hold and setup that need buffers or
  larger cells must be met before routing: a second detailed route starts
  again from every net (1 h 38 min for the top in r13, 1 h 53 min in r14).
  Global route repairs slew with 25% of the limit spare at the top, since
  10% left 6 pins over it after routing (r13, r14); it repairs hold under
  func and mbist only, so hold in shift (the BIST enable flop to the SRAM
  data pins, -23.4 ps in r15) is never repaired.
- scripts/flat_timing.sh reads the same SDC as sign-off, but on the flat
  netlist the partitions' registers count into the mean clock arrival that
  the port budgets start from: in r15 its reference pin is clocked at
  434.3 ps at SS against sign-off's mean of 384.0 ps over the top's own
  registers, and input ports that sign-off passes miss by up to 16.2 ps.
- The top's band height follows its synthesized area, so its outline moved
  by two rows after the freeze (specification, Floorplan); it is not pinned.
- Stage stamps were written by hand in this work where a script changed
  without changing a level's commands (runs/r14_r15_top_to_gds.rst); a build
  from a clean checkout runs every stage.
- The scan outputs are timed in shift only; func and mbist take them as false
  paths (constraints/pekan_sce_func.sdc and _mbist.sdc give the reason).
- The partition's netlist keeps the wide mapping of its register arrays,
  under which it was signed off; only the top maps them word by word.
- final.spef carries the date on which it was written, so a rerun of a
  level's fill stage gives a SPEF of new content, and the partition's views
  are written again. Once in this work the top's floorplan stage then took
  the views as changed and the top was rebuilt from its floorplan; whether
  the SPEF or the views differed beyond that line was not checked.
- The scan chain tracers (tests/scan/scan_chains.py and the floorplan check)
  follow buffers, inverters and HB delay cells only; another repeater type
  on a scan link would end a chain early, which the checks report as a
  failure.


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
(`make partition`), its abstract, one corner a session (`make abstract`), and
the top on that abstract (`make top`). Each stage saves a database in
build/LEVEL/ and reruns only when the content of its inputs changes; the
final stage writes final.odb, final.def, final.v, final.spef and final.gds.
The top's detailed routing takes two stages: 10_routed (flow/route_extract.tcl)
routes and extracts, and saves the routed database before extraction, which
drops the router's patches; 10_detail_route (flow/route_eco.tcl) reads that
database and its SPEF in a new session and swaps cells on failing setup
paths to a faster threshold voltage.
`THREADS` (default 8) sets the thread count of every tool; the partition's
clock tree, global route and detailed route gave the same databases with 6
and 8 threads.
`python3 model/gen_cases.py` regenerates tests/cases/ for the bench, and
`python3 model/bank_schedule.py` runs the cycle model of the coordinate banks.
`make signoff` builds everything, runs `signoff` on both levels and then the
project's own checks.

The project's own checks:

- `.ci/run` runs `signoff` on the RTL (lock, design, bench, mutants) and early
  on both levels, takes the partition through global placement with its
  constraint, macro and supply checks (`make ci-flow`), holds the placed
  partition to its floorplan, scan and SLVT targets
  (scripts/check_floorplan.py), shows that check failing on ten bad cases
  (`make check-floorplan-cases`), and runs `make check-gds-cases`.
- `make check-reset`, also in CI, runs the four-state reset simulation in
  Icarus and shows it failing on a design whose ingress ready flop has no
  reset.
- `make check-scan` shifts patterns through every chain of both levels'
  final netlists in Icarus (the top with its partitions linked in) and
  rejects netlists with a broken chain; about 30 minutes.
- `make check-bist` runs the memory BIST through the test port on the linked
  final netlists, clean and with an injected SRAM fault, and rejects a run
  whose reported result is wrong.
- `make check-flat-timing` (scripts/flat_timing.sh) times the top with its
  four partitions flat in sta, every mode at SS and FF, from both levels'
  netlists and SPEF, and shows a bad case with 600 ps more uncertainty
  failing. On r15 it fails func and mbist at SS by 16.2 ps on input ports
  and shift at FF by 23.4 ps of hold (signoff/pending).
- `make check-floorplan` holds both final layouts to the floorplan, scan and
  SLVT targets.
- `make check-gds-cases` streams two small DEFs through the GDS writer: a wire
  ending in a short stub is drawn whole, and a word that the writer does not
  read stops it.
- `make early-ir` repeats the early IR run of the top (r06).

Documents
---------

- doc/specification.rst: units, pipeline, policies, clocks, floorplan and budgets.
- doc/interface.rst: ports and registers, with the outcome where requests meet.
- doc/design_review.rst: the review findings, their fixes and their tests.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open item with its figure and cause.
