r25: the partitions' own M7 at the top, and the top's ECO swaps buffers
=======================================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 6617217, in a new
clone with an empty build/ folder, started at 06:24 and ended at 09:22 with
exit status 0 (2 h 58 min), in one piece, with no stage started by hand and
no file changed in the clone. Beside it ran, at 4 threads or cores: the ECO
trials t25e and t25f to 06:37 and the preview sign-off t25g to 07:33 (below),
the partition's ``--release`` run (3 cores, 07:10 to 07:32) and the top's
``--release`` run (6 cores, 09:06 to 09:35). Then ``make clock-report
hold-moved view-arcs handoff THREADS=4`` ran on the same build.

Every database of the top up to 9_global_route.odb, and 4_pdn.odb, has the
bytes of trial t24c's; its detailed route gave t24c's markers (17352 2459
1648 61 7 4 4 0), and its final DEF and GDS have trial t25g's bytes. The
partition's GDS has r23's bytes.

Changes from release 1.2 (run r23)
----------------------------------

The top's power grid (flow/pekan_sce/pdn.tcl, partition_grid.tcl and
settings.tcl, commit fdc1fa5):

- The first pdngen pass builds release 1.2's grid. The core's M7 shapes and
  its V6 and V7 over the partitions are then taken out; an M7 strap that
  crosses the band keeps its part there, from y = 91.22 to 215.5 um, 0.5 um
  inside the band (the band's edges are found from the partitions' places).
- A second pass (``pdngen -reset``, an ``-existing`` grid for what the first
  built, and a macro grid for the partitions) lays the partitions' own M7:
  0.288 um wide, a strap of each net every 1.35 um, offset 1.4445 um from
  each partition's west edge, joined to the partitions' M6 pins and to M8.
- M8 goes from 1.8 um every 6.4 um to 1.8 um every 5.6 um for each net. M9,
  the bumps and the core's M5 and M6 are as before.
- A check after the second pass (``partition_grid_require``) stops the stage
  unless every crossing of a partition's M6 supply pin with an M7 strap of
  its net over that partition holds a V6 of that net, every full crossing of
  such a strap with an M8 strap of its net holds a V7, and every V6 and V7
  of the supply nets stands on M7 of its net. It does not read pdngen's
  report. Its bad case (tests/cases/partition_grid, ``make
  check-partition-grid-case``, one of the own checks of ``make signoff``)
  takes a V6 out over ``u_partition2``, a V7 over ``u_partition0`` and an M7
  strap over ``u_partition3`` from the grid stage's database and must see
  each reported.

The top's ECO (flow/route_eco.tcl and flow/pekan_sce/eco.tcl, commit
6617217):

- The threshold swaps for setup walk each path from its endpoint back only
  to its startpoint. A path's pins run on through the launch clock's tree,
  and the walk went on through it before; r23's ECO swapped no clock cell
  (its routed and final databases give every clock cell the same master),
  and the partition's ECO swaps nothing.
- At the top, LVT buffers and inverters on paths short of the swap margin
  go to SLVT as well (``eco_swap_buffers_slvt``). Delay cells stay out of
  SLVT.
- The top's swap margin at SS goes from 4 to 6 ps: release 1.2's +4.5 ps
  with 1.5 ps more, as the 4 ps were release 1.0's +2.5 ps with 1.5 ps more.

Why
---

In r23 the top's worst drop on both rails lay at the partitions' M6 pins:
10.86 mV on VDD at ``u_partition2`` and 9.59 mV on VSS at ``u_partition3``
(runs/r24_closing_run.rst gives the cause). Run r24 showed that a one-pass
grid without the core's M7 over the partitions does not route, and that
trial t24c, with the grid above, routed with no marker after eight
iterations. The ECO was changed after that trial's routed database was read:

- On t24c's routed database before the ECO, the top's worst setup at SS was
  -6.6 ps (func and mbist), from ``u_ingress.seq_written[2]_reg`` to
  ``u_mapgen.request_line[2]_reg``. Its logic was SLVT already but for two
  LVT buffers (``place8293``, BUFx10, and ``place6038``, BUFx6f), which the
  ECO kept out of SLVT. Swapping the two in an OpenSTA session at SS on the
  same wires read +7.6 ps on that path.
