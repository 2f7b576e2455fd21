r19: the closing run of release 1.0
===================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 9569c98, in a
new clone with an empty build/ folder, started at 00:50 and ended at
04:09 with exit status 0. It ran in one piece, with no stage started by
hand and no file changed in the clone. Every tool ran at 12 threads, and each
level's sign-off at 6 cores. A ``--release`` run of each level followed on the
same build.

The flow is that of r18's third start. Since then only comments changed in
the flow (the ECO bound in both levels' backend.tcl and the top's eco.tcl),
and the scan chain tracer follows up to 64 repeaters. Every database,
GDS, SPEF, netlist and view of both levels has the same bytes as r18's
(final.odb, final.gds, final.spef, final.v, the LEF and the timing views
compared with ``cmp``), and ``--record`` wrote runs/signoff.csv with the same
30 figures as r18. The figures of runs/r18_closing_run.rst therefore stand
for this run, and the maps of that record are this run's maps.

Stage times
-----------

=====================  =============  =============
stage                  sce_partition  pekan_sce
=====================  =============  =============
synthesis              26             78
floorplan, scan, grid  6, 5, 1        9, 7, 3
global placement       41             177
scan stitching         7              6
detailed placement     20             51
clock tree             78             561
global route           77             932
detailed route         618            3398
ECO                    493            2255
final, GDS, report     16, 8, 39      45, 27, 120
views (SS, TT, FF)     16, 14, 13
sign-off               644            1721
=====================  =============  =============

Times are wall seconds from each stage's log. The partition's sign-off ran
beside the top's flow, and the top's sign-off beside the own checks. The top's
detailed route and ECO took 13% and 21% longer than in r18. Up to three
single-threaded jobs outside the make ran beside them (a formal check and
timing reads of r18's databases).

The ECO stages repeated r18's third start. The partition's put one buffer on
the BIST's ``running`` net and routed it clean in the fourth iteration. The
top's swapped five cells to a faster threshold (mbist setup from -7.5 to
-3.6 ps), one to a slower threshold for hold, and the pins of two cells, and its detailed route ran iterations 0 and 1 with the router's own
count at 761 markers, without DRT-1231:

.. code-block:: text

   eco: 0 cells added, 0 removed, 0 resized, 6 swapped to another threshold voltage
   eco: 4 nets left without wires for the detailed router
   [INFO DRT-0199]   Number of violations = 761.
   [INFO DRT-0199]   Number of violations = 761.
   eco: nets rerouted: 0 new, 295 changed, 49877 kept their wires
   10_eco: worst setup slack 2.5 ps, total negative slack 0.0 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pekan_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ============================  ============================
figure                   sce_partition                 pekan_sce
=======================  ============================  ============================
setup at SS              +15.8 ps (mbist)              +2.5 ps (func and mbist)
hold at FF               +13.3 ps                      +4.1 ps
power (TT, power virus)  22.87 mW                      141.4 mW
static IR drop           VDD 0.198%, VSS 0.188%        VDD 1.55%, VSS 1.45%
mutants                  30 of 30, 18 of 20 control    28 of 30, 18 of 20 control
synthesized cells        20,210                        47,015
=======================  ============================  ============================

``signoff run --release`` then ran on the same build, each level in a run of
its own with ``-j 6``, once the recording runs had written runs/signoff.csv.
The partition's started while the make's last own checks ran:

.. code-block:: text

   SIGNOFF PASS sce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pekan_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's took 619 s and the top's 1,662 s. Release 1.0 is commit
9569c98, tagged ``v1.0``.

Own checks
----------

The own checks ran beside the top's sign-off, and the combined IR check after
both sign-off runs. Each passed and rejected its bad cases:

=====================  ===============================================  =============
check                  result                                           wall time (s)
=====================  ===============================================  =============
flat timing            setup +2.5 ps at SS, hold +4.1 ps at FF in func  1289
                       and mbist, port budgets from the mean arrival
                       over the top's 8,556 registers (363.0 ps at SS,
                       243.1 ps at FF); 600 ps more uncertainty and no
                       reference register rejected
