r23: the top's unneeded hold delay cells at a faster threshold
==============================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 78ab33b, in a new
clone with an empty build/ folder, started at 20:19 and ended at 23:06 with
exit status 0 (2 h 47 min). It ran in one piece, with no stage started by hand
and no file changed in the clone. Every tool ran at 12 threads, and each
level's sign-off at 6 cores. The partition's ``--release`` run (3 cores) ran
beside the top's global route and detailed route, and the top's ``--release``
run (6 cores) beside the make's last own checks.

One change from release 1.1 (run r22), in the top's ECO: after the threshold
swaps, the cells that the hold repair put in (named ``hold*``) go from RVT to
LVT where the hold slack at their outputs, in every mode and at SS and FF, is
at least 6 ps plus a reserve of 15 ps (``trim_hold_cells`` in
flow/eco_hold.tcl, ``eco_hold_trim_reserve`` in flow/pekan_sce/eco.tcl). A
swap that leaves less than 6 ps of hold through a swapped cell is taken back.
The swaps keep every cell's pins and place, so no wire changes. The partition
sets no reserve, and its flow is as before.

Why
---

In r22 setup at TT and FF was lower than in release 1.0 (+100.2 against +101.4
ps, +148.6 against +150.9 ps). At both corners the worst paths run from
``vox_in_data[*]`` into the skid registers ``u_ingress.u_skid.entry0/1[*]``. A
query of r22's final database in OpenSTA, one corner a session, showed that
307 of the 329 paths from ``vox_in_*`` cross an RVT ``HB4xp67`` delay cell of
the hold repair (71 ps at TT on ``vox_in_data[29]``), and that the endpoints
of the 25 worst paths at TT held 37.8 to 45.2 ps of hold at FF, where the
block's hold margin is 6 ps. The hold repair puts its cells in at the clock
tree and global route stages, on estimated wires. Of the top's 1,334 RVT cells
of the hold repair, 1,204 had at least 21 ps of hold at their outputs at FF in
every mode.

A trial on r22's final database, one corner a session, swapped those 1,204
cells to LVT and read setup at TT +109.6 ps and at FF +154.0 ps, with setup at
SS and hold at SS, TT and FF unchanged. With a reserve of 25 ps it swapped
1,087 cells and setup at FF read only +149.9 ps. The ECO stage, run on r22's
routed database in a scratch folder before this run, gave the figures below.

ECO
---

The ECO's log, with SS and FF loaded in one session, which finds 1,206 cells
where the one-corner trial found 1,204:

.. code-block:: text

   eco before func: worst setup -13.9 ps, total negative -16.1 ps, worst hold -0.0 ps, total negative -0.0 ps
   eco mbist round 0: 56 cells swapped, worst setup 4.5 ps
   eco: 18 cells swapped to a slower threshold for hold
   eco trim: 1206 of 1334 hold cells swapped to a faster threshold, 0 taken back, worst hold through them 9.398482 ps
   eco: 0 cells added, 0 removed, 0 resized, 1280 swapped to another threshold voltage
   eco after func: worst setup 4.5 ps, total negative 0.0 ps, worst hold 6.1 ps, total negative 0.0 ps
   eco: nets rerouted: 0 new, 0 changed, 50099 kept their wires

The databases up to the routed one (8_clock_tree.odb, 9_global_route.odb,
10_routed.odb) have the same bytes as r22's, and so has the partition's GDS.
The ECO's steps before the new one swapped as many cells as in r22 (56 for
setup, 18 for hold).

Stage times
-----------

=====================  =============  =============
stage                  sce_partition  pekan_sce
=====================  =============  =============
synthesis              28             78
floorplan, scan, grid  9, 8, 1        7, 7, 1
global placement       36             138
scan stitching         6              6
detailed placement     21             45
clock tree             84             532
global route           89             935
detailed route         662            3288
ECO                    506            512
final, GDS, report     15, 7, 33      41, 23, 116
sign-off               529            1825
=====================  =============  =============

Times are wall seconds from each stage's log. The trim took 93 s of the
top's ECO.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pekan_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same build, each level in a run of its own:

.. code-block:: text

   SIGNOFF PASS sce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pekan_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's took 1,110 s at 3 cores, the top's 1,701 s at 6.

Before and after
----------------