- Release 1.2's ECO on that database (trial t24b, 4 threads) swapped 20
  cells, left the path at -6.6 ps, and its setup repair then swapped the
  pins of one cell, which left two nets without wires: +2.2 ps at SS. Its
  detailed route of those two nets ran through the whole die with 340
  markers at 40% of iteration 0 after 17 minutes and 21 GB, and was stopped.
- With buffers allowed into SLVT and the 4 ps margin (trial t25e), the swaps
  reached +4.3 ps, under r23's +4.5 ps.
- With the 6 ps margin (trial t25f), 34 cells were swapped, setup read
  +7.3 ps at SS, hold +6.1 ps at FF, and no net lost its wires, so the
  router did not run. A preview of the top's sign-off (trial t25g: that
  ECO's database, then the final, report and GDS stages and ``signoff`` at 4
  cores, in a clone of commit 6617217 with r23's partition) passed every
  section but ``levels`` and ``record``, which failed because the clone had
  no sign-off run of the partition: without it the partitions drew no
  current, the top read 49.99 mW, and its IR figures did not count. This
  run's top final DEF and GDS have that trial's bytes.

The second pass's report of failed vias
---------------------------------------

pdngen's second pass writes a report of failed vias
(build/pekan_sce/reports/4_pdn_failed_vias_partition.rpt), which the flow
keeps but does not read. On the grid stage's database of trial t24c, which
the grid stage of this commit rebuilt from r23's scan database with the same
bytes before this run, it listed 25,163 vias: 25,111 "Overlapping" (12,421 of
V6, 12,690 of V7) and 52 "Obstructed" (V7, on ``u_partition0`` and
``u_partition1`` along the band's north edge). A count on that database found
a via of the entry's net and layers whose shape holds the middle of the
entry's box for every one of the 25,163. The 52 obstructed boxes span an M8
strap across the partitions' edge at y = 214.6 to 216.4 um, where the
partition's M7 begins at 216.0 um; the check above counts 318 such partial
crossings and asks no via of them. The first pass reported 5 failed vias,
all "Ripup" from M5 to M6 (four at key banks 1 and 3, one in the core), as in
release 1.2, whose check asks for the SRAMs' M4 to M5 vias only.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pekan_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same build, each level in a run of its own:

.. code-block:: text

   SIGNOFF PASS sce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pekan_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's took 1,320 s at 3 cores, the top's 1,733 s at 6. Sign-off
took 826 s at the partition and 1,536 s at the top.

Stage times
-----------

=====================  =============  =============
stage                  sce_partition  pekan_sce
=====================  =============  =============
synthesis              29             93
floorplan, scan, grid  7, 7, 0        9, 9, 53
global placement       90             188
scan stitching         6              9
detailed placement     21             74
clock tree             105            717
global route           93             1262
detailed route         756            3267
ECO                    621            475
final, GDS, report     18, 8, 44      40, 23, 107
=====================  =============  =============

Wall seconds from each stage's log; the partition's stages and the top's
clock tree and global route ran beside the trials above.

The top's ECO
-------------

.. code-block:: text

   eco before func: worst setup -6.6 ps, total negative -7.7 ps, worst hold 1.2 ps, total negative 0.0 ps
   eco mbist round 0: 34 cells swapped, worst setup 7.3 ps
   eco: 12 cells swapped to a slower threshold for hold
   eco after func: worst setup 7.3 ps, total negative 0.0 ps, worst hold 6.1 ps, total negative 0.0 ps
   eco: nets rerouted: 0 new, 0 changed, 50194 kept their wires

Before and after
----------------

r23 (release 1.2) against r25, from scripts/slack_compare.py and
scripts/ir_summary.py on the two sign-off folders, sign-off's report.json,
the drops of each instance in sign-off's voltage files, and
scripts/input_hold.tcl. Setup and hold are the same in func and mbist, and
hold the same in every mode. The partition's figures are r23's in every mode
and corner (its GDS has r23's bytes, and its drop map, runs/
r18_partition_ir.png, is redrawn with the same bytes).

=================================  ==========================  ==========================
top figure                         r23 (release 1.2)           r25
=================================  ==========================  ==========================
setup at SS (func, mbist)          +4.5 ps                     +7.3 ps
setup at TT (func, mbist)          +109.6 ps                   +105.7 ps
setup at FF (func, mbist)          +154.0 ps                   +152.5 ps
setup in shift (SS, TT, FF)        +715.5, +773.8, +808.8 ps   +713.6, +771.8, +806.8 ps
hold at FF (every mode)            +6.1 ps                     +6.1 ps
hold at SS, TT (every mode)        +39.4, +20.9 ps             +30.9, +21.7 ps
hold from the input ports at FF    +7.6 ps                     +9.2 ps
clock skew (all registers)         127.1 ps                    133.2 ps
worst VDD drop                     10.860 mV ``u_partition2``  7.264 mV key bank 2's SRAM
worst VSS drop                     9.586 mV ``u_partition3``   7.139 mV ``u_partition2``
hot spot, partitions' pins, VDD    10.86 mV (``u_partition2``) 7.02 mV (``u_partition0``;
                                                               ``u_partition2`` 6.51 mV)
