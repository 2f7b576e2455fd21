r07: partition routed to GDS
============================

``sce_partition`` taken from detailed placement (r03's RTL and floorplan)
through clock tree synthesis, global routing, detailed routing, fill and GDS,
then through a whole ``signoff run`` in every mode at SS, TT and FF. Flow at
commit 55e647d; the sign-off configuration as in that commit.

.. image:: r07_partition_route.png

Clock tree
----------

The tree builder was first given the SRAMs' clock pins, and then the SRAMs
were tried on three kinds of leaf. The hold repair after the tree shows the
cost of each:

==========================================  ==================  ====================
SRAM clock pins                             endpoints below     hold buffers added
                                            hold before repair
==========================================  ==================  ====================
on the register leaves (about 270 ps)       1,020               2,555
left to the tree builder's macro tree       820                 1,364
on the clock gates' leaves (about 100 ps)   506                 627
==========================================  ==================  ====================

The SRAMs need about 50 ps of hold on every input. On the clock gates' leaves
they are clocked about 170 ps ahead of the registers that drive them, which
covers that hold without buffers; setup into the SRAMs still closed. The flow
keeps the last arrangement (flow/clock_tree.tcl).

Results
-------

==========================  ================  =====================================
figure                      flow              sign-off
==========================  ================  =====================================
setup slack, func SS        +17.0 ps          +13.2 ps (mbist SS +0.26 ps)
hold slack, FF              +5.3 ps           +7.0 ps
clock latency, SS           about 270 ps      241 ps mean; skew 52 ps
global route overflow       0                 
router violations           0                 0
DRC markers                 not run           0 judged; 10,317 in 13 rules that
                                              stock blocks break too
wire length                 114,432 um        199,371 vias
utilization                 53%               52.8%, 2,473 um2 of cells
==========================  ================  =====================================

Detailed routing took 35 minutes on 4 threads and converged in five
iterations (2,021, 594, 371, then 10 and 0 violations).

Sign-off passed the layout checks (placement, macros, grid, routing, DRC,
LVS), equivalence, crossings, clocks, slack at every corner and the SDC
checks. It failed on two things:

- ``electrical``: 811 pins over the 320 ps slew limit, worst 4.749 ns. The net
  is the BIST access flag, ``u_bist.running_reg/QN``, which drives every SRAM
  wrapper's test mux. Every mode holds it constant by case analysis, so
  ``repair_design`` left it unbuffered. The placement stage now repairs nets
  under the shift constraints, which hold neither it nor, once released, the
  scan enable.
- ``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``power``: the bench
  did not build, because the partition's configuration did not name the top's
  SRAM models. It now does, and ``--only bench`` passes.

Not run here: IR drop and power (the bench did not build), flat timing and
the netlist simulations.

Second pass
-----------

The partition was routed again with the repair under the shift constraints,
15 ps of setup and hold margin after the tree, and the scan stitch's tie net
renamed (flow as of commit fabe12b). The whole sign-off run passed 23 checks
and recorded runs/signoff.csv:

==========================  ===================================================
figure                      sign-off
==========================  ===================================================
setup slack                 +13.8 ps (worst mode and corner)
hold slack                  +1.6 ps (mbist and shift, FF); +8.9 ps func FF
clock latency and skew      239 ps mean at SS, 49 ps skew, 31.7 ps clock slew
power at the workload       22.9 mW, of which the two SRAMs 14.3 mW (their
                            typical Liberty only, so an estimate)
static IR drop              VDD 2.32 mV (0.332%), VSS 2.34 mV (0.335%), limit
                            0.4%; worst instance u_weight_store.u_bank1.u_macro
                            on both rails
mutants                     93.3% caught, control 90%
utilization                 53.1%; SLVT 9.4% of 19,196 cells (final DEF)
==========================  ===================================================

.. image:: r07_partition_ir.png

The map shows VDD on the left and VSS on the right, from blue (no drop) to
red (2.34 mV), drawn by scripts/ir_picture.py from sign-off's
``ir/NET.voltage.csv``. The drop follows the multiplier array between the
two SRAMs, and the worst point on both rails is the east SRAM's supply pin.
Why the east SRAM reads worse than the west one was not looked into.

Still failing: ``gatesim`` (every run, from random starts, stopped on the
lock-step assertion in ``sce_result``, which judged the partitions' valid
flags before the reset had acted) and ``electrical`` (``scan_out[0]`` is
joined to logic with no buffer). Both have fixes in the RTL and the scan
stitch that are not yet signed off.
