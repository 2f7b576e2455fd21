r17: the closing run
====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new clone of commit
6110120 with an empty build/ folder, RTL of c1095c0. It built both levels to
GDS, ran ``signoff`` on both and then the project's own checks. The run did not
go through in one piece, and each restart went on from the stage stamps:

1. 13:13, 6110120, 8 threads: both levels through the partition's sign-off
   and the top's global route. At 15:50 the top's detailed route (iteration
   2) was killed by the kernel for lack of memory: beside the route (20 GB),
   a study was routing the partition and two router checks had been started
   on partition databases. ``make`` went on to the own checks, whose first
   target started the route again, and the run was stopped.
2. The top's ECO settings were changed (8553afd, then c0deca1, below) and the
   clone brought to c0deca1. Two starts were stopped while the settings moved
   from flow/pekan_sce/backend.tcl to flow/pekan_sce/eco.tcl. The partition's
   ECO stage, whose script had changed, ran again and wrote the same database
   each time (same MD5), so nothing after it was built again. The top's clock
   tree ran again, since its stamp had been rewritten.
3. 16:05, c0deca1, ``THREADS=14 SIGNOFF_CORES=8``: the top's clock tree gave
   the same database as at 8 threads, so global route was not run again, and
   the top was routed at 14 threads (a second route at 8 would not have
   finished in the session). The ECO stopped on an error (below).
4. 17:42, 28eaab2 (ECO setup margin), the same settings: the top's ECO, final
   stage, GDS, report and views, the partition's sign-off again, the top's
   sign-off and the own checks, which ``make signoff`` now runs beside the
   top's sign-off. The top's sign-off failed on a stale pending row and was
   stopped with the make (below); it and the own checks after flat timing
   were then run by hand in the clone at 01fe919 and 6224b6c.

Every partition stage ran at 8 threads, and every top stage up to global
route.

Partition
---------

=========================  ===========================  =============
stage                      figure                       wall time (s)
=========================  ===========================  =============
synthesis                  20,210 cells                 39
floorplan, scan, grid                                   11, 9, 1
global placement                                        45
scan stitching                                          8
detailed placement         +87.6 ps (func), +59.4 ps    26
                           (mbist)
clock tree                 +16.6 ps, hold 15.0 ps in    108
                           every mode
global route               +17.3 ps, hold 15.1 ps       122
detailed route             0 violations                 1105
ECO                        +32.7 ps, hold +11.0 ps in   161 (its last
                           every mode; nothing to       run)
                           repair, 18,951 nets kept
                           their wires
final, GDS, report         +32.7 ps, hold +11.0 ps      24, 13, 64
views (SS, TT, FF)                                      26, 22, 20
sign-off                   SIGNOFF PASS, 28 checks      750
=========================  ===========================  =============

The partition's figures equal run r16's at every stage. Sign-off at its last
start compared the locked limits: SIGNOFF PASS with 28 checks passed, setup
+32.7 ps and hold +11.0 ps at FF (sign-off reads the flow's figures to
0.03 ps), 22.85 mW at TT on the power-virus run, static drop 0.332% on VDD and
0.335% on VSS, both at ``u_weight_store.u_bank1.u_macro``, mutants 30 of 30
and 18 of 20 in control (survivors 90 and 102, each with a written argument in
the bench), lines 100% and branches 98.6%. ``signoff run --release`` on the
same build passed all 29 checks, lock and record among them.

Top
---

.. image:: r17_top_route.png

=========================  ===========================  =============
stage                      figure                       wall time (s)
=========================  ===========================  =============
synthesis                  47,015 cells                 99
floorplan, scan, grid                                   13, 11, 3
global placement           -42.9 ps                     161
scan stitching                                          11
detailed placement         +2.9 ps (func), +0.7 ps      68
                           (mbist)
clock tree                 -0.1 ps; 98 hold buffers,    765 (8 threads),
                           hold 15.0 ps in every mode   796 (14)
