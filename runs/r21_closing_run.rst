r21: clock buffers off the rail stubs, a closing run that was not taken
=======================================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit a9f5010, in a
new clone with an empty build/ folder, started at 08:25 and ended at 10:28
with exit status 0. It ran in one piece, with no stage started by hand and
no file changed in the clone. Every tool ran at 12 threads, and each level's
sign-off at 6 cores. It ran on a new machine (Debian 13, OpenROAD 26Q2); the
earlier runs' build folders were not on it, so no file was compared with
r19's by ``cmp``.

The one change from release 1.0 (run r19) is the top's clock placement: the
clock tree stage moves clock buffers off the rail stubs
(flow/clock_rails.tcl, then set in flow/pekan_sce/backend.tcl). The
partition's flow reads no such setting, and ``--record`` wrote the
partition's 14 figures of runs/signoff.csv with r19's values.

The hot spot
------------

In r19 the top's worst VSS drop, 10.12 mV, lay at ``delaybuf_27_clk``
(BUFx24) and, at 10.10 mV, at the leaf buffers ``clkbuf_leaf_6_clk_regs``
and ``clkbuf_leaf_4_clk`` (BUFx16f). All three stood at x = 110.1 um, the
west end of the row pieces between feature bank 1 and key banks 0 and 1,
where the rows start at the banks' 2.16 um keep-out. The only VSS strap on
M5 that crosses those row pieces lies at x = 115.0 um. r19's voltage list
along the row at y = 164.16 um reads the strap at 4.56 mV and rises along
the M1 rail to 10.12 mV at the buffer, 4.1 um west of it: the cells at the
row's end draw their current from one side only, through rails 0.018 um
wide. Between two straps of its net, a cell lies at most half the strap
pitch (2.7 um) from the nearer one and draws from both.

The change
----------

A clock buffer (``clkbuf_*``, ``delaybuf_*``) is moved when either supply
net feeds it from one side only and its nearest strap of that net lies more
than half the M5 pitch (2.7 um) from the cell's centre. It goes to the
nearest free sites, up to 4 rows and 12 um away, where each net either feeds
it from both sides or has a strap within a quarter of the pitch (1.35 um).
No other cell moves. The move is made in the clock tree stage once the
tree's buffers are legal and before the stage's setup and hold repairs.

On r21's tree it moved 51 of 1,385 clock buffers and found no free site for
7, which stay where they were. The stage's log lists every move; the three
buffers of r19's hot spot and the seven left are:

.. code-block:: text

   clkbuf_0_u_mapgen.g_slot[1].entry_clock (BUFx24_ASAP7_75t_L) at (110.106, 152.820) um, 4.06 um from its feed, finds no free site within 4 rows
   clkbuf_0_u_mapgen.g_slot[2].entry_clock (BUFx24_ASAP7_75t_L) at (110.106, 153.090) um, 4.06 um from its feed, finds no free site within 4 rows
   clkbuf_0_u_result.g_slot[8].result_clock (BUFx24_ASAP7_75t_L) at (224.640, 154.980) um, 2.92 um from its feed, finds no free site within 4 rows
   clkbuf_0_u_result.g_slot[9].result_clock (BUFx24_ASAP7_75t_L) at (224.478, 154.440) um, 3.08 um from its feed, finds no free site within 4 rows
   clkbuf_leaf_6_clk_regs (BUFx16f_ASAP7_75t_L) from (110.106, 151.740) to (113.670, 151.200) um, feed 4.27 to 0.71 um
   clkbuf_leaf_18_clk (BUFx16f_ASAP7_75t_L) at (165.672, 162.270) um, 2.71 um from its feed, finds no free site within 4 rows
   clkbuf_leaf_4_clk (BUFx16f_ASAP7_75t_L) from (110.106, 151.470) to (114.858, 151.200) um, feed 4.27 to 0.67 um
   clkbuf_3_0_0_u_gather.u_repeater2.load_clock (BUFx24_ASAP7_75t_L) at (110.106, 97.470) um, 4.06 um from its feed, finds no free site within 4 rows
   clkbuf_3_5_0_u_gather.u_repeater2.load_clock (BUFx24_ASAP7_75t_L) at (110.538, 99.360) um, 3.62 um from its feed, finds no free site within 4 rows
   delaybuf_27_clk (BUFx24_ASAP7_75t_L) from (110.106, 164.160) to (114.048, 164.970) um, feed 4.06 to 0.11 um
   1385 clock buffers, 51 moved off rail stubs, 7 left where they are

Trial t1: the move on the routed database
-----------------------------------------

The move was first made in the ECO stage on a copy of r19's routed top, so
that only the moved buffers' nets would change. It moved 47 buffers, and 85
nets lost their wires. The ECO's repairs, which timed those nets on global
routes, left setup at +2.5 ps and hold at +4.1 ps, as in r19. The detailed
router's two iterations took its count from 1,782 to 712 markers (761 in
r19). Sign-off of that database failed:

- hold at FF missed by 5.2 ps at ``u_gather.bcast_data[91]_reg`` (19
  endpoints, 35.7 ps in all), in func, mbist and shift;
- LVS found 4 shorts between rerouted clock nets and their neighbours
  (M2, M4 and M6), and the routing and DRC checks found cut spacing misses
  on V3 to V5 at rerouted clock nets.

