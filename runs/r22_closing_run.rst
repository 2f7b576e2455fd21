r22: clock buffers off the rail stubs, with the ECO's threshold swaps to a margin
=================================================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit e708cab, in a
new clone with an empty build/ folder, started at 15:51 and ended at 18:42
with exit status 0. It ran in one piece, with no stage started by hand and
no file changed in the clone. Every tool ran at 12 threads, and each level's
sign-off at 6 cores. The partition's ``--release`` run (3 cores) ran beside
the top's clock tree and routing stages, which is part of why the run took
2 h 51 min against r21's 2 h 03 min; this machine is also a new one, and
its own checks took longer too (flat timing 1,238 s against 915 s).

Two changes from release 1.0 (run r19), both in the top's flow:

- the clock tree stage moves clock buffers off the rail stubs
  (flow/clock_rails.tcl), as in run r21;
- the ECO's threshold swaps, which keep every cell's pins and wires, go on
  until setup at SS reaches 4 ps and hold at FF 6 ps (``eco_swap_setup_margin``
  and ``eco_swap_hold_margin`` in flow/pekan_sce/eco.tcl). Before, they
  stopped at 0 ps of setup and the top's 2 ps of hold. The repairs that
  change wires keep their margins of 0 and 2 ps. The partition sets neither
  value, and its flow is as before.

The partition's figures equal r19's and r21's: ``--record`` wrote them
unchanged into runs/signoff.csv.

Up to routing
-------------

The clock tree stage moved the same 51 of 1,385 clock buffers as in r21,
and left the same 7 (runs/r21_closing_run.rst lists them). Global route read
setup -3.5 ps and a hold floor of 13.0 ps, and detailed routing left setup at
-13.9 ps in func and mbist, the same figures as r21's.

ECO
---

The swaps took setup to +4.5 ps in one round of 56 cells (mbist; func then
needed none) and hold to +6.1 ps with 18 cells swapped to a slower threshold: 14 skid
registers of ``u_ingress`` that launch the paths short of 6 ps, the capture
register ``u_gather.bcast_data[111]_reg``, two gates and one buffer. No cell was added, moved or resized, no net
lost its wires, and the detailed router did not run:

.. code-block:: text

   eco before func: worst setup -13.9 ps, total negative -16.1 ps, worst hold -0.0 ps, total negative -0.0 ps
   eco mbist round 0: 56 cells swapped, worst setup 4.5 ps
   eco: 18 cells swapped to a slower threshold for hold
   eco: 0 cells added, 0 removed, 0 resized, 74 swapped to another threshold voltage
   eco after func: worst setup 4.5 ps, total negative 0.0 ps, worst hold 6.1 ps, total negative 0.0 ps
   eco: nets rerouted: 0 new, 0 changed, 50099 kept their wires

Sign-off read the same +4.5 and +6.1 ps, as r21's sign-off had read the
ECO's +1.6 and +2.8 ps.

Stage times
-----------

=====================  =============  =============
stage                  sce_partition  pekan_sce
=====================  =============  =============
synthesis              30             77
floorplan, scan, grid  8, 7, 0        8, 8, 3
global placement       37             177
scan stitching         7              8
detailed placement     22             55
clock tree             91             636
global route           101            1000
detailed route         678            3695
ECO                    528            369
final, GDS, report     16, 8, 39      46, 21, 101
sign-off               680            1612
=====================  =============  =============

Times are wall seconds from each stage's log.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pekan_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same build, each level in a run of its own:

.. code-block:: text

   SIGNOFF PASS sce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pekan_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's took 1,222 s at 3 cores, the top's 1,597 s at 6.

Before and after
----------------

