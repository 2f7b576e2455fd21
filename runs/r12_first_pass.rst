r12: first full pass of both levels
===================================

Both levels built by ``make`` from the RTL of c1095c0 with the flow of the
commits named below, then a whole ``signoff run`` of each.

Partition
---------

Flow of commit 29d450b (``make partition abstract``): chains cut in tree order
after the tree, HB cells for hold, and global-route repair of the nets held
constant in every mode under the shift constraints with a 10% slew margin.

.. image:: r12_partition_route.png

=====================================  =========================  =========================
figure                                 r07                        r12
=====================================  =========================  =========================
hold buffers at the tree stage         1,011                      210
setup after the tree stage             +28.7 ps                   +16.6 ps
detailed route                         0 violations               0 violations, 23 min
                                                                  (6 threads)
sign-off setup, SS                     +10.8 ps                   +15.0 ps (``rst_n`` to the
                                                                  weight gate's enable)
sign-off hold                          +7.6 ps                    +1.6 ps
static IR drop, VDD and VSS            0.335%                     0.332% and 0.335%, worst at
                                                                  ``u_weight_store.u_bank1.u_macro``
power (workload, TT)                   22.9 mW                    22.8 mW
mutants, all and control               93.3%, 90%                 93.3% (28 of 30),
                                                                  90% (18 of 20)
verdict                                SIGNOFF PASS, 28 checks    SIGNOFF PASS, 27 checks
=====================================  =========================  =========================

The first whole run of this pass failed ``electrical``: 18 pins at SS and 20
at FF over the 0.32 ns slew limit (worst 0.333 ns at FF, ``_21439_/B``), all
on a 60-load net that is constant in func and so was not repaired at global
route. Global route now repairs under the shift constraints first, as
detailed placement does; the second run passed and is the one recorded in
runs/signoff.csv.

.. image:: r12_partition_ir.png

Two of the project's own checks failed on the new final netlist, since their
chain tracers followed buffers but not the HB delay cells that hold repair
now puts on scan links: the scan shift simulation ("chain 0 ends at net
scan_in[0] after 0 flops") and the floorplan check ("1762 scan flops are on no
chain"). Both now follow HB cells; the partition's two chains of 881 flops
then flush, and the floorplan check passes on its final DEF.

The same databases came out of the partition's clock tree, global route and
detailed route with 6 and with 8 threads.

Top
---

Flow of commit f87ddfb (``make top THREADS=8``), on the partition's abstract
above, with the band sized at 43% (r11): die 260.388 x 306.180 um, band
124.740 um. Detailed placement gave -18.4 ps (func, SS, ideal clocks; TNS
-67.8 ps) and 0.1 ps in mbist.

Global route at 43%, first try: with the flow of 29d450b the route still
overflowed, and its extra iterations did not converge. A route of the tree
stage's database with no extra iterations, read from its congestion report:

- Three nets made most of it: the block clock net (320 routing cells, each
  200 over), ``bcast0_match_valid`` (316) and ``scan_mode`` (214). Each joins
  the pins of two partitions on the same row, and the router laid a segment
  along that row, just inside the partitions, where there is no horizontal
  track. Each partition clock pin and each block input shared between
  partitions now gets a buffer of its own just outside the pin
  (flow/block_pins.tcl).
- The rest lay on M4 in the map generator (x 60 to 120 um, y 120 to
  160 um). With 0.25 reserved on every layer the first route left 4,243 of
  overflow, with 0.1 on M4 and M6 826. The top now reserves 0.1 on M4 and M6,
  runs ten extra iterations and leaves any rest to detailed routing.

Clock tree stage: register latency moved while the block clock buffers were
tried. Fed straight from the port's net, the four pin buffers drew a
repair buffer onto the root's wire, which put the mean at 523.3 ps (SS) and
the partitions' pins 55 to 90 ps ahead of the top's registers; they are now
fed from the one buffer amid the pins, as before. Port registers more than
10 ps from the mean move to a nearby leaf of their own tree for a gain of
5 ps at least, four to a leaf: 12 of 517 moved. Without those limits 279
moved, one ingress leaf took about a hundred registers, and 238 register
clock pins went over 60 ps of slew.

=====================================  ==========================
figure                                 top, r12
=====================================  ==========================
setup after the tree stage (SS)        -1.0 ps (TNS -1.0 ps)
hold buffers at the tree stage         18; hold at the ingress
                                       ports left at -18.3 ps
global route overflow                  0 after the extra
                                       iterations
setup after global route and repair    -38.5 ps (TNS -259.0 ps),
                                       ``u_mapgen.g_row[2].u_row.behind_reg/D``
hold buffers at global route           395; worst hold then
                                       +11.5 ps
detailed route, first iteration        16,389 violations, 25 min
optimization iterations 1 to 6         2,242 (34 min), 1,392
                                       (18 min), 36 (11 min), 3, 3
                                       and 0 violations
=====================================  ==========================

.. image:: r12_top_route.png

The picture of the routed database shows the logic packed above and
between the SRAM row, around the map generator, while the strip of the band
below the SRAMs and its east and west ends stay sparse. Neither the placement
density target (0.55) nor the SRAM row's height in the band has been varied
yet; they are the first things to try for detailed routing.

Detailed routing reached 0 violations after 1 h 32 min in all, most of it
in the first two iterations. Fill, the final
netlists, SPEF and the GDS with the partition's merged in followed.

Routed top
----------

The flow's own report on the extracted top (flow/report.tcl): setup -45.8 ps
(TNS -298.6 ps) at SS, hold +2.5 ps at FF.

The whole sign-off run of the top (``signoff run signoff/pekan_sce.toml -j 12
--record``) is listed in signoff/pending item by item. In short:

- Passed on their own figures: lock, size, design, bench, coverage, mutants,
  equiv, gatesim, crossings (with the five entries), placement, macros, grid,
  routing, antenna, parasitics, corners, power, lvs, sdc, constrained,
  exceptions, drc, levels and ir. Sixteen of these failed the run only
  because signoff/pending still held rows for them from before routing; the
  verdict was SIGNOFF FAIL, with rtl, structure, slack, clocks and electrical
  open on their own figures. The pending rows are now those five.
- Figures of the run: setup -97.6 ps (mbist), hold +5.2 ps, 141.7 mW on the
  bench workload at TT (each partition counted with its own run's
  22.81 mW), 56,673 timed endpoints. The deck ran on 168 of the die's 837
  windows and passed.
- Static IR drop: 1.54% on VDD and 1.37% on VSS against 2.0%; the worst
  instances (leaving out fill and taps) are ``u_partition2`` on VDD and
  ``u_partition3`` on VSS, each counted with its own run's 22.81 mW.
- Missed: setup -45.8 ps in func (11 endpoints) and -97.6 ps in mbist (96
  endpoints, BIST data into a feature SRAM); two pins over the 0.32 ns slew
  limit; ``scan_in[11]`` meets logic with no port buffer; six register clock
  pins over 60 ps of slew at TT (106.3 ps at ``u_tap.tdo_reg``); two constant
  outputs, ``res_out_data[156]`` and ``[157]``.

.. image:: r12_top_ir.png

Own checks on the final netlists and SPEF:

- Flat timing across the hierarchy in sta (scripts/flat_timing.sh): func at SS
  misses setup by 139.6 ps from ``u_partition0/data[115]_reg``, the last flop
  of the partition's chain 0, to ``scan_out[0]``, and mbist at SS by the same
  path; func at FF and shift at SS and FF pass, with hold at least 5.2 ps.
  The partitions' clock reaches their pins through the buffer amid the pins
  (78.6 ps at SS) and the one beside each pin (74.7 ps). Its first try
  failed on every mode with "the annotation report cannot be read":
  report_parasitic_annotation prints its report, so the script read an empty
  string. It now captures the report, and counts the 956 outputs of the
  partitions' tree dummy loads, which drive no net, apart. The bad case with
  600 ps more uncertainty fails func and mbist at SS and FF (-739.6 and
  -494.4 ps), as it should; shift passes with the same 702.6 ps as before, so its
  worst path is not one that the added clk uncertainty reaches.
- Scan shift, bad case: copies of the final netlists with chains 1, 3, 5, 7
  and 9 broken are rejected, and the other chains flush.
- Scan shift: all 12 chains of the top's final netlist flush, with the
  partition's final netlist linked in.
- Memory BIST through the test port: the clean SRAMs read as passing and the
  injected fault as failing; both bad cases are rejected.
- Floorplan check on the top's final DEF: passes, with an SLVT share of 8.3%
  of 50,077 cells, channels of 10.788 um and chains 8 to 10 of 2,852 flops.

The first ``make top`` stopped before the routed report, with "No rule to make
target 'build/pekan_sce/reports/final.rpt'": the fill stage wrote final.spef,
but the Makefile did not name it among that stage's products. It now does.
A second ``make top`` then reran the fill stage, and
stopping it let make delete final.odb, final.def and final.v; the stage was
run again by hand from the same routed database and gave files of the same
sizes, and the GDS was streamed again. Why make took the stage as out of
date has not been found.

Own checks on the top's global-route database (its netlist written by
flow/write_netlist.tcl, with the partition's final netlist linked in):

- Scan shift (``scripts/scan_shift.sh --level pekan_sce --stage placed``
  with that database as the placed one): all 12 chains flush, chains 8 to 10
  of 2,852 flops and chain 11 of 78 in tree order, and the copy with broken
  chains is rejected.
- Memory BIST through the test port (``scripts/bist_netlist.sh``): the clean
  SRAMs read as passing and the injected fault as failing; both bad cases
  are rejected.

Detailed routing and fill add no logic, but these are not the final netlist,
and flat timing needs the top's SPEF, so it has not run.