Its IR figures are not comparable with r19's: the trial's folder held no
partition sign-off, so the top counted each partition at its Liberty power
(42.0 mW of macro power against 133.4 mW). The move was therefore taken to
the clock tree stage, where global route's hold repair and the full
detailed route follow it. A second trial (t2, r19's placed top with the new
clock tree stage, run to global route) gave the same clock tree database as
r21's, byte for byte, and at global route setup -3.5 ps against r19's
-0.8 ps, and the hold floor at 13.0 ps in func and mbist against 15.0 ps,
with no overflow.

Stage times
-----------

=====================  =============  =============
stage                  sce_partition  pekan_sce
=====================  =============  =============
synthesis              21             58
floorplan, scan, grid  5, 5, 0        6, 5, 2
global placement       26             131
scan stitching         5              4
detailed placement     15             37
clock tree             61             374
global route           60             614
detailed route         549            2819
ECO                    412            251
final, GDS, report     11, 6, 25      29, 18, 75
sign-off               512            1282
=====================  =============  =============

Times are wall seconds from each stage's log.

ECO
---

Detailed routing left setup at -13.9 ps in func and mbist (r19: -7.5 ps in
mbist). The top's ECO swapped 15 cells to a faster threshold and 2 skid
registers to a slower one, left no net without wires, and its detailed route
did not run:

.. code-block:: text

   eco after func: worst setup 1.6 ps, total negative 0.0 ps, worst hold 2.8 ps, total negative 0.0 ps
   eco: nets rerouted: 0 new, 0 changed, 50099 kept their wires

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sce_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pekan_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's lock check found no lock folder beside the clone when it
ran; the folder was then linked and the top's run and both ``--release``
runs compared the lock. ``signoff run --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS sce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pekan_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before and after
----------------

r19's figures are those of runs/r18_closing_run.rst (r19 repeated r18 to
the byte); r21's come from scripts/ir_summary.py and scripts/slack_compare.py
on r21's top sign-off folder (slack_compare.py was given r21's folder twice,
since r19's folder is not on this machine). The partition is unchanged.

=================================  ==================  ==================
top figure                         r19                 r21
=================================  ==================  ==================
worst VDD drop                     10.860 mV           10.860 mV
                                   ``u_partition2``    ``u_partition2``
worst VSS drop                     10.119 mV, clock    9.586 mV
                                   buffers at (110.9,  ``u_partition3``
                                   164.2) um
mean drop (VDD, VSS)               2.130, 2.129 mV     2.130, 2.129 mV
setup at SS (func, mbist)          +2.5 ps             +1.6 ps
setup at TT                        +101.4 ps           +100.2 ps
setup at FF                        +150.9 ps           +148.6 ps
hold at FF (every mode)            +4.1 ps             +2.8 ps
hold at SS, TT                     not recorded        +39.4, +21.0 ps
clock skew (all registers)         131.4 ps            127.1 ps
mean clock arrival at SS, FF       363.0, 243.1 ps     365.4, 244.7 ps
combined IR at 1.25 times          VDD 2.187%,         VDD 2.187%,
                                   VSS 1.947%          VSS 1.947%
=================================  ==================  ==================

.. image:: r21_top_ir.png

.. image:: r21_top_route.png

The map is drawn by ``make ir-maps`` on the scale of r18's (0 to 10.85 mV).
The hot spot is gone: the top's worst VSS drop now lies at the partitions'
M6 pins, as its worst VDD drop does. The combined check takes the drop at
those pins and reads the same figures. Setup fell by 0.9 ps at SS and hold
by 1.3 ps at FF, with both levels signed off. The hot-spot work was to leave
timing no worse, so the move is not set in the flow after this
run: flow/pekan_sce/backend.tcl no longer sets ``clock_rail_reach``, the
top's flow is that of release 1.0 again, and runs/signoff.csv keeps r19's
figures. No release 1.1 was tagged. ``make hold-moved`` reads the top's
worst register endpoint at -0.03 ps after detailed routing against a floor
of +13.0 ps at global route (13.0 ps lost, at
``u_ring.u_feature_bank0.u_macro/wd_in[95]``), which the ECO repaired.

Own checks
----------

All passed in the make and rejected their bad cases: flat timing (915 s),
behind (30 s), scan shift on every chain (597 s), memory BIST on the linked
final netlists, clean and with a fault in each SRAM type (227 s), reset,
floorplan and its cases, the GDS writer's cases, and the combined IR check.
``make handoff`` then wrote both levels' views.

Trial t3: higher ECO margins
----------------------------

A copy of r21's build ran the top's ECO again with ``eco_setup_margin`` 3 ps
and ``eco_hold_margin`` 5 ps, the before figures rounded up. The ECO's
estimate read setup +3.3 ps and hold +5.3 ps, but its detailed route stopped
on DRT-1231 at ``u_gather.u_repeater3.bcast_data[85]_reg/SE`` and the retry
ran for the first time (the net lost its wires and was routed again). Its
count ended at 1,505 markers. Sign-off failed on slack alone: setup -5.0 ps
at SS, hold +5.3 ps; routing, DRC, LVS and IR passed. The margins were not
taken.

Not run or open
---------------

- The clock-rail move costs timing in this form; no variant that keeps
  setup and hold at r19's figures was found in this run.
- The top's M7 and M8 change over the partitions' pins was not made (reason
  in runs/r17_closing_run.rst).
- No proof of the map generator rows' behind invariant.