hot spot, partitions' pins, VSS    9.59 mV (``u_partition3``)  7.14 mV (``u_partition2``;
                                                               ``u_partition3`` 7.10 mV)
mean drop (VDD, VSS)               2.130, 2.129 mV             2.025, 1.724 mV
combined drop at 1.25 times        VDD 2.187%, VSS 1.947%      VDD 1.501%, VSS 1.510%
power, leakage at TT               141.462, 1.1425 mW          141.456, 1.1448 mW
SLVT share                         9.2% of 49,721 cells        9.6% of 49,816 cells
=================================  ==========================  ==========================

The drop maps on the fixed scale of 0 to 10.85 mV: before runs/r22_top_ir.png
(r23's figures are r22's), after runs/r25_top_ir.png. The key banks' SRAMs
read 6.03 to 7.26 mV on VDD (r23: 5.53 to 7.38) and the top's clock buffers
6.87 mV on VDD and 5.26 mV on VSS (r23: 6.98 and 6.19).

Timing that got worse
~~~~~~~~~~~~~~~~~~~~~

Setup at TT and FF, setup in shift, hold at SS and the clock skew are worse
than in r23 (by 3.9, 1.5, 1.9 to 2.0, 8.5 and 6.1 ps). The clock tree is r23's,
but its routed wires are not: at SS the mean clock arrival at the top's
registers is 360.6 ps against 365.4 ps, ``u_partition2``'s clock pin 165.7
against 171.4 ps, and the spread at the port registers 28.5 ps against
25.6 ps (``make clock-report``; 20.8 against 18.7 ps at FF). The worst paths
at TT and FF run from ``vox_in_data[156]`` and ``[157]`` into the skid
registers through RVT delay cells of the hold repair, which the ECO's trim
left in RVT (HB4xp67, 80.7 ps at TT on ``vox_in_data[157]``); global route
put in 6 hold buffers against r23's 3, and the trim swapped 1,397 of 1,499
cells. How the routed clock wires changed was not traced.

Own checks
----------

All passed in the make and rejected their bad cases: flat timing (1,149 s;
setup +7.3 ps at SS, hold +6.1 ps at FF), behind (43 s), scan shift through
all 12 chains of the top's final netlist and both of the partition's
(1,183 s), memory BIST on the linked final netlists, clean and with a fault in
each SRAM type (286 s), reset, floorplan (SLVT 9.9% and 9.6%) and its cases,
the GDS writer's cases, the new grid case (3 s), and the combined IR check.
``make hold-moved``: routing took 13.8 ps at the top, at feature bank 0's
``wd_in[122]`` (r22: 13.0 ps), and 157 register endpoints fell below global
route's 15 ps floor in func (r22: 76); sign-off reads +6.1 ps. ``make
handoff`` wrote both levels' views (exit 0).

Not run or open
---------------

- The timing figures above that are worse than r23's.
- doc/integration.rst still gives r23's clock arrivals, view arcs and supply
  table; r25's were written (``make clock-report``, ``make view-arcs``,
  this record) but not put in it.
- r19's hold at SS and TT, its setup in shift and its input-port hold were
  not recorded.
- No proof of the map generator rows' behind invariant.
