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

The before state is release 1.0 (r19), the last release before the hot-spot
work: release 1.1 moved the top's clock buffers off the rail stubs, release
1.2 swapped delay cells, and r25 adds the grid. r19's sign-off folder was
not on this machine, so release 1.0 was built again from a clone of tag
``v1.0`` with an empty build/ folder (``make signoff THREADS=12``, run r19b,
below); its figures that r19 recorded came out the same. The figures come
from the worst path of each path group in sign-off's setup and hold
reports, from sign-off's report.json, scripts/ir_summary.py, the drops of
each instance in sign-off's voltage files, and scripts/input_hold.tcl (FF
alone loaded). The clock skew is sign-off's figure, which here is the
spread of the sinks' arrivals of ``tap_tck`` at SS; the spreads of ``clk``
come from the sinks in sign-off's timing tables (sta.tsv). Setup and hold
are the same in func and mbist. A mode's figure is its worst over both
clocks, as sign-off gives it. The partition's figures are r23's and r19's
in every mode and corner (its GDS has r23's bytes, and its drop map, runs/
r18_partition_ir.png, is redrawn with the same bytes).

=================================  =====================  =====================  =====================
top figure                         r19 (release 1.0)      r23 (release 1.2)      r25
=================================  =====================  =====================  =====================
setup at SS (func, mbist)          +2.5 ps                +4.5 ps                +7.3 ps
setup at TT (func, mbist)          +101.4 ps              +109.6 ps              +105.7 ps
setup at FF (func, mbist)          +150.9 ps              +154.0 ps              +152.5 ps
setup in shift at SS               +712.4 ps              +715.5 ps              +713.6 ps
setup in shift at TT               +772.0 ps              +773.8 ps              +771.8 ps
setup in shift at FF               +806.7 ps              +808.8 ps              +806.8 ps
hold at FF (every mode)            +4.1 ps                +6.1 ps                +6.1 ps
hold at SS (every mode)            +33.6 ps               +39.4 ps               +30.9 ps
hold at TT (every mode)            +22.5 ps               +20.9 ps               +21.7 ps
hold of tap_tck alone at FF        +14.4 ps               +14.4 ps               +11.0 ps
setup of clk alone in shift, SS    +5,248.7 ps            +5,247.2 ps            +5,205.0 ps
hold from the input ports at FF    +11.1 ps               +7.6 ps                +9.2 ps
clock skew (tap_tck at SS)         131.4 ps               127.1 ps               133.2 ps
spread of clk at SS, TT, FF        116.1, 97.1, 89.2 ps   124.6, 109.9, 101.2    122.6, 100.2, 86.5 ps
worst VDD drop                     10.860 mV              10.860 mV              7.264 mV, key bank
                                   ``u_partition2``       ``u_partition2``       2's SRAM
worst VSS drop                     10.119 mV, clock       9.586 mV               7.139 mV
                                   buffers in the band    ``u_partition3``       ``u_partition2``
worst at the partitions' pins      10.86 mV VDD           10.86 mV VDD           7.02 mV VDD
                                   (``u_partition2``)     (``u_partition2``),    (``u_partition0``),
                                                          9.59 mV VSS            7.14 mV VSS
                                                          (``u_partition3``)     (``u_partition2``)
mean drop (VDD, VSS)               2.130, 2.129 mV        2.130, 2.129 mV        2.025, 1.724 mV
combined drop at 1.25 times        VDD 2.187%,            VDD 2.187%,            VDD 1.501%,
                                   VSS 1.947%             VSS 1.947%             VSS 1.510%
power, leakage at TT               141.445, 1.1410 mW     141.462, 1.1425 mW     141.456, 1.1448 mW
SLVT share                         not read               9.2% of 49,721 cells   9.6% of 49,816 cells
=================================  =====================  =====================  =====================

