Pekan-SCE
=========

Pekan-SCE is a submanifold sparse-convolution engine for lidar backbones. It
runs 3x3x3 submanifold layers with 16 INT8 input and 16 INT8 output channels
over a coordinate-sorted voxel list, generates the neighbor map on chip from
the latest 1,024 voxels, and returns one INT8 result vector per voxel. It is
built in ASAP7 at 1.0625 GHz (941 ps) as a hierarchy: the top `pekan_sce` with
eight SRAMs and four copies of the hardened partition `sce_partition`, each
with two weight SRAMs.

![pekan_sce after detailed placement (run r04): four partitions (green) around the band, with the eight SRAMs (dark) and the top's cells](runs/r04_top_place.png)

Targets and results
-------------------

Figures are from the runs in runs/ and from `signoff` runs on the commit
named. Nothing here is signed off: both levels stop at placement.

| target | required | measured | run, commit |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 941 ps, placed slack no worse than -47 ps | partition +87.6 ps, top -295.1 ps, after detailed placement | r03 at 4f96b61; r04 at 182d46a |
| throughput: cycles per match times C / 16 | at most 1.01 | 1.0016 (4.0066 cycles per match, C = 4) | bench `test=workload` at 182d46a |
| partition cells | about 23,000 (ceiling 46,000) | 20,212 at C = 4 (31,328 at C = 8) | r03 at 4f96b61; r01 |
| top's own cells | about 16,000 (ceiling 32,000) | 44,517 logic cells, 50,718 in all | `signoff --only size` at 182d46a |
| SLVT share | at most 25% | partition 9.0%, top 9.0% (synthesis) | r03; r04 |
| partition outline | 53% utilization, about 1.4:1 | 123.7 x 89.6 um (1.38:1), 52% placed | r03 at 4f96b61 |
| mutants caught | 26 of 30, and 14 of 20 in control | passed | `signoff --only mutants` at 182d46a |
| RTL coverage | 90% of lines and branches | passed | `signoff --only coverage` at 4f96b61 |
| static IR drop at 1.25 x power virus | 3% per rail (top 2.5%) | early estimate: top 54.0% VDD, 61.8% VSS; M8 and M9 alone 2.1% and 1.9% | r05 |
| sign-off | SIGNOFF PASS at both levels | not run: no routed database | |


Status
------

The RTL is complete at full size: four partitions, sixteen SRAMs and every
unit, with `IC_PER_CYCLE` = 4, chosen at the first synthesis because it
brings the partition nearest its 23,000-cell estimate. All twelve bench runs
pass on the RTL, and the mutant and coverage bars are met. The partition meets
941 ps after detailed placement. The top does not: its map generator is about
twice the size of the whole top's estimate, and its row loop misses the clock
by 295 ps after detailed placement. Neither level has a clock tree,
routing or GDS yet. Every open item is listed, with its figure and cause, in
signoff/pending.


Using the repository
--------------------

Required tools: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, Python 3 (standard library only), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

The test command, which CI runs, is

    bash .ci/run

`make` builds both levels through detailed placement and the partition's
abstract (`make partition`, `make abstract`, `make top`). Each stage saves a
database in build/LEVEL/ and reruns only when the content of its inputs
changes. `THREADS` (default 4) sets the thread count of every tool.
`python3 model/gen_cases.py` regenerates tests/cases/ for the bench, and
`python3 model/bank_schedule.py` runs the cycle model of the coordinate banks.

The project's own checks: `.ci/run` runs `signoff` on the RTL (lock, design,
bench, mutants) and early on both levels, takes the partition through global
placement with its constraint, macro and supply checks (`make ci-flow`), holds
the placed partition to its floorplan and scan targets
(scripts/check_floorplan.py) and shows that check failing on nine bad cases
(`make check-floorplan-cases`). `make check-reset`, also in CI, runs the
four-state reset simulation in Icarus (no control output unknown after either
reset) and shows it failing on a design whose ingress ready flop has no reset.
`make check-scan` shifts patterns through the placed partition's two scan
chains in Icarus and rejects a netlist with a broken chain (about 4 minutes,
outside CI). The top's chains are not simulated yet, and flat timing across
the hierarchy is not written. `make early-ir` repeats the early IR run (r05).

Documents
---------

- doc/specification.rst: units, pipeline, policies, clocks, floorplan and budgets.
- doc/interface.rst: ports and registers, with the outcome where requests meet.
- doc/design_review.rst: the review findings, their fixes and their tests.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open item with its figure and cause.