r19's figures are those of runs/r18_closing_run.rst and runs/r21_closing_run.rst
(r19's folder is not on this machine); r22's come from scripts/ir_summary.py,
scripts/slack_compare.py and ``make clock-report`` on r22's build. Hold is the
same in func, mbist and shift, and setup the same in func and mbist.

=================================  ==================  ==================  ==================
top figure                         r19 (release 1.0)   r21                 r22
=================================  ==================  ==================  ==================
worst VDD drop                     10.860 mV           10.860 mV           10.860 mV
                                   ``u_partition2``    ``u_partition2``    ``u_partition2``
worst VSS drop                     10.119 mV, clock    9.586 mV            9.586 mV
                                   buffers at (110.9,  ``u_partition3``    ``u_partition3``
                                   164.2) um
the hot spot's cells on VSS        10.12 mV            not read            4.73 mV
(``delaybuf_27_clk``)
worst standard cell, VSS           10.12 mV            not read            6.36 mV
                                                                           ``delaybuf_6_clk``
worst standard cell, VDD           not read            not read            6.98 mV
                                                                           ``clkbuf_2_2_0_clk``
mean drop (VDD, VSS)               2.130, 2.129 mV     2.130, 2.129 mV     2.130, 2.129 mV
setup at SS (func, mbist)          +2.5 ps             +1.6 ps             +4.5 ps
setup at TT                        +101.4 ps           +100.2 ps           +100.2 ps
setup at FF                        +150.9 ps           +148.6 ps           +148.6 ps
setup in shift (SS, TT, FF)        not recorded        not recorded        +715.5, +773.8,
                                                                           +808.8 ps
hold at FF (every mode)            +4.1 ps             +2.8 ps             +6.1 ps
hold at SS, TT                     not recorded        +39.4, +21.0 ps     +39.4, +20.9 ps
clock skew (all registers)         131.4 ps            127.1 ps            127.1 ps
mean clock arrival at SS, FF       363.0, 243.1 ps     365.4, 244.7 ps     365.4, 244.7 ps
power at TT                        141.4 mW            not read            141.5 mW
combined IR at 1.25 times          VDD 2.187%,         VDD 2.187%,         VDD 2.187%,
                                   VSS 1.947%          VSS 1.947%          VSS 1.947%
=================================  ==================  ==================  ==================

The standard-cell rows of r22 were read from the sign-off's voltage lists
(ir/VSS.voltage.csv and ir/VDD.voltage.csv), leaving out the partitions and
the SRAMs; r19's VSS figure is the hot spot itself. The eight SRAMs read at most 7.35 mV
on VSS (``u_ring.u_key_bank0``) and 7.38 mV on VDD (key bank 3).

.. image:: r22_top_ir.png

.. image:: r21_top_route.png

The map is drawn by ``make ir-maps`` on the scale of r18's (0 to 10.85 mV).
The layout picture that scripts/layout_picture.py drew from r22's final DEF
has the same bytes as r21's, shown above: the swaps keep every cell's
place.

What the table shows:

- The hot spot is gone: the clock buffers that read 10.12 mV in r19 read
  4.7 to 6.2 mV, and the top's worst VSS drop lies at the partitions' M6
  pins, as its worst VDD drop does.
- Setup at SS and hold at FF, the two figures that bind, are 2.0 ps better
  than release 1.0's, and clock skew is 4.3 ps lower.
- Setup at TT and FF is 1.2 and 2.3 ps lower than r19's, at +100.2 and
  +148.6 ps. At both corners the worst setup path runs from ``vox_in_data``
  into the skid registers ``u_ingress.u_skid.entry1[*]_reg``, and its budget
  counts from the clock arrival at a reference register near the mean
  (``u_result.g_slot[13].key[25]_reg``), which came 2.4 ps later at SS and
  1.6 ps later at FF with the moved buffers. The ECO's swaps work on the SS
  corner alone and do not reach these paths. That is a loss of timing at
  those corners, and it stays in the table.

Own checks
----------

All passed in the make and rejected their bad cases: flat timing (1,238 s),
behind (52 s), scan shift on every chain (1,030 s), memory BIST on the linked
final netlists, clean and with a fault in each SRAM type (268 s), reset,
floorplan and its cases, the GDS writer's cases, and the combined IR check
(4 s). ``make handoff`` then wrote both levels' views, and ``make
clock-report`` and ``make view-arcs`` read them for the integration notes.

Not run or open
---------------

- Setup at TT and FF is lower than release 1.0's, as above.
- The top's M7 and M8 change over the partitions' pins was not made (reason
  in runs/r17_closing_run.rst).
- No proof of the map generator rows' behind invariant.