global route               -4.9 ps (TNS -28.9 ps);      1297
                           156 hold buffers, 1 HB1;
                           hold 9.4 ps (func, mbist),
                           15.0 ps (shift)
detailed route (14         0 violations (17,243,        3918
threads)                   2,352, 1,561, 28, 2, 1, 1
                           and 0 by iteration),
                           534,597 um
ECO                        setup -9.1 to +1.2 ps, hold  508
                           +2.7 ps in every mode; 15
                           threshold swaps, no cell
                           added, 50,204 nets kept
                           their wires
final, GDS, report         setup +1.2 ps, hold +2.7 ps  47, 27, 148
                           in every mode
=========================  ===========================  =============

The hold repair before routing left the top with 9.4 ps at global route, and
routing took 6.7 ps of it, as run r16 predicted (up to 11.5 ps on the input
ports). Setup lost 4.2 ps to routing. The ECO's threshold swaps (11, 3 and 1
cells in three rounds under mbist) met setup. Its first run, with the 15 ps
setup margin of the stages before, took 55 endpoints under that margin into
the resizer under incremental global routing and stopped there:

.. code-block:: text

   [INFO RSZ-0094] Found 55 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_54026_/Y'
   and net '_18028_' at grid (66405, 181545): found route to 1 pins, expected 2

The ECO now repairs to 0 ps of setup and 2 ps of hold at the top
(flow/pekan_sce/eco.tcl), since the flow's slack on the extracted wires is
sign-off's. Its detailed route stops after four iterations, since on a
database read back the router's own check finds 263 markers on r17's
partition that sign-off's routing check does not (``drt::check_drc`` on
10_routed.odb: 171 end-of-line keep-out, 47 metal spacing, 19 corner spacing,
18 end-of-line spacing and 8 minimum width, on M2 to M5). That cap was not
exercised, since nothing was rerouted.

Sign-off of the top
-------------------

The first sign-off run of the top, started by ``make signoff``, found every
slack item passing and failed ``slack`` only because signoff/pending still
held the top's slack row of r15 ("nothing fails under the pending row
pekan_sce:slack: remove the row"). The row was removed (01fe919), the run
stopped, and ``signoff run signoff/pekan_sce.toml -j 8 --record`` was started
by hand on the same build with the bench of 6224b6c (a fault in every SRAM
type). It took 1709 s:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 515 s
   PASS  routing      6 of 6 items passed, 879 s
   PASS  ir           2 of 2 items passed, 1278 s
   SIGNOFF PASS pekan_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============================================
figure                      pekan_sce, sign-off of r17
==========================  ===============================================
setup                       +1.2 ps at SS (func and mbist),
                            ``u_ingress.seq_written[2]_reg/QN`` to
                            ``u_mapgen.request_line[5]_reg/D``; +99.7 ps at
                            TT, +141.6 ps at FF
hold                        +1.2 ps at FF, ``vox_in_data[44]`` to
                            ``u_ingress.u_skid.entry0[44]_reg/D``; the flow
                            reads +2.7 ps there
clock                       mean arrival 370.2 ps at SS; port skew 25.3 ps
                            against 47.05 ps; clock slew 49.2 ps at TT
                            against 60 ps
power (TT, power virus)     141.5 mW, each partition counted at 22.85 mW
static IR drop              1.55% (10.85 mV) VDD at ``u_partition2``,
                            1.37% (9.58 mV) VSS at ``u_partition3``
mutants                     28 of 30, 17 of 20 in control (survivors 17,
                            29, 98, 99 and 102, as in r15)
coverage                    lines 100%, branches 99.7%
size                        41,324 logic cells (ceiling 48,000); 108,588
                            cells over both levels
routing, drc, lvs           0 violations; the deck ran 258 rules on 168 of
                            837 windows
==========================  ===============================================

The flow's report and sign-off agree on setup, while sign-off reads the
worst hold 1.5 ps below the flow (+1.2 against +2.7 ps), which the ECO's 2 ps
margin covered. ``signoff run --release`` passed on the partition (29
checks, lock and record compared); on the top it passed all 30
checks in 1382 s, record among them (the figures of the run above).

