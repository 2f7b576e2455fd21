r18: the closing run with the partition grid change
===================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a new clone with an
empty build/ folder. Every tool ran at 12 threads, and each level's sign-off
at 6 cores. The run did not reach its end in one piece:

1. 19:26, commit 18e6f09 (the flow of this run, the bench of r17), with
   ``SIGNOFF_FLAGS="--release --record"``. Both sign-off runs stopped at
   once ("CI and releases compare figures with the record; write it in a
   run of your own"), and the make was stopped during the top's global
   route. Its partition gave the same bytes as the second start's
   (final.odb, final.gds, final.spef, final.v, final.def, the LEF and the
   views have equal MD5 sums), and a sign-off of it, run beside the second
   start, passed.
2. 20:15, commit 692c428, from a new clone with an empty build/ folder.
   The partition was built and signed off, and the top was routed. The top's
   ECO stage stopped in the third iteration of its detailed route on
   DRT-1231 (below), so the make ended with the top's sign-off, the own
   checks and the combined IR check failed for want of the top.
3. 22:55, commit 34bb8fc (the ECO fix below), the same clone and command,
   from the stage stamps. The ECO stage of both levels ran again, since its
   script had changed. The partition's gave the same database as before
   (same MD5), so nothing after it was built again.

What changed since r17
----------------------

- The partition's grid has M5 straps at 2.7 um instead of 5.4 um, and the
  weight SRAMs have M5 straps of their own with a pair over each macro's
  middle and no halo (flow/sce_partition/pdn.tcl). In r17 the east SRAM's
  current ran 2 um along its M4 rails to the nearest strap, and the rails
  between straps made most of the logic's drop. The vias from these straps
  to M6 are left out where a strap ends part way across an M6 strap at the
  macro's top edge, since their small cuts break the kit's V5.M6.AUX.2 rule
  (pdngen warns PDN-0110 26 times).
- The ECO settings of both levels are in their backend.tcl. The top keeps
  2 ps of hold margin and 0 ps of setup margin after routing, and both
  levels pass ``-droute_end_iter 4`` to the ECO's detailed route. Before the
  third start, the top's was set to 1 in flow/pekan_sce/eco.tcl, which only
  the ECO stage reads, and the ECO stage was given a retry on DRT-1231
  (below).
- The bench's ``core_reset`` run compares packet and result cycles with a
  cycle model (the top's mutant 102).

Hold margin
-----------

The hold margin of 15 ps before routing was checked against what routing took
from hold in runs r13 to r15, read from their records:

======  ===================  ===================  ========
run     before routing       after routing        moved
======  ===================  ===================  ========
r13     +12.2 ps             +5.9 ps              -6.3 ps
r14     +12.2 ps             +5.3 ps              -6.9 ps
r15     +8.6 ps              +5.8 ps              -2.8 ps
======  ===================  ===================  ========

These are the worst register endpoints at FF. Routing took at most 6.9 ps,
so 15 ps leaves at least 8 ps. The input port ``vox_in_data[44]`` lost
15.9 ps in r15 (from +15.0 to -0.9 ps), which the ECO stage repairs after
routing. In this run routing took at least 13.4 ps
from the top's worst endpoint (+15.0 to +1.6 ps), a register path from the
voxel input's skid register ``u_ingress.u_skid.entry1[88]_reg`` into feature
bank 0's ``wd_in[88]``. The ECO swapped that register to a slower threshold.
(This record first named it an input port's path; run r19's record gives
the register-to-register figures.) The partition lost 1.7 ps (+15.0 to
+13.3 ps). Misses of this size are left to the ECO stage, which met them in
r17 and in this run.

Partition
---------

=========================  ===========================  =============
stage                      figure                       wall time (s)
=========================  ===========================  =============
synthesis                  20,210 cells                 32
floorplan, scan, grid                                   9, 7, 2
global placement                                        109
scan stitching                                          7
detailed placement         +87.6 ps (func), +59.4 ps    25
                           (mbist)
clock tree                 +16.6 ps, hold 15.0 ps       103
global route               +19.2 ps, hold 15.0 ps       99
detailed route             0 violations                 928
ECO                        mbist +5.2 to +15.3 ps with  539, and 460 in
                           one buffer; hold +13.4 ps    the third
final, GDS, report         +34.3 ps (func), +15.8 ps    15, 7, 32
                           (mbist), hold +13.3 ps
views (SS, TT, FF)                                      13, 11, 12
sign-off                   SIGNOFF PASS, 28 checks      564, and 617 in
                           (second and third start)     the third
=========================  ===========================  =============

Global placement ran beside the top's synthesis and a sign-off run of the
first start, and took 109 s against that start's 54 s. The grid change cost
setup in mbist, where the BIST's ``running`` flag drives the SRAM data pins:
routing left +5.2 ps, under the 15 ps setup margin, and the ECO put one
buffer on that net. That was the
first real change that the ECO's detailed route had to make. One new net and
88 changed nets were rerouted and 18,859 kept their wires. The router's own
check found 163, 158 and 158 markers in its first three iterations (those it
finds on any routed database read back) and none in the fourth, in 8 min 2 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 158.
   [INFO DRT-0199]   Number of violations = 158.
   [INFO DRT-0199]   Number of violations = 0.
   eco: nets rerouted: 1 new, 88 changed, 18859 kept their wires

Sign-off passed 28 checks with the locked limits compared: setup +15.8 ps
at SS in mbist (``u_bist.running_reg/QN`` to
``u_weight_store.u_bank0.u_macro/wd_in[139]``) and +34.3 ps in func, hold
+13.3 ps at FF, 22.87 mW at TT on the power-virus run, mutants 30 of 30 and
18 of 20 in control (survivors 90 and 102, as in r17), lines 100% and
branches 98.6%, routing and DRC clean. ``signoff run --release`` on the same
build passed all 29 checks.

Top
---

=========================  ===========================  =============
stage                      figure                       wall time (s)
=========================  ===========================  =============
synthesis                  47,027 cells                 121
floorplan, scan, grid                                   8, 7, 2
global placement           -36.0 ps (TNS -1,909.3 ps)   174
scan stitching                                          6
detailed placement         +1.7 ps (func), +0.6 ps      43
                           (mbist)
clock tree                 +0.7 ps, hold 15.0 ps        495
global route               -0.8 ps (TNS -1.7 ps), hold  717
                           15.0 ps, overflow 0,
                           640,926 um
detailed route             0 violations (16,900,        3011
                           2,433, 1,712, 36, 3, 2, 2
                           and 0 by iteration)
ECO, second start          stopped on DRT-1231 in       about 2,100
                           iteration 2
ECO, third start           -7.5 ps to +2.5 ps, hold     1857
                           +1.6 to +4.1 ps
final, GDS, report         +2.5 ps, hold +4.1 ps        36, 21, 106
sign-off                   SIGNOFF PASS, 29 checks      1519
=========================  ===========================  =============

.. image:: r18_top_route.png

Routing took 6.7 ps of setup (from -0.8 ps at global route to -7.5 ps), and
the ECO met it. Threshold swaps (2 and 3 cells in two rounds under mbist)
took it to -3.6 ps, and the resizer's repair under incremental global routing swapped the pins of two
cells (RSZ-0043), which took it to +2.5 ps and left four nets without wires.
That was the first time the ECO's detailed route had a change of the top to
route. In the second start the router's own check gave 761 markers (251
metal spacing on M1, 509 on M2 and 1 on M3) in iterations 0 and 1, 12 min
each, and iteration 2 stopped on a pin of a net that the ECO had not
touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 761.
   [INFO DRT-0199]   Number of violations = 761.
   [ERROR DRT-1231] Pin u_mapgen.u_planes.g_entry\[1\].previous_q\[6\]_reg/D does not have access point
   Error: route_eco.tcl, 282 DRT-1231

The markers are of the kind that the router finds on a routed database read
back (263 on r17's partition, which sign-off found clean), and its
iterations did not lower them. The top's ECO now passes
``-droute_end_iter 1``, which ran iterations 0 and 1, and the four nets are
routed in iteration 0. On DRT-1231 the stage takes the wires off the named
pin's net and routes again, up to three attempts. That path has not run,
since the third start routed without the error:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 761.
   eco time detailed_route: 1514.7 s
   eco: 761 routing violations
   eco: nets rerouted: 0 new, 295 changed, 49877 kept their wires

The router changed the wires of 295 nets, four of them the nets that had
lost theirs, and left its own count at 761. Sign-off's routing and DRC
checks judged the result (below).

Sign-off of the top
-------------------

The top's sign-off in the third start passed 29 checks with the locked
limits compared. Routing, DRC (258 rules) and LVS passed on the ECO's wires,
so the 761 markers of the router's own check are not violations that
sign-off finds.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 803 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 1512 s
   SIGNOFF PASS pekan_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============================================
figure                      pekan_sce, sign-off of r18
==========================  ===============================================
setup                       +2.5 ps at SS (func and mbist),
                            ``u_mapgen.g_row[1].u_row.prefix[14]_reg/QN``
                            to ``u_mapgen.g_row[1].u_row.pointer[6]_reg/D``;
                            +101.4 ps at TT, +150.9 ps at FF
hold                        +4.1 ps at FF in every mode,
                            ``u_ingress.u_skid.entry1[119]_reg/QN`` to
                            ``u_ring.u_feature_bank0.u_macro/wd_in[119]``
clock                       mean arrival 363.0 ps at SS; port skew 24.2 ps
                            against 47.05 ps; clock slew 43.9 ps at TT
                            against 60 ps
power (TT, power virus)     141.4 mW, each partition counted at 22.87 mW
static IR drop              1.55% (10.86 mV) VDD at ``u_partition2``,
                            1.45% (10.12 mV) VSS at the clock buffers
                            ``delaybuf_27_clk`` and ``clkbuf_leaf_6_clk_regs``
                            near (110.9, 164.2) um
mutants                     28 of 30, 18 of 20 in control (survivors 17,
                            29, 98 and 99; 102 is caught by ``core_reset``)
coverage                    lines 100%, branches 99.7%
size                        41,324 logic cells (ceiling 48,000); 108,588
                            cells over both levels
==========================  ===============================================

``signoff run --release`` on the partition's build passed 29 checks. On the
top it was started after the recording run, since a release run compares
its figures with runs/signoff.csv. It passed all 30 checks, record among
them, beside the scan check and the hand-off.

Own checks
----------

``make signoff`` ran the own checks beside the top's sign-off in the third
start:

- Flat timing (1,152 s): PASS, both bad cases rejected. Flat setup +2.5 ps at
  SS and hold +4.1 ps at FF in func and mbist, with the port budgets counted
  from the mean arrival over the top's 8,556 registers (363.0 ps at SS,
  243.1 ps at FF).
- Behind (39 s), memory BIST on the linked final netlists (250 s, clean
  and a fault in each SRAM type, six bad cases rejected), reset, floorplan
  (outlines, utilization 0.526 and 0.438, SLVT 9.9% and 9.0%, chains of 881,
  2,852 and 78 flops), and the bad cases of the floorplan and GDS checks:
  PASS.
- Combined IR at 1.25 times the load: PASS, VDD 2.187% and VSS 1.947%
  against 3% (r17: 2.353% and 2.129%).
- Scan shift: the partition's chains flushed and its bad case was rejected,
  but the top's chain trace stopped at chain 8:

  .. code-block:: text

     error: chain 8 ends at net _00820_ after 2065 flops
     SCAN SHIFT FAIL: pekan_sce, final netlist, clean: the chain trace failed

  The link from ``u_ingress.seq_written[0]_reg`` to the next flop's scan
  input runs through 30 buffers in series (``rebuffer10062`` to
  ``rebuffer10146``), which setup repair strung on the register's heavily
  loaded output, and the tracer followed at most 8 repeaters. It now follows
  up to 64 (68ebd08) and traces all 12 chains of this netlist. Run again
  after the make with the fixed tracer (985 s), the scan check passed: both
  partition chains and all 12 chains of the top with its partitions linked
  in flushed, and copies with chains 1 (partition) and 1, 3, 5, 7 and 9
  (top) broken were rejected.

The make therefore ended with an error, from check-scan alone.

After the make, the tracer fix was pulled into the clone. That also brought
the corrected comment of flow/pekan_sce/eco.tcl (4c48603), so ``make`` began
the top's ECO stage again for ``make handoff`` and ``make check-scan``. Both
were stopped within seconds, before the stage wrote its database, but the
third start's ECO log was overwritten and the stage stamp now carries the
new comment. The ECO figures above were read from that log before. The
scan check and the hand-off were then run by the same commands without make
(the four ``scripts/scan_shift.sh`` calls, flow/abstract.tcl at each corner
and ``scripts/handoff.sh``).

Power-virus IR, before and after
--------------------------------

Both runs' maps are drawn by scripts/ir_picture.py (``make ir-maps``) from
the sign-off folders on one scale per level, VDD left and VSS right: 0 to
2.35 mV for the partition and 0 to 10.85 mV for the top. The r17 maps in
runs/ were drawn again this way. The figures come from scripts/ir_summary.py;
the mean is over every row of the solver's voltage file, fillers and taps
included.

.. image:: r17_partition_ir.png

.. image:: r18_partition_ir.png

.. image:: r17_top_ir.png

.. image:: r18_top_ir.png

=============  ====  ============================  =========  =========  =========  =========  =========
level          rail  worst                         r17 (mV)   r18 (mV)   mean       setup      hold
                                                                         (mV)       (ps)       (ps)
=============  ====  ============================  =========  =========  =========  =========  =========
partition      VDD   east weight SRAM (both runs)  2.323      1.387      0.232 to   +32.7 to   +11.0 to
                                                                         0.103      +15.8      +13.3
partition      VSS   east weight SRAM (both runs)  2.343      1.319      0.231 to
                                                                         0.103
top            VDD   ``u_partition2`` (both runs)  10.853     10.860     2.130 to   +1.2 to    +1.2 to
                                                                         2.131      +2.5       +4.1
top            VSS   r17 ``u_partition3``, r18     9.579      10.119     2.131 to
                     clock buffers at (110.9,                            2.129
                     164.2) um
=============  ====  ============================  =========  =========  =========  =========  =========

Clock skew (sign-off's figure over all registers) went from 48.4 to 50.0 ps
in the partition and from 165.6 to 131.4 ps at the top. The partition's
worst drop fell by 40% and its mean by more than half, while its mbist setup
fell from +32.7 to +15.8 ps. The top's own grid is unchanged, and its worst
VDD drop still lies at the partitions' M6 pins. Its worst VSS drop moved to a
group of clock buffers that the tree placed near (110.9, 164.2) um in this
run (in r17 ``delaybuf_27_clk`` stood at (113.3, 120.4) um at 6.31 mV), and
rose by 0.54 mV. The partitions' own VSS drop at the top is 9.59 mV
(``u_partition3``), as in r17. Moving those buffers was not tried.

Not run or open
---------------

- The closing run is not one uninterrupted ``make signoff`` from an empty
  build/ folder, for the reasons above, so release 1.0 was not tagged.
- The ECO stage's retry after DRT-1231 has not run.
- How far routing moved the top's register-to-register hold was not read
  in this run (run r19's record reads it).
- The clock buffers at the top's worst VSS point were not moved.
- ``make check-behind-proof`` was not part of the run. It fails, since no
  proof of the ``behind`` invariant closes (README, Known weaknesses).
