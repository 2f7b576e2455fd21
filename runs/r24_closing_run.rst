r24: M7 and M8 over the partitions' supply pins (stopped)
=========================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit e46b85a, in a new
clone with an empty build/ folder, started at 00:30. The partition was built
and signed off, and the top's detailed route was stopped at 03:26, after 117
minutes and 18 iterations, with 15 markers left. They had fallen from 26 to 15
over the last ten iterations, about 40 minutes, while r23's route reached none
after its seventh; with the ECO, the top's sign-off and the own checks still
to come (about an hour in r23), the run could not end in the time that
remained. No routed top database, top sign-off or own check came out of it.
The flow went back to release 1.2's grid (commit f6c5b7f), so the repository
builds release 1.2's layout, signed off in run r23.

The run's one change from release 1.2 (run r23) was in the top's power grid
(flow/pekan_sce/pdn.tcl and settings.tcl at e46b85a):

- The partitions get M7 straps of their own in their macro grid: 0.288 um
  wide, every 1.35 um for each net, offset from each partition's west edge
  so that the middle of every M6 supply pin lies 0.34 um from a VDD and a
  VSS strap. They take the place of the core's M7 (0.288 um every 5.4 um)
  over the partitions and join M8. The band's and channels' M7 is as before.
- M8 goes from 1.8 um every 6.4 um to 1.8 um every 5.6 um. M9 and the bumps
  are as before.
- The partition grid has a halo of 1.2 um on the partitions' west side. The
  west partitions begin 0.024 um inside the core's west edge, and without it
  pdngen leaves a 1 um M6 channel there that it cannot repair (PDN-0179).

Why
---

In r23 the top's worst drop on both rails lay at the partitions' M6 pins:
10.86 mV on VDD at ``u_partition2`` and 9.59 mV on VSS at ``u_partition3``.
Sign-off's solver (OpenROAD's PSM, run by ``signoff`` with the kit's
resistances) draws a partition's whole current at the middle of each of its
17 M6 pins per net. Its current file for r23 (build/signoff/pekan_sce/ir/
VDD.current.csv) shows each pin's 1.9 mA leaving that point along the pin,
1.03 mA to the VDD strap 2.48 um to the west and 0.90 mA to the one 2.92 um
to the east: about 3.4 mV in 2.5 um of 0.288 um M6 at 0.38 ohm a square.
The rest lies in V6, in M7 up to the next M8 strap and in M8 and M9.

Trials on r23's routed database
-------------------------------

Each trial rebuilt the grid with pdngen in a copy of r23's final database
and ran sign-off's own IR scripts (build/signoff/pekan_sce/ir/NET.tcl, with
the copy as input), so load, resistances and sources are sign-off's. The grid
as built reproduced sign-off's figures (10.86 and 9.59 mV). The worst drops
are the solver's (its worst node), and the means its average drop, read from
its log; the means that scripts/ir_summary.py gives for r23 (2.130 and
2.129 mV) are taken over instances and differ.

==================================================  =========  =========  ==========
grid                                                VDD (mV)   VSS (mV)   mean (mV)
==================================================  =========  =========  ==========
as built (r23)                                      10.86      9.59       2.32, 2.34
M8 at 5.6 um                                        10.4       8.94       2.27, 1.98
M7 at 2.7 um everywhere                             8.06       8.93       2.17, 2.18
M7 at 2.7 um everywhere, M8 at 5.6 um               7.67       8.28       2.14, 1.85
M7 0.544 um at 2.7 um everywhere, M8 at 5.6 um      6.51       7.06       1.80, 1.63
partitions' M7 0.544 um at 2.7 um, M8 at 5.6 um     7.22       7.08       2.13, 1.90
partitions' M7 0.288 um at 2.7 um, M8 at 5.6 um     8.21       8.25       2.26, 1.97
partitions' M7 0.288 um at 1.35 um, M8 at 5.6 um    7.27       7.14       2.20, 1.95
==================================================  =========  =========  ==========

A pair of wider straps at each partition column's middle, placed from the
core grid, lost its VDD strap at the west column to a clash with the core's
VSS strap and left VDD at 10.4 mV; a macro grid with stripes and no halo
stopped on PDN-0179. The grids that change M7 over the band were not taken,
since the band's signals route on M7.

