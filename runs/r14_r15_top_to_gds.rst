r14 and r15: the top to GDS with the present flow, and its whole sign-off runs
==============================================================================

The top built by ``make top`` from the RTL of c1095c0, on r12's partition
(its database and GDS unchanged, its views written from its hand-off SPEF as
in r13). r14 kept r13's placement and tree; r15 started again from r13's
detailed placement with two changes, read from r13 and r14. Both reached GDS
and had a whole ``signoff run signoff/pekan_sce.toml --record``; r15 is the
one recorded in runs/signoff.csv.

r14: the flow of r13 with mbist hold repaired at global route
--------------------------------------------------------------

Flow of commit 9d0327c and the stage split of 70e6e7d (below), 8 threads.

=====================================  ==========================
figure                                 r14
=====================================  ==========================
detailed placement, tree               r13's (-0.6 ps after the
                                       tree)
global route                           overflow 0, 650,456 um;
                                       mbist -93.9 ps, -17.4 ps
                                       after repair; func -8.0 ps
                                       (TNS -23.2 ps); hold: 124
                                       buffers (func), 3 (mbist)
detailed route                         0 violations, 1 h 53 min
                                       (17,155, 2,415, 1,453, 33,
                                       6, 6 and 0 by iteration)
extracted, before the swaps            mbist -41.1 ps (TNS
                                       -106.7 ps), func -17.0 ps,
                                       hold +5.3 ps
threshold swaps                        63 cells; -3.0 ps in both
                                       modes
final report (flow/report.tcl)         -7.5 ps (TNS -43.3 ps),
                                       hold +9.8 ps
=====================================  ==========================

The first whole sign-off run of r14 (not recorded; stopped once its result
was known) failed two checks that the flow had caused:

- routing: 22,315 minimum-area misses on M2 and a few thousand corner-spacing
  misses, with the note that no wire had a patch. flow/route_eco.tcl wrote
  its database after ``extract_parasitics``, which drops the router's
  patches in memory. Stage 10 of the top is now two: 10_routed
  (flow/route_extract.tcl: detailed route, the database, the SPEF) and
  10_detail_route (flow/route_eco.tcl: the routed database and its SPEF read
  in a new session, the swaps, the database). The commands are those of the
  first form, so r14's routed database (written before extraction) was kept:
  its stamp was written by hand for the new stage, and only the swaps, fill,
  the GDS and the report were run again. The swaps gave the same 63 cells
  and figures.
- lvs, gds/wires: 8 wires had 6 nm of M2 in the database that the GDS
  lacked. Each ended in a stub 3 nm long with no extension after a point
  with the default one (``( 80940 * ) ( 80937 * 0 )``); the database draws
  the segment before the stub half a width past it, klayout drew the path
  with the stub's end only. flow/gds.py now starts such a stub as a path of
  its own (check-gds-cases; the partition's GDS is byte for byte the same).

The second run, recorded then and replaced by r15's: SIGNOFF OPEN, 26
passed; open slack (setup -3.0 ps in func and mbist at SS on one endpoint,
``u_ingress.seq_written[0]_reg`` to ``u_mapgen.request_line[5]_reg``; hold
-21.0 ps in shift at FF on 7 endpoints, ``u_bist.bist_en_reg/QN`` to SRAM
data pins), clocks (port skew 48.0 ps against 47.05 ps at SS, 37 of 521 port
registers over) and electrical (6 pins over the 0.32 ns slew limit at SS, up
to 0.372 ns at ``place7623/A``). rtl passed: the register arrays mapped word
by word removed r12's 51 unmatched registers, and the pending row was
removed.

r15: SRAM clock buffers and a larger slew margin
------------------------------------------------

Flow of commit 4066f23, from r13's detailed placement, 6 threads beside
other runs, in a separate work tree whose build/ held copies of r13's top
stages 1 to 7 and of the partition. Two stamps were written by hand there,
each for a stage whose commands the change did not touch: the partition's
tree and global-route stamps (their scripts gained steps that only the top's
settings turn on; the old digests matched the ones in build/ first), and
r15's 10_routed stamp (routed and extracted by the first form of
flow/route_eco.tcl, whose swaps were then stopped and run again by the new
stage). The build was then moved into build/, and every stage stamp of both
levels was checked against the committed files.

- The mbist hold miss of r13 (-46.1 ps, read with one corner loaded on r13's
  routed SPEF) was BIST address to ``u_ring.u_feature_bank0`` address pins.
  Feature banks 0 and 1 shared a leaf 40.5 and 31.5 um from their clock pins;
  the far pin saw 118 ps of slew and 52 ps of wire delay at FF, and the SRAM
  was clocked 79 ps after the BIST registers. Each SRAM clock pin now gets a
  BUFx16f of its own just outside the macro's halo (``sram_clock_buffer``).
- The slew pins of r13 and r14 were up to 16% over the limit after a repair
  at global route that kept 10% spare; the top now keeps 25%
  (``route_slew_margin``).