behind                 the bad bench rejected on ``a_behind_passes``    55
scan shift             both partition chains (881 flops) and all 12     1297
                       chains of the top with its partitions linked
                       in (881, 2,852 and 78 flops) flushed; broken
                       chains 1 (partition) and 1, 3, 5, 7 and 9
                       (top) rejected
memory BIST            clean SRAMs read as passing and a fault in each  297
                       SRAM type read as failing, on the linked final
                       netlists; six wrong status reads rejected
reset                  pass; an ingress ready flop without reset        1
                       rejected
floorplan              outlines, utilization, SLVT share and chains     14, 2, 5
                       pass; the ten floorplan cases and the GDS
                       writer's cases rejected as expected
combined IR            VDD 2.187%, VSS 1.947% against 3% at 1.25        6
                       times the load; ten cases as expected
=====================  ===============================================  =============

The scan check was the one that failed r18's make. It traced the link of 30
buffers in series from ``u_ingress.seq_written[0]_reg`` with the tracer
that follows up to 64 repeaters.

After the make, ``make handoff`` wrote both levels' views in 562 s. Every
view has the MD5 sum of r18's, and only the README of each folder differs.
``make clock-report`` printed the same arrivals as on r18, ``make view-arcs``
read timing views with the same bytes as r18's, and ``make ir-maps`` drew
maps with the same bytes as runs/r18_partition_ir.png and
runs/r18_top_ir.png.

Hold after routing
------------------

flow/hold_moved.tcl and scripts/hold_moved.py (``make hold-moved``, added
after this run) were run on its databases. The first lists
hold at FF on the routed, extracted database for every register endpoint
whose worst path starts at a register, and compares it with the floor that
global route's hold repair logged. Every endpoint left global route at or
above that floor, so an endpoint now at slack S lost at least the floor
minus S:

.. code-block:: text

   sce_partition
   mode    floor at global route  worst routed  least loss  below floor  endpoint
   func                    +15.0        +13.42         1.6            5  u_requant.g_next[2].setting[12]_reg/SI
   pekan_sce
   mode    floor at global route  worst routed  least loss  below floor  endpoint
   func                    +15.0         +1.61        13.4          143  u_ring.u_feature_bank0.u_macro/wd_in[88]

mbist and shift give the same worst endpoints, with 146 and 171 of the
top's endpoints below a floor of +15.0 and +15.1 ps. At the top, routing
took at least 13.4 ps from the path from the voxel skid register
``u_ingress.u_skid.entry1[88]_reg`` into feature bank 0's ``wd_in[88]``,
against at most 6.9 ps at register endpoints in r13 to r15. That path alone
fell below the ECO's 2 ps margin, and the ECO swapped the skid register to a
slower threshold (+4.6 ps). Sign-off reads +4.1 ps at worst
(``entry1[119]`` to ``wd_in[119]``). r18's record first named this loss as one
of an input port's path into the skid register, and is corrected. A per-endpoint loss was not read, since a global route run
again on the stage's database is not the stage's own route (a trial on r18's
database gave -10.1 ps at ``u_gather.bcast_data[106]_reg`` where the stage
had repaired every endpoint to +15.0 ps), and the guides read back from the
database leave more than a thousand pins without a route (EST-0026).

Not run or open
---------------

- The ECO stage's retry after DRT-1231 did not run, since the top routed
  without the error, as in r18's third start.
- The clock buffers at the top's worst VSS point (10.12 mV near
  (110.9, 164.2) um) were not moved. The partitions' pins lie at 9.59 mV in
  the same drop list, so moving them could lower the worst VSS drop by at
  most 0.53 mV and would not change the combined check. That is reasoned
  and was not run.
- ``make check-behind-proof`` was not part of the run. It fails, since no
  proof of the ``behind`` invariant closes (README, Known weaknesses).