The 0.544 um straps were taken first (commit 3efb1a5), and a first start of
this run from that commit was stopped in the partition's stages, before the
top's grid was built, when the check below found them breaking a rule: the kit
has a via rule that makes V6 as wide as M7 only for 0.288 um M7
(M7_M6widePWR1p152), so wider straps get plain 0.032 um cuts, and the deck's
V6.M7.AUX.2 ("V6 must exactly be the same width as M7") marked them. The check
was made with the sign-off deck (deck.drc of r23's sign-off folder) on four
clipped windows of a GDS streamed from the trial database, 26 x 30, 26 x 25,
14 x 20 and 25 x 30 um, over ``u_partition2``'s middle, the channel's south
end, the die's south-west corner and ``u_partition1``: 2,740 V6.M7.AUX.2
markers in the first window with 0.544 um straps, none with 0.288 um. The
other new markers with 0.288 um straps are V7.M8.AUX.2, one of the rules that
sign-off does not judge because stock blocks break it, and width markers on
cuts that the windows' edges clip; every one of the latter lies on a window
edge. The windows are not the whole die, and sign-off's DRC is the judge.

Stage times
-----------

=====================  =============  ===================================
stage                  sce_partition  pekan_sce
=====================  =============  ===================================
synthesis              27             99
floorplan, scan, grid  6, 7, 1        9, 8, 3
global placement       92             174
scan stitching         7              7
detailed placement     25             59
clock tree             116            595
global route           100            972
detailed route         680            stopped after 7,020 (18 iterations)
ECO                    541            not run
final, GDS, report     19, 11, 43     not run
sign-off               PASS, 28       not run
=====================  =============  ===================================

Times are wall seconds from each stage's log. The partition's stages were
r23's, and its GDS has the same bytes as r23's. Its sign-off passed with 28
checks and the lock compared, and ``signoff run --release`` on it passed
with 29 checks in 1,142 s at 3 cores.

The top's stages
----------------

The top's placement was r23's: the COMPONENTS of 7_detail_place.def have the
same bytes. The clock tree stage moved one more clock buffer off a rail stub
than in r23 (52 against 51, ``clkbuf_block_09982`` at the band's north edge
under ``u_partition0``), and its worst setup was r23's, +0.1 ps.

Global route then read worse than in r23:

==============================================  =============  =============
global route                                    r23            r24
==============================================  =============  =============
endpoints failing setup before repair           585            587
endpoints failing hold before repair (func)     295            480
hold buffers inserted (func, mbist)             1, 2           67, 3
worst hold after repair (func)                  +13.0 ps       +15.0 ps
worst setup after hold repair (func, mbist)     -3.5 ps        -19.7 ps
total negative setup at the stage's end         -19.7 ps       -1,309.2 ps
==============================================  =============  =============

The worst setup fell with the hold repair's 67 buffers in func; why 480
endpoints missed hold at this stage against r23's 295, with the same placement
and tree, was not traced. The detailed router's markers after each iteration,
against r23's, which reached none after its seventh:

.. code-block:: text

   r24: 17329 2571 1560 78 36 36 27 27 26 26 26 19 19 17 17 17 15 15
   r23: 16804 2407 1604 49 2 2 0

The last report, after the 17th iteration: 14 shorts on M6 and one cut
spacing marker on V5. The router writes the places of its markers only when
it ends, so where they lay was not read.

A comparison of the M5 and M6 straps of r23's and r24's grids
(4_pdn.odb, one line per strap position and net) found no strap that only
one of them has, and 72 of 242 with other ends. The channel's M6 straps
between the partition columns ran from 125.136 to 136.224 um (VDD) and from
125.520 to 136.440 um (VSS) in r23, and from 124.580 to 131.232 um and from
123.905 to 133.524 or 136.440 um in r24: they reach 0.24 to 0.91 um into the
west partitions' outline, which ends at 124.818 um. The two M5 straps in the strip west of the west partitions run only along
the band in r24, and the VSS strap at x = 136.32 um, along the east
partitions' west edge, stops at the band's north edge; in r23 all three ran
the die's height. pdngen trims the core's
straps to their last connection, and the core's M7 no longer crossed the
partitions. That these changes caused the M6 shorts is likely but was not
shown.

A two-pass grid, tried after the stop
-------------------------------------

A grid that keeps the core's straps as built and adds the partitions' M7 in
a second pdngen pass (``pdngen``, then ``pdngen -reset``, an ``-existing``
grid for the core and a macro grid with the partitions' straps) was tried on
r23's routed database after the stop:

- Its M5 and M6 straps are r23's, to the nanometre at both ends of every
  strap (0 of 242 lines differ). The core's M7 over the partitions stays, and
  the new straps fall between them: no M7 shapes of different nets overlap
  or lie closer than 0.08 um.
- With straps of 0.288 um every 1.35 um a net and M8 at 5.6 um, sign-off's
  solver read 7.15 mV on VDD (at key bank 2's SRAM; the partitions 6.25 to
  7.06 mV) and 7.52 mV on VSS (``u_partition3``), against r23's 10.86 and
  9.59 mV, with mean drops of 2.17 and 1.96 mV.

That trial did not read pdngen's report of failed vias. A build of the top
from r23's synthesis and scan databases with this grid in the flow (a scratch
clone with the grid in flow/pekan_sce/pdn.tcl and settings.tcl, and the
flow's check that every partition pin keeps its vias extended to the second
pass) stopped at the grid stage: the second pass reported 30,949 failed
vias, 15,035 obstructed (6,776 from M6 to M7, 8,259 from M7 to M8) and 15,914
overlapping, nearly all over the partitions. Over ``u_partition2`` that grid
has 1,938 V6 vias on VDD and 1,304 on VSS, against 408 and 471 in r23's and
1,547 and 1,637 in r24's; with a strap of each net every 1.35 um on 17 pins a
net, about 1,900 a net would join every crossing. So about a third of the
crossings of the VSS straps with the partitions' VSS pins have no via there,
and the candidate needs the cause of the obstructed vias found before it can
be judged. It was neither routed nor
checked against the deck.

A third grid, built and measured after that, takes the core's M7 out over
the partitions before the second pass: after the first ``pdngen`` it
destroys the core's M7 shapes and V6 and V7 vias that lie over a partition,
keeps each cut M7 strap between y = 91.22 and 215.5 um (0.5 um inside the
band, since at the band's edge a kept strap's end came 0.072 um from a
partition strap of the other net), and then runs the second pass as above.
On r23's routed database:

- Its M5 and M6 straps are r23's (0 of 242 lines differ), no M7 shapes of
  different nets overlap or lie closer than 0.08 um, and over
  ``u_partition2`` it has 1,530 V6 vias on VDD and 1,621 on VSS, a via at
  every crossing of a partition strap with a pin of its net.
- Sign-off's solver read 7.26 mV on VDD (key bank 2's SRAM) and 7.14 mV on
  VSS (``u_partition2``), with mean drops of 2.20 and 1.95 mV.