r19's drop figures are those of runs/r21_closing_run.rst (r19 repeated r18
to the byte); r19b read the same worst and mean drops, and its power and
leakage are given. The drop maps on the fixed scale of 0 to 10.85 mV: before
runs/r18_top_ir.png (r19's), release 1.2 runs/r22_top_ir.png (r23's figures
are r22's), after runs/r25_top_ir.png. The key banks' SRAMs read 6.03 to
7.26 mV on VDD (r23: 5.53 to 7.38) and the top's clock buffers 6.87 mV on
VDD and 5.26 mV on VSS (r23: 6.98 and 6.19).

Timing that got worse
~~~~~~~~~~~~~~~~~~~~~

The hot-spot work was to leave timing no worse. Against release 1.0,
r25 is better in setup at SS, TT and FF, in setup in shift at SS and FF and
in hold at FF, and worse in setup in shift at TT (by 0.2 ps), hold at SS
(2.7 ps) and TT (0.8 ps), hold from the input ports (1.9 ps), the clock
skew (1.8 ps), and, per clock, in the hold of ``tap_tck`` at FF (3.4 ps),
the setup of ``clk`` in shift at SS (43.7 ps, on the scan outputs, with
5.2 ns left) and the spread of ``clk`` at SS and TT. Against release 1.2 it
is worse in setup at TT and FF (3.9 and 1.5 ps), in shift (1.9 to 2.0 ps),
hold at SS (8.5 ps), the skew (6.1 ps) and the hold of ``tap_tck`` at FF.
The requirement is therefore not met against either release.

What was traced, on r25's and r23's final databases:

- The clock tree is r23's, but its routed wires are not, since the grid
  changed the routing resources over the partitions. At SS the mean clock
  arrival at the top's registers is 360.6 ps against 365.4 ps in r23,
  ``u_partition2``'s clock pin 165.7 against 171.4 ps, and the spread at the
  port registers 28.5 ps against 25.6 ps (``make clock-report``; 20.8
  against 18.7 ps at FF).
- Setup at TT and FF: the six endpoints under r23's TT figure and the three
  under its FF figure are the skid registers behind ``vox_in_data[156]``,
  ``[157]`` and ``[159]``. Their paths cross RVT delay cells of the hold
  repair (HB4xp67, 80.7 ps at TT on ``[157]``) that also feed
  ``u_ingress.port_type[1:0]_reg``, which is clocked 17 ps after the skid
  registers at FF and has +14.3 and +12.8 ps of hold there through them, so
  the ECO's trim, which needs 21 ps through a cell, left them in RVT. The
  skid registers themselves have +43 to +45 ps of hold on those inputs.
- Hold at SS: the worst path is key bank 1's SRAM to row 7's
  ``line_keys[49]_reg``, a wire without cells; its hold fell from +53.1 to
  +30.9 ps with the clock arrivals of the SRAM and of row 7's gated line
  clock. In r19 the worst was the same SRAM's path to row 7's
  ``line_keys[30]_reg`` (+33.6 ps); in r23 it lay in the skid buffer's
  scan links (+39.4 ps).
- The skew figure and the setup in shift are set by ``u_tap.tdo_reg``, the
  falling-edge register behind ``tap_tdo``, which its own buffer
  (BUFx12, 127.5 ps at SS with the wire) reaches at 326.5 ps against
  324.3 ps in r23, while ``u_tap.state[5]_reg``, the earliest, came 3.9 ps
  earlier. The spread of ``clk`` fell against r23 at every corner.

A trial in OpenSTA on r25's final database: with that buffer and
``tap_tdo``'s output buffer (BUFx2, RVT) swapped to SLVT, ``tdo_reg``'s
latest arrival at SS fell from 346.6 to 337.1 ps and ``tap_tdo``'s setup rose
from +1,713.6 to +1,743.2 ps at SS (+1,806.8 to +1,815.7 ps at FF), with its
hold and ``tdo_reg``'s above 9.8 ns.

Trial t26, not in the flow: a copy of r25's build with the top's ECO
(flow/route_eco.tcl in the copy only) swapping the sole driver of
``u_tap.tdo_reg/CLK`` and of ``tap_tdo`` to SLVT, then ``make signoff
THREADS=12`` from the ECO stage on. The ECO logged both swaps and the rest as
in r25, and the top's sign-off ended with SIGNOFF PASS (30 checks). From
its timing reports: setup in shift +743.2,
+788.8 and +815.6 ps at SS, TT and FF, the spread of ``tap_tck`` at SS
124.2 ps (sign-off's skew figure was the larger clock spread at SS in
r19b, r23 and r25, so it would read 124.2 ps, under both releases'), and every other setup and hold figure of
every mode and corner as r25's. It would clear the skew and the setup in
shift against both releases, and leave hold at SS and TT, the input ports'
hold and setup at TT and FF as they are. It needs a full run before it can
be part of a release. The copy's own checks were not read.

Release 1.0 rebuilt (r19b)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone of tag ``v1.0`` (commit 9569c98) with an empty build/ folder ran
``make signoff THREADS=12`` beside this record's work; it took 2 h 48 min
and ended with exit status 0, the own checks of that release passing. Its
top's setup at
SS, TT and FF (+2.5, +101.4, +150.9 ps), hold at FF (+4.1 ps) and clock skew
(131.4 ps) and its worst drops (10.860 mV on VDD at ``u_partition2``,
10.119 mV on VSS at the clock buffers' place in the band) are r19's recorded
figures. Sign-off gave SIGNOFF PASS at both levels (29 checks for the
partition, 30 for the top). It was started to read the figures that r19 had not
recorded (the table above).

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

- The timing figures above that are worse than r19's or r23's: the
  requirement that the hot-spot work leave timing no worse is not met.
- Trial t26 (above) is not in the flow and has had no run from an empty
  build/.
- No proof of the map generator rows' behind invariant.