.. image:: r15_top_route.png

=====================================  ==========================
figure                                 r15
=====================================  ==========================
after the tree                         -0.6 ps; 2,057 endpoints
                                       under the hold margin, 16
                                       buffers
global route                           overflow 0, 642,861 um;
                                       140 slew misses repaired;
                                       mbist -110.8 ps before
                                       repair (the SRAMs clocked
                                       earlier); +1.3 ps after
                                       repair (TNS 0); hold +8.6
                                       ps with 3 buffers
detailed route                         0 violations, 2 h 23 min
                                       beside other runs (17,721,
                                       2,328, 1,501, 56, 10, 6, 6
                                       and 0 by iteration)
extracted, before the swaps            -20.0 ps (TNS -52.8 ps)
threshold swaps                        49 cells; +0.8 ps
final report (flow/report.tcl)         -3.9 ps, hold +5.8 ps
area                                   59,382 um2 with macros
                                       (76% in the flow's report)
=====================================  ==========================

The final report reads final.spef, extracted after fill; the swaps read the
SPEF of the routed database. The two differed by 4 to 5 ps in both runs; the
sign-off run agrees with the swaps.

Whole sign-off run of r15
-------------------------

``signoff run signoff/pekan_sce.toml -j 10 --record``, after r15's build was
moved into build/ (the stage stamps were checked against the committed files
first). The verdict is SIGNOFF OPEN: 28 checks pass and
slack is open (four items, all hold):

- shift at FF: -23.4 ps on 8 endpoints, ``u_bist.bist_en_reg/QN`` to
  ``u_ring.u_feature_bank0.u_macro/wd_in[39]`` and other SRAM data pins, and
  -0.003 ps at TT on one of them. Only shift times these paths (func and
  mbist hold ``bist_en`` by case analysis), and no stage repairs hold under
  shift.
- func and mbist at FF: -0.9 ps on ``vox_in_data[44]`` to
  ``u_ingress.u_skid.entry1[44]_reg``, repaired at global route with 15 ps of
  margin and moved by routing.

Figures of the run (runs/signoff.csv): setup +0.8 ps at SS in func and mbist
(+103.7 ps at TT, +147.8 ps at FF); clock arrival 384 ps at SS; port skew
43.7 ps against 47.05 ps (0 of 521 port registers over); clock slew at TT
43.9 ps at worst against 60 ps; 141.9 mW on the bench workload at TT, each
partition counted with its own run's 22.81 mW; 56,651 timed endpoints;
536,119 um of wire; the deck ran on 168 of 837 windows and passed. Static IR
drop: 1.54% (10.8 mV) on VDD, worst at ``u_partition2``, and 1.37% (9.6 mV) on
VSS, worst at ``u_partition3``, against 2%. Mutants: 28 of 30 and 17 of 20
in control; the survivors are 17 and 29 (a key bank's BIST chip enable, one
bit of the map generator's ``gap_stage``) and, in control, 98, 99 and 102
(map generator row logic).

Two earlier runs on the same build were stopped once their result was
known, since signoff/pending still held rows for electrical and then for
clocks, which now pass; the rows were removed.

.. image:: r15_top_ir.png


Own checks on r15's final netlists
----------------------------------

``make check-floorplan check-flat-timing check-reset check-bist check-scan
check-floorplan-cases check-gds-cases``, the same as on r14 before it:

- Floorplan: passes on both final DEFs; the top's utilization 0.438, SLVT
  9.5% of 49,945 cells, channels of 10.788 um, chains 8 to 10 of 2,852 flops
  and chain 11 of 78.
- Flat timing in sta: func and mbist at SS miss setup by 16.2 ps on
  ``vox_in_data[76]`` to ``u_ingress.u_skid.entry0[76]_reg`` (and 9.8 and
  7.2 ps on two more input ports); shift at FF misses hold by 23.4 ps on
  sign-off's path; func and mbist at FF and shift at SS pass. The setup
  misses are port budgets that sign-off passes: in the flat netlist the
  partitions' registers count into the mean arrival, and the reference pin
  that the SDC takes, ``u_partition0/u_requant.g_lane[0].below_reg/CLK``, is
  clocked at 434.3 ps at SS against sign-off's mean of 384.0 ps over the
  top's own registers. The bad case was not run again, since the first step
  failed (it was rejected on r12). r14 gave -7.5 ps and -21.0 ps.
- Reset: the four-state simulation passes, and the design with a reset fault
  on the ingress ready flop is rejected.
- Memory BIST through the test port on the linked final netlists: the clean
  SRAMs read as passing and the injected fault as failing; both bad cases
  are rejected.
- Scan shift: both partition chains and all 12 top chains flush, and copies
  with broken chains (1, 3, 5, 7 and 9) are rejected.
- check-floorplan-cases and check-gds-cases: every bad case is rejected for
  its reason, and the stub case is split.

