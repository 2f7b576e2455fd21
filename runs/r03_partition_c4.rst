r03: partition at C = 4
=======================

``sce_partition`` synthesized to 20,212 cells at C = 4 with LVT flops, LVT and
SLVT logic (18,368 LVT, 22 RVT, 1,820 SLVT: 9.0% SLVT), against the estimate of
23,000. The outline came from 53% utilization at 1.4:1:

.. code-block:: text

   cells 2523 um2, macros 3112 um2, core 121.554 x 87.480 um, die 123.714 x 89.640 um

The two weight SRAMs sit in the north corners with their pin edges toward the
logic (MY on the west, R0 on the east), and the signal pins lie on the south
edge, the band side, in its east half. The multipliers and adder trees fill the
middle between the SRAMs.

.. image:: r03_partition_place.png

After global placement, scan stitching (two chains of 881 flops) and detailed
placement with repair, the worst setup slack was +87.6 ps in func at SS with
ideal clocks, at 52% utilization, within the target of -47 ps. The critical
path runs from ``u_mac_array.slice`` through a multiplier into the product
register.

The early sign-off on the placed database (``signoff run
signoff/sce_partition.toml --early build/sce_partition/6_scan_stitch.odb``)
passed lock, placement (taps), sdc, constrained and exceptions in all three
modes, once the partition's port budgets were given in its configuration.

Not yet run at this level: clock tree, routing, hold, extraction, power and IR.