r19's figures are those of runs/r22_closing_run.rst (r19's folder is not on
this machine); r22's and r23's come from scripts/slack_compare.py and
scripts/ir_summary.py on the two sign-off folders and from sign-off's
report. Setup and hold are the same in func and mbist, and hold the same in
every mode.

=================================  ==================  ==================  ==================
top figure                         r19 (release 1.0)   r22 (release 1.1)   r23
=================================  ==================  ==================  ==================
setup at SS (func, mbist)          +2.5 ps             +4.5 ps             +4.5 ps
setup at TT (func, mbist)          +101.4 ps           +100.2 ps           +109.6 ps
setup at FF (func, mbist)          +150.9 ps           +148.6 ps           +154.0 ps
setup in shift (SS, TT, FF)        not recorded        +715.5, +773.8,     +715.5, +773.8,
                                                       +808.8 ps           +808.8 ps
hold at FF (every mode)            +4.1 ps             +6.1 ps             +6.1 ps
hold at SS, TT (every mode)        not recorded        +39.4, +20.9 ps     +39.4, +20.9 ps
hold from the input ports at FF    not recorded        +7.6 ps             +7.6 ps
clock skew (all registers)         131.4 ps            127.1 ps            127.1 ps
worst VDD drop                     10.860 mV           10.860 mV           10.860 mV
                                   ``u_partition2``    ``u_partition2``    ``u_partition2``
worst VSS drop                     10.119 mV, clock    9.586 mV            9.586 mV
                                   buffers             ``u_partition3``    ``u_partition3``
mean drop (VDD, VSS)               2.130, 2.129 mV     2.130, 2.129 mV     2.130, 2.129 mV
power at TT                        141.4 mW            141.461 mW          141.462 mW
leakage at TT                      not read            1.1423 mW           1.1425 mW
=================================  ==================  ==================  ==================

The hold from the input ports was read in OpenSTA on each run's final database
with FF alone loaded (``u_ingress.u_skid.entry0[133]_reg`` in both).
Sign-off's leakage reads 0.3 uW higher in r23: an HB4xp67 leaks 369 pW in LVT
against 40 pW in RVT at TT in the kit's Liberty, about 0.4 uW more for all
1,206. The whole power rose by 1 uW, under 0.001% of the block's. The layout
picture that scripts/layout_picture.py drew from r23's final DEF has the same
bytes as r21's and r22's (runs/r21_top_route.png), and the IR maps of r22
stand (runs/r22_top_ir.png): the drop figures are r22's to the digits that
scripts/ir_summary.py prints.

What the table shows:

- Setup at TT and FF is now above release 1.0's, by 8.2 and 3.1 ps, and above
  release 1.1's by 9.4 and 5.4 ps. Every figure that r19 recorded is now at
  least r19's: setup in func and mbist at every corner, hold at FF and
  clock skew.
- Setup at SS, every hold figure, the clock skew and the IR drop are r22's.
- The worst paths at TT and FF still run from ``vox_in_data`` into the skid
  registers (``vox_in_data[132]`` at FF), now through LVT delay cells.

Own checks
----------

All passed in the make and rejected their bad cases: flat timing (1,403 s),
behind (46 s), scan shift on every chain (1,159 s), memory BIST on the linked
final netlists, clean and with a fault in each SRAM type (267 s), reset,
floorplan and its cases, the GDS writer's cases, and the combined IR check
(6 s), which read VDD 2.187% and VSS 1.947%, as in r22. Then ``make
clock-report``, ``make view-arcs``, ``make hold-moved`` and ``make handoff``
ran on the same build. The clock arrivals and the hold lost to routing are
r22's, and so are the partition's view arcs. The top's arcs at
``vox_in_data[0]`` moved with its delay cell: setup -164.1 to -186.1 ps at SS,
-150.9 to -162.8 ps at TT and -140.9 to -147.7 ps at FF, hold 215.6 to 236.3,
187.6 to 198.8 and 171.6 to 178.1 ps.

Not run or open
---------------

- r19's hold at SS and TT, its setup in shift and its hold from the input
  ports were not recorded, so those rows compare r23 with r22 only.
- The top's M7 and M8 change over the partitions' pins was not made (reason
  in runs/r17_closing_run.rst).
- No proof of the map generator rows' behind invariant.