Own checks
----------

``make signoff`` ran the flat timing check, and the others were run by hand
beside the top's sign-off (``make check-...``), because the loop of the make
had been stopped with the top's first sign-off run:

- Flat timing (``make check-flat-timing``, 1676 s): PASS. Setup +1.2 ps at SS
  and hold +1.2 ps at FF in func and mbist, the sign-off reference edges
  (370.2 ps at SS and 249.1 ps at FF over the top's 8,556 registers). The bad
  cases (600 ps more uncertainty, and constraints read before the tree) were
  rejected. The boundary report gives every crossing path a positive flat
  slack, but the top's side of two groups uses more than the partition's
  budget at SS: the results outputs by 41.5 ps (flat slack +162.3 ps) and the
  scan inputs by 202.2 ps (+73.9 ps).

  .. code-block:: text

     mode   corner  check  group      direction  endpoints  budget  top_side  top_margin  flat_slack
     func   SS      setup  broadcast  input      588        376.0   268.2     107.8       156.3
     func   SS      setup  results    output     2075       565.0   606.5     -41.5       162.3
     func   SS      setup  scan       input      8          376.4   578.6     -202.2      73.9
     func   FF      hold   broadcast  input      588        0.0     -20.2     -20.2       10.8

- Memory BIST through the test port on the linked final netlists
  (``make check-bist``, 417 s, with the script of 6224b6c): PASS. Clean SRAMs
  read ``0000``, and faults in the weight, key and feature SRAMs read
  ``ff00 0000 0400 ff00 000f 0000 0002 000f 00f0 0000 0040 00f0`` over the
  case's twelve runs. The six bad cases (each type's fault turned on in the
  clean case, or left out of the fault case) were rejected. The script of
  c0deca1 expected three reads where the case had made four since the
  stuck-at-0 run was added, and would have failed.
- Scan shift through every chain of the final netlists (``make check-scan``):
  PASS, 1492 s, run alone after a first attempt had overlapped with the
  make's own copy in the same folders. Both partition chains (881 flops) and
  all 12 chains of the top with its partitions linked in (eight of 881
  through the partitions, three of 2,852, one of 78 on ``tap_tck``) flushed,
  and copies with chains 1 (partition) and 1, 3, 5, 7 and 9 (top) broken were
  rejected.
- Reset (four-state simulation and its bad case), behind (12 bench runs and
  its bad case), floorplan (outlines, utilization 0.526 and 0.438, SLVT 9.9%
  and 9.1%, channels of 10.788 um, chains 0 and 1 of 881 flops, 8 to 10 of
  2,852 and 11 of 78), and the bad cases of the floorplan and GDS checks:
  all pass.
- ``make handoff`` (THREADS=4, by hand beside the sign-off) wrote both levels'
  views into build/handoff/, the top's three timing views and abstract among
  them, and ended without error.
- Combined IR drop (``make check-ir-combined``, run by hand after the top's
  sign-off): PASS, and each of its ten cases gave its expected line.

  .. code-block:: text

     rail  top at partition  instance      partition      sum    x1.25    share  verdict
     VDD             10.853  u_partition2      2.323   13.176   16.470   2.353%  PASS
     VSS              9.579  u_partition3      2.343   11.922   14.903   2.129%  PASS

Power-virus IR and its hot spots
--------------------------------

These are the "before" maps: the grid as it stands, under the power virus
(specification, Power grid), from the sign-off runs of r17.

.. image:: r17_partition_ir.png

The partition's map (VDD left, VSS right, 0 to 2.35 mV, fillers and taps
included) shows three kinds of spot:

- The east weight SRAM, ``u_weight_store.u_bank1.u_macro``, is worst on both
  rails (2.32 mV VDD, 2.34 mV VSS). The solver draws a macro's current at the
  middle of each of its M4 rails. Bank 1's middle lies 1.8 um (VDD) and 2.0 um
  (VSS) from the nearest M5 strap, bank 0's within 0.13 um, so bank 1's
  current runs 2 um along the 0.096 um M4 rails. Bank 0 reads 1.64 mV.
