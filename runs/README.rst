Runs
====

One row for each run that decided something. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C) with 28 ps uncertainty and 5% derates, from the
flow's own report after the stage named (ideal clocks before the clock tree),
or from ``signoff`` where the row says so. Hold is the worst hold slack at the
fast corner (FF).
Area is the placed standard-cell and macro area. The commit is the one whose
RTL and scripts made the run; a run made on files not yet committed names the
commit that first held them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - sce_partition, C = 8
     - 2d41017
     - detailed placement
     - +73.6 (func), +18.8 (mbist)
     - 0
     - not run
     - not run
     - not run
     - 6,788 (51%)
     - first synthesis and placement at C = 8
   * - r02
     - pekan_sce, C = 8
     - 7b26eff
     - detailed placement
     - -340.2 (func), -796.0 (mbist)
     - -517,337
     - not run
     - not run
     - not run
     - 70,961 (82%)
     - first synthesis and placement at C = 8
   * - r03
     - sce_partition, C = 4
     - 4f96b61
     - detailed placement
     - +87.6 (func)
     - 0
     - not run
     - not run
     - not run
     - 5,507 (52%)
     - partition at C = 4
   * - r04
     - pekan_sce, C = 4
     - 182d46a
     - detailed placement
     - -295.1 (func), -285.1 (mbist); -473.8 after global placement
     - -97,512
     - not run
     - not run
     - not run
     - 59,150 (81%)
     - top at C = 4
   * - r05
     - pekan_sce, early IR
     - 182d46a, script in 0bd8dc2
     - static IR on detailed placement
     - VDD 54.0%, VSS 61.8% at 1.25 times the estimated power virus
     - 
     - not run
     - not run
     - not run
     - 
     - early IR on the top floorplan
   * - r06
     - pekan_sce, early IR
     - r04's RTL; grid and SRAM row of this commit
     - static IR on detailed placement
     - VDD 1.28%, VSS 1.09% at 1.25 times the estimated power virus; func -275.2 after detailed placement
     - -98,040
     - not run
     - not run
     - not run
     -
     - top power grid and SRAM row
   * - r07
     - sce_partition, C = 4
     - 55e647d
     - GDS, whole sign-off run
     - +13.2 (func), +0.3 (mbist), sign-off
     - 0
     - +7.0 ps
     - 0
     - 0 judged
     - 5,585 (52.8%)
     - partition routed to GDS
   * - r08
     - pekan_sce, clock tree
     - r04's RTL; c20a257
     - clock tree synthesis, trial hold repair
     - -539.0 (func, after the tree)
     - -202,512
     - -99.1 ps before repair; repair stops at the buffer limit
     - not run
     - not run
     -
     - top clock tree experiments
   * - r09
     - pekan_sce, C = 4
     - c1095c0 RTL, c20a257 flow
     - detailed placement
     - -6.7 (func), 0.0 (mbist)
     - -15.7
     - not run
     - not run
     - not run
     - 58,545 (81%)
     - top with the pipelined map generator

   * - r10
     - pekan_sce, clock tree
     - r09's placement; 94087a8
     - clock tree stage with repair, scratch folders
     - -10.7 (func, after the tree, LVT clock gates); -27.0 with RVT gates
     - -147.7
     - +4.9 ps after 11 hold buffers; 3,572 misses before repair with placement-order chains
     - not run
     - not run
     -
     - chains cut in tree order, delay cells for hold, LVT clock gates
   * - r11
     - pekan_sce, C = 4
     - c1095c0 RTL, 94087a8 flow
     - global route, stopped
     - -33.3 (func, after the tree)
     - -1,089.4
     - 18 hold buffers
     - overflow left after the first routing; 26 of 100 extra iterations in 30 minutes, then stopped
     - not run
     -
     - band at 53% does not route
   * - r12
     - sce_partition, C = 4
     - 29d450b
     - GDS, whole sign-off run
     - +15.0 (func), sign-off
     - 0
     - +1.6 ps
     - 0
     - 0 judged
     - 5,594 (53%)
     - partition with chains in tree order; SIGNOFF PASS
   * - r12
     - pekan_sce, C = 4
     - c1095c0 RTL, f87ddfb flow
     - GDS, whole sign-off run (SIGNOFF FAIL, recorded)
     - -45.8 (func), -97.6 (mbist), sign-off; -139.6 flat (func, SS)
     - -298.6 (func, flow report)
     - +5.2 ps (sign-off)
     - 0 after extra iterations
     - 0 (detailed route); deck passed
     - 7,771.5 of cells (sign-off), die 79,726
     - first top pass on the 43% band, routed to GDS
   * - r13
     - pekan_sce, C = 4
     - c1095c0 RTL, 1b058f7 flow
     - detailed route (0 violations), then lost at the repair after routing
     - -15.0 (func), -22.6 (mbist), extracted; -0.6 (func) after the tree
     - -25.8 (func), -48.4 (mbist)
     - +5.9 ps (func), -46.1 ps (mbist)
     - 0 after extra iterations
     - 0 (detailed route)
     - 59,337 with macros (75%) after the tree
     - true partition views, word-wise arrays, far-register clock buffers; repair after routing limited to threshold swaps
   * - r14
     - pekan_sce, C = 4
     - c1095c0 RTL, 9d0327c flow (70e6e7d for its last stages)
     - GDS, whole sign-off run (SIGNOFF OPEN)
     - -3.0 (func and mbist, sign-off)
     - -3.0
     - -21.0 ps (shift, FF)
     - 0 after extra iterations
     - 0 (detailed route); routing and lvs pass
     - 59,414 with macros (76%)
     - r13's placement and tree; found the patches dropped by extraction and the GDS stubs; r14_r15_top_to_gds.rst
   * - r15
     - pekan_sce, C = 4
     - c1095c0 RTL, 4066f23 flow
     - GDS, whole sign-off run (recorded)
     - setup met (sign-off)
     - 0
     - -23.4 ps (shift, FF), -0.9 ps (func and mbist, FF)
     - 0 after extra iterations
     - 0 (detailed route); routing and lvs pass
     - 59,382 with macros (76%)
     - SRAM clock pins on buffers of their own, 25% slew margin at global route; r14_r15_top_to_gds.rst
   * - r16
     - both levels, C = 4
     - c1095c0 RTL, ef11c37 flow
     - GDS; development run with restarts, logs lost
     - +0.5 (top, func and mbist, final report); partition +32.7
     - 0
     - -10.5 ps (top, every mode, FF); partition +11.0 ps
     - 0
     - 0 (detailed route)
     -
     - SPEF read before the constraints, shift hold kept to scan pins, HB1 for leftover hold; r16_closure_trials.rst
   * - r17
     - both levels, C = 4
     - c1095c0 RTL; 6110120 to 6224b6c (runs/r17_closing_run.rst)
     - GDS, ``make signoff`` from an empty build/, whole sign-off runs (recorded)
     - partition +32.7, top +1.2 (sign-off, every mode)
     - 0
     - partition +11.0 ps, top +1.2 ps (sign-off, FF)
     - 0
     - 0 (detailed route and sign-off)
     - 7,775 of cells at the top, 2,452 in the partition (sign-off)
     - SIGNOFF PASS at both levels, own checks pass; the closing run
   * - r18
     - both levels, C = 4
     - c1095c0 RTL; 18e6f09, 692c428, 34bb8fc (runs/r18_closing_run.rst)
     - GDS, ``make signoff`` from an empty build/ with the partition grid change, restarted once from the stamps after an ECO fix; whole sign-off runs (recorded)
     - partition +15.8, top +2.5 (sign-off, every mode)
     - 0
     - partition +13.3 ps, top +4.1 ps (sign-off, FF)
     - 0
     - 0 (detailed route and sign-off); the top's ECO route left 761 markers of the router's own check, which sign-off does not find
     - 7,775 of cells at the top, 2,452 in the partition (sign-off)
     - SIGNOFF PASS at both levels; partition drop 2.34 to 1.39 mV
   * - r19
     - both levels, C = 4
     - c1095c0 RTL; 9569c98, release 1.0 (runs/r19_closing_run.rst)
     - GDS, one uninterrupted ``make signoff`` from an empty build/, whole sign-off runs (recorded), then ``--release`` at both levels
     - partition +15.8, top +2.5 (sign-off, every mode)
     - 0
     - partition +13.3 ps, top +4.1 ps (sign-off, FF)
     - 0
     - 0 (detailed route and sign-off); 761 markers of the router's own check after the top's ECO route, as in r18
     - 7,775 of cells at the top, 2,452 in the partition (sign-off)
     - SIGNOFF PASS at both levels and with ``--release``, own checks pass; same bytes as r18
   * - r21
     - both levels, C = 4
     - c1095c0 RTL; a9f5010 (runs/r21_closing_run.rst)
     - GDS, one uninterrupted ``make signoff`` from an empty build/ with clock buffers moved off the rail stubs, whole sign-off runs (recorded), then ``--release`` at both levels
     - partition +15.8, top +1.6 (sign-off, func and mbist at SS)
     - 0
     - partition +13.3 ps, top +2.8 ps (sign-off, FF)
     - 0
     - 0 (detailed route and sign-off)
     - 7,773 of cells at the top, 2,452 in the partition (sign-off)
     - SIGNOFF PASS at both levels and with ``--release``, own checks pass; top's worst VSS drop 10.12 to 9.59 mV, timing worse than r19, not taken
   * - r22
     - both levels, C = 4
     - c1095c0 RTL; e708cab (runs/r22_closing_run.rst)
     - GDS, one uninterrupted ``make signoff`` from an empty build/ with clock buffers moved off the rail stubs and the top ECO's threshold swaps to 4 ps of setup and 6 ps of hold, whole sign-off runs (recorded), then ``--release`` at both levels
     - partition +15.8, top +4.5 (sign-off, func and mbist at SS)
     - 0
     - partition +13.3 ps, top +6.1 ps (sign-off, FF)
     - 0
     - 0 (detailed route and sign-off); the top's ECO changed no wire
     - 7,773 of cells at the top, 2,452 in the partition (sign-off)
     - SIGNOFF PASS at both levels and with ``--release``, own checks pass; top's worst VSS drop 10.12 to 9.59 mV, setup at TT and FF 1.2 and 2.3 ps below r19's; release 1.1
   * - r23
     - both levels, C = 4
     - c1095c0 RTL; 78ab33b (runs/r23_closing_run.rst)
     - GDS, one uninterrupted ``make signoff`` from an empty build/ with r22's flow and the top ECO's swap of 1,206 delay cells of the hold repair to LVT, whole sign-off runs (recorded), then ``--release`` at both levels
     - partition +15.8, top +4.5 (sign-off, func and mbist at SS)
     - 0
     - partition +13.3 ps, top +6.1 ps (sign-off, FF)
     - 0
     - 0 (detailed route and sign-off); the top's ECO changed no wire
     - 7,773 of cells at the top, 2,452 in the partition (sign-off)
     - SIGNOFF PASS at both levels and with ``--release``, own checks pass; top setup at TT +100.2 to +109.6 ps and at FF +148.6 to +154.0 ps, above release 1.0's; release 1.2
   * - r24
     - both levels, C = 4
     - c1095c0 RTL; e46b85a (runs/r24_closing_run.rst)
     - partition: GDS and sign-off; top: detailed route, stopped at its 18th iteration with 15 markers, in ``make signoff`` from an empty build/ with the partitions' own M7 straps every 1.35 um a net and M8 at 5.6 um
     - partition +15.8 (sign-off); top -19.7 (global route, func and mbist)
     - top -1,309.2 (global route)
     - partition +13.3 ps (sign-off); top +15.0 ps (global route's repair)
     - 0
     - 15 markers in the top's detailed route (14 M6 shorts, one V5 cut spacing)
     - 2,452 of cells in the partition (sign-off)
     - partition SIGNOFF PASS and with ``--release``; top not finished; the grid's trials on r23's database read 7.27 and 7.14 mV against 10.86 and 9.59; not taken, the flow went back to release 1.2's grid
   * - t24c
     - pekan_sce, C = 4
     - c1095c0 RTL; 15249bc with the third grid of runs/r24_closing_run.rst in a scratch clone
     - detailed route, from r23's synthesis and scan databases
     - -7.2 (global route, func and mbist)
     - -86.6 (global route)
     - +15.0 ps (global route's repair)
     - 0
     - 0 after the 8th iteration of detailed route; no ECO or sign-off
     - --
     - the grid keeps r23's M5 and M6 and routes; worst drop 7.26 and 7.14 mV on r23's database; not in the flow
   * - r25
     - both levels, C = 4
     - c1095c0 RTL; 6617217 (runs/r25_closing_run.rst)
     - GDS, one uninterrupted ``make signoff`` from an empty build/ with the partitions' own M7 at the top and buffers swapped to SLVT in the top's ECO, then ``--release`` at both levels
     - partition +15.8, top +7.3 (sign-off, func and mbist at SS)
     - 0
     - partition +13.3 ps, top +6.1 ps (sign-off, FF)
     - 0
     - 0 (detailed route and sign-off); the top's ECO changed no wire
     - 7,780 of cells at the top, 2,452 in the partition (sign-off)
     - release 1.3 (tag ``v1.3``): SIGNOFF PASS at both levels and with ``--release``, own checks pass; top drop 7.26 and 7.14 mV against 10.86 and 9.59; setup at TT, FF and in shift, hold at SS and skew worse than r23's, hold at SS and TT, input-port hold and skew worse than r19's
   * - r19b
     - both levels, C = 4
     - c1095c0 RTL; 9569c98 (tag ``v1.0``; runs/r25_closing_run.rst)
     - GDS, ``make signoff THREADS=12`` from an empty build/ (2 h 48 min, exit 0), release 1.0 built again
     - partition +15.8, top +2.5 (sign-off, SS)
     - 0
     - partition +13.3 ps, top +4.1 ps (sign-off, FF)
     - 0
     - 0 (sign-off)
     - --
     - SIGNOFF PASS at both levels, own checks of v1.0 pass; r19's recorded figures again; gave release 1.0's hold at SS and TT, setup in shift and input-port hold for the before column
   * - p26
     - sce_partition, C = 4
     - 0ab9ace
     - GDS and views, ``make partition abstract THREADS=4``
     - +21.5 (sign-off, mbist)
     - 0
     - -7.8 ps in shift at TT, ``scan_en`` to SE (sign-off)
     - 0
     - --
     - --
     - the flow's shift kept func's ``scan_en`` at 0 and saw +13.4 ps of hold; ``use_mode`` mended (runs/r27_closing_run.rst)
   * - r26
     - both levels, C = 4
     - d760a24
     - top global route; stopped after the partition's sign-off
     - partition +21.5 (sign-off)
     - 0
     - partition +12.7 ps (sign-off, FF)
     - 0
     - 0 (sign-off)
     - --
     - partition SIGNOFF FAIL on one check, port_buffers: ``scan_en`` met a clock gate with no buffer; the partition's ``scan_en`` gets a port buffer (runs/r27_closing_run.rst)
   * - r27
     - both levels, C = 4
     - 02dd39a, top ECO of 300e063 (runs/r27_closing_run.rst)
     - GDS, ``make signoff THREADS=12`` from an empty build/ (not ended at the record's writing)
     - partition +21.5, top -1.3 (sign-off, SS)
     - 0
     - partition +12.7 ps, top +6.1 ps (sign-off, FF)
     - 0
     - top: 2 shorts (sign-off)
     - --
     - partition SIGNOFF PASS (27, and 29 with ``--release``); top fails setup at SS (-1.3 ps), LVS and routing (ECO route), and the sparse lists; flat timing -75.5 ps (``scan_in[0]`` into ``u_partition0``)
   * - m28
     - pekan_sce, C = 4
     - 3524fe2 (r27's partition)
     - detailed placement
     - -87.4 (func), -92.7 (mbist)
     - -783.3 (func)
     - --
     - --
     - --
     - 58,596 with macros (75%)
     - synthesis without ABC's buffering places 87 ps short; reverted (runs/r28_closing_run.rst)
   * - p28, p28b
     - pekan_sce, C = 4
     - map generator branch with main at 3524fe2 (p28) and ba5f2e4 (p28b)
     - clock tree (p28); floorplan refused, then detailed placement at 43.7% set by hand (p28b)
     - p28 -187.0 after the tree; p28b -2.0 (func)
     - p28 -17,394.1
     - --
     - --
     - --
     - p28b 58,667 with macros (75%)
     - with ABC's buffers the branch placed as r27 but counted 48,438 cells and overfilled the band; synthesis now drops the buffers after mapping (runs/r28_closing_run.rst)
   * - r28
     - both levels, C = 4
     - 972e095, bench of 6b944d4, top ECO of b569833 (runs/r28_closing_run.rst)
     - partition signed off; top sign-off failed (slack, crossings)
     - partition +15.4 (sign-off, SS); top -117.5 (extracted, routed), -83.2 (ECO estimate)
     - top -2,434.1 (routed)
     - partition +10.4 ps (sign-off, FF); top +8.4 ps (ECO estimate)
     - 0
     - partition 0 (sign-off)
     - --
     - partition SIGNOFF PASS (28); the map generator meets 16n/C on the sparse lists, and the top misses setup in the map generator's clock gate enables and ``request_line``
   * - e29a, e29b
     - pekan_sce, C = 4
     - flow/route_eco.tcl changed in trials only, on r28's routed database
     - the ECO's setup repair
     - --
     - --
     - --
     - --
     - --
     - --
     - repeating the repair after RSZ-0074 on placement estimates (GRT-0703) or with the net kept from it (RSZ-0074 again) does not get past it; not kept (runs/r29_closing_run.rst)
   * - r29
     - pekan_sce, C = 4 (r28's partition)
     - a882ae0, 04e3334 before sign-off (runs/r29_closing_run.rst)
     - both levels' sign-off
     - partition +15.4 (sign-off, SS); top -49.0 (global route), -51.3 (extracted, routed), -35.6 (sign-off, SS)
     - top -382.0 (routed)
     - partition +10.4 ps (sign-off, FF); top +8.1 ps (sign-off, FF)
     - 0
     - partition 0, top 0 (sign-off)
     - --
     - partition SIGNOFF PASS (28); the window's finish from registers takes r28's worst paths away; the top misses setup at row 4's ``behind`` (clock skew between a window entry and the row); top SIGNOFF FAIL (27 passed; setup open, crossings only on r28's pending row)
   * - r34
     - pekan_sce, C = 4 (r29's build; the top's ECO and final stages again)
     - ecab7df (runs/r34_closing_run.rst)
     - both levels' sign-off
     - partition +15.4 (sign-off, SS); top -5.5 (ECO estimate), +1.0 (sign-off, SS)
     - top 0.0 (sign-off)
     - partition +10.4 ps (sign-off, FF); top +8.1 ps (sign-off, FF)
     - 0
     - partition 0, top 0 (sign-off)
     - --
     - partition SIGNOFF PASS (28); useful skew at two map generator registers meets setup at the top; top SIGNOFF FAIL (24 passed; grid, routing, LVS and IR on one hold cell R0 on an MX row, levels on the partition's sign-off running beside it)
   * - r35
     - both levels, C = 4
     - ee55a2d flow to the top's ECO; ae1e699 for the top's spacing repair and final stages (runs/r35_closing_run.rst)
     - GDS from an empty build/, both levels' sign-off, own checks
     - partition +15.4 (sign-off, SS); top -5.5 (ECO estimate), +1.0 (sign-off, SS)
     - top 0.0 (sign-off)
     - partition +10.4 ps (sign-off, FF); top +8.2 ps (sign-off, FF)
     - 0
     - 0 under 18 nm on M1 to M3 in both final GDS (``make check-metal-space``); the ECO's database had one 15 nm M3 gap (two markers), mended by 11_space_repair
     - --
     - partition SIGNOFF PASS (28); the fault of a build of ee55a2d (M3 gap at 179.632, 204.644 um) reproduced and mended by the new spacing repair; top SIGNOFF PASS (29); grid, routing, LVS and IR pass with the ECO's orientation step
   * - r36
     - pekan_sce, C = 4 (an earlier build's partition)
     - 8f58d11 (runs/r36_r37_top_timing.rst)
     - global route, stopped at its repair
     - -209.8 (global placement), -37.8 and -57.1 mbist (detailed placement), -198.1 (clock tree), -291.4 (global route, before repair)
     - -9,702.9 (clock tree)
     - +11.6 ps (clock tree, FF)
     - 0
     - not run
     - 60,451 (77%, clock tree)
     - the seek's find reaches the enables of the rows' line-register clock gates, whose clock arrives 188 ps early; led to commit 547535f
   * - r37
     - pekan_sce, C = 4 (an earlier build's partition)
     - 547535f (runs/r36_r37_top_timing.rst)
     - global route, stopped at its repair
     - -247.5 (global placement), -123.5 and -152.6 mbist (detailed placement), -185.5 (clock tree), -273.0 (global route, before repair), -190.7 (after its first repair pass)
     - -15,932.3 (clock tree)
     - +15.0 ps (clock tree, FF)
     - 0
     - not run
     - 60,462 (77%, clock tree)
     - no clock-gate enable among the worst paths; the bank-to-``seek_check`` path and the rows' compare logic (727 endpoints below zero by hand) miss setup; a form of the seek that chose after the compare placed better but counted 48,078 cells, over the ceiling, and was not kept
   * - r38
     - both levels, C = 4
     - 24aef24 (runs/r38_r39_top_layout.rst)
     - partition: GDS and sign-off; top: ECO stage, stopped in its route
     - partition +22.7 (final report); top -240.6 (global placement), -98.8 and -99.8 mbist (detailed placement), -92.6 (clock tree), -119.2 (global route), -108.9 (routed, ECO's start), -99.6 (ECO's estimate after its repairs)
     - top -4,048.6 (clock tree), -6,048.0 (global route), -2,203.5 (ECO's estimate)
     - partition +10.6 ps (final report); top +6.4 ps (ECO's estimate, FF)
     - 0
     - top: 0 router markers after detailed routing
     - top 60,550 (77%, global route)
     - partition SIGNOFF PASS (29 checks); the top's routed setup after the ECO's swaps -99.6 ps with 77 registers below zero, over the useful-skew step's limit of 20; led to commit 5208da6
   * - r39
     - top, C = 4
     - 5208da6 (runs/r38_r39_top_layout.rst)
     - top: global route, stopped as routing began
     - top -144.3 (global placement), -0.6 (detailed placement), -15.4 (clock tree), -141.2 (global route)
     - top -103.6 (clock tree), -9,385.6 (global route)
     - top +7.2 ps (global route's repair)
     - not recorded
     - not run
     - not read
     - none; registers behind clock gates clocked 40.6 ps late at the median, the global route's setup past r38's
   * - r40
     - both levels, C = 4
     - 5208da6 RTL; a4f274c flow (runs/r40_clock_gates.rst)
     - partition: GDS and sign-off; top: detailed routing with split clock gates, the ECO's threshold swaps by hand
     - partition +22.7 (final report); top -0.6 (detailed placement), -25.3 (clock tree), -55.5 (global route), -53.1 (routed, extracted), -17.7 (after threshold swaps, by hand)
     - top -108.4 (clock tree), -1,581.2 (global route), -1,217.7 (routed), -41.7 (after threshold swaps)
     - partition +10.6 ps (final report); top +11.8 ps (global route's repair)
     - 0
     - top: 0 router markers after detailed routing
     - top 60,500 (77%, global route)
     - partition SIGNOFF PASS (29 checks) on a new machine; the map generator's gated registers up to 118 ps after the free ones on the global routes; the split clock gates kept