- pdngen's second pass still reports 52 obstructed vias and 25,111
  overlapping ones. Where they lie and why was not read; the via counts
  above show no crossing over ``u_partition2`` without its via.
- It has not been put in the flow or checked against the deck. Trial t24c
  below routed it.

Trial t24c: the third grid to detailed route
--------------------------------------------

The third grid was then put into a scratch clone of commit 15249bc
(flow/pekan_sce/pdn.tcl with the cut and the second pass, settings.tcl with
M8 at 5.6 um and the partitions' straps; the flow's via check kept for the
first pass, and the second pass's failures counted and printed), with r23's
partition and r23's top synthesis and scan databases copied into its build/
folder, and ``make build/pekan_sce/10_routed.odb THREADS=12`` run from there.

- Grid stage: the M5 and M6 straps of 4_pdn.odb are those of r23's 4_pdn.odb
  (0 of 242 lines differ); over ``u_partition2`` 1,530 V6 vias on VDD and
  1,621 on VSS; the second pass reported 25,163 failed vias.
- Placement and clock tree: the COMPONENTS of 7_detail_place.def have r23's
  bytes, and the clock tree stage's log is r23's apart from its times.
- Global route, against r23 and r24 (no overflow in any):

==============================================  =========  ===========  =========
global route                                    r23        r24          t24c
==============================================  =========  ===========  =========
endpoints failing setup before repair           585        587          554
endpoints failing hold before repair (func)     295        480          398
hold buffers inserted (func, mbist)             1, 2       67, 3        5, 1
worst hold after repair (func)                  +13.0 ps   +15.0 ps     +15.0 ps
worst setup after hold repair (func, mbist)     -3.5 ps    -19.7 ps     -7.2 ps
total negative setup at the stage's end         -19.7 ps   -1,309.2 ps  -86.6 ps
==============================================  =========  ===========  =========

- Detailed route: the markers after each iteration were 17352 2459 1648 61
  7 4 4 0, none left after the eighth (r23: none after the seventh), in
  3,752 s at 12 threads, and 10_routed.odb and its SPEF were written. The
  ECO, sign-off and the own checks were not run on it, so its timing, DRC
  and IR after routing are not known.

Own checks
----------

None ran: they need the top's final database and netlist. scripts/
input_hold.tcl, written for this run's before-and-after table, reads the
worst hold from the top's input ports in func at FF with FF alone loaded;
on r23's final database it gives +7.6 ps at
``u_ingress.u_skid.entry0[133]_reg/D``, the figure recorded for r22 and r23.

Not run or open
---------------

- The top's M7 and M8 change over the partitions' supply pins is still not
  in the flow. The one-pass grid of this run did not route, and the two-pass
  grid loses vias in pdngen's second pass. The third grid keeps the core's M5
  and M6, joins every crossing over ``u_partition2``, and routed with no
  marker in trial t24c. Its second pass's reported via failures are not
  explained, and it has had no ECO, sign-off or own check: a whole run of it
  is the next step.
- The IR maps before and after, the table of setup and hold in every mode
  and corner, and the clock skew for this change do not exist, since the
  top did not finish.