- Between the SRAMs above the multipliers, ``u_weight_store.weight_valid_reg``
  and a BUFx12 clock delay buffer read 2.06 mV on VDD.
- West of bank 1, a BUFx12 of the clock tree (``clkbuf_3_6_0_data_clk``)
  reads 1.96 mV on VSS. The rows end at the SRAM's 2.16 um halo while the
  nearest M5 strap lies over the halo, so the last 4.7 to 4.9 um of each rail
  is fed from one end. Its own power is 2.2 uW.

The multipliers are warm (1.2 to 1.6 mV) but nowhere the worst. Splitting
the drop by layer (each made ideal in turn, same database and load) puts most
of the logic's drop in the M1 and M2 rails between M5 straps (2.06 to
0.61 mV), and all of the SRAM's in M4 and V4 (2.32 to 0.16 mV).

A grid change was measured on r17's routed partition with sign-off's load and
resistances, by rebuilding the grid in a copy of the database. The script
reproduced sign-off's figures on the grid as built (2.323 and 2.343 mV at the
same instance):

================================================  =========  =========
grid                                              VDD (mV)   VSS (mV)
================================================  =========  =========
as built (M5 at 5.4 um, SRAM grid with a halo)    2.323      2.343
M5 0.216 um wide at 5.4 um                        1.747      1.731
M5 at 2.7 um                                      1.536      1.501
M5 at 2.7 um, the SRAMs with M5 straps of their   1.387      1.319
own (a pair on each macro's middle, no halo)
================================================  =========  =========

The last costs 7.2% of the partition's M5 routing resource, 4.6% of M3 and
2.5% of M4 (the added via stacks land on both), and leaves M6, the supply
pins and the partition's LEF as they are. It has not been routed to GDS or
signed off, so it is not in the flow yet: a trial build with it routed with
0 violations (+34.2 ps, hold +13.4 ps), and its ECO then sent one new cell to
the detailed router, which was stopped in its fourth iteration with 122 to 163 markers
(the router issue named under the top's ECO). Moving clock buffers out of the
hot windows would not change the worst figure, since after the grid change
the hottest logic cells (clock leaf buffers in the multipliers, 1.21 mV) lie
below the SRAM's 1.33 mV.

.. image:: r17_top_ir.png

The top's map (VDD left, VSS right, 0 to 10.85 mV, partitions and SRAMs
filled with their drop) is worst at the partitions: 10.85 mV (1.55%) on VDD
at ``u_partition2`` and 9.58 mV (1.37%) on VSS at ``u_partition3``, against
2.0%. Across the four copies VDD reads 9.83 to 10.85 mV and VSS 8.07 to
9.58 mV. The mean over all instances is 2.13 mV on each rail. In the band the
worst cells are the clock tree's BUFx24 at the root of the register tree,
``clkbuf_2_0_0_clk`` and ``delaybuf_42_clk`` at (79.3, 141.0), which read
9.33 mV on VDD, and on VSS a BUFx16f leaf (``clkbuf_leaf_6_clk_regs``,
7.82 mV) and a map generator clock gate (7.80 mV).

The partitions are worst because the solver draws each partition's whole
current (32.6 mA) at the middle of each of its 17 M6 pins per net, about
1.9 mA a pin, which then runs along the 0.288 um pin to the nearest M7 strap.
A study on r17's placed top, with an estimated load that reproduced r15's
sign-off figures within 0.15 mV, read the partitions at 1.45 mV with M6 made
ideal, and took the worst partition from 10.75 to 7.58 mV with a pair of M7
straps over each partition column's middle (the regular M7 straps moved to
keep clear of them) and M8 at 5.6 um instead of 6.4 um. That change suits
where the solver puts the current more than it mends a weak layer, it ties
the M7 offset to the partitions' positions, and the combined drop passes
without it, so it was not taken. The clock root buffers were not moved: at
9.33 mV they lie below the partitions' figure, which sets the worst drop.
