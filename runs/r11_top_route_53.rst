r11: top global route at 53% band utilization (stopped)
========================================================

``pekan_sce`` built by ``make top THREADS=8`` from the RTL of c1095c0 with
the flow of commit 94087a8 (chains cut in tree order, HB cells for hold, LVT
clock gates) and the partition's abstract from that commit, on the r09
floorplan: a band sized at 53% of the synthesized area, 101.5 um tall.

Clock tree
----------

The tree stage left -33.3 ps of setup (TNS -1,089.4 ps), from
``u_mapgen.issue[1]_reg`` to ``u_mapgen.pick_rank[0]_reg``, whose capture
clock arrives 53 ps before the launch clock. Hold repair found 1,758 endpoints
within its 15 ps margin and inserted 18 buffers. Register clock latency at SS:
391.4 ps mean, 342.9 to 460.4 ps, standard deviation 17.0 ps (7,180 gated and
1,376 free registers at 391.3 and 392.1 ps); at FF 264.6 ps mean. The four
partition clock pins see 173.5 to 175.3 ps at SS.

Global route
------------

The derated resources left after the route adjustments and blockages:

::

  M2         Horizontal     849847        514210          39.49%
  M3         Vertical      1089159        808997          25.72%
  M4         Horizontal     824317        613786          25.54%
  M5         Vertical       917814        671759          26.81%
  M6         Horizontal     722441        489330          32.27%
  M7         Vertical       727659        495921          31.85%

The first routing left overflow, and the router was still in its extra
iterations to remove it (26 of 100 done) when the run was stopped, about 30
minutes into the stage. Its overflow figures and congestion map were not
written, since the router writes them only at the end.

Diagnosis
---------

After detailed placement the band held its standard cells at 81% of the free
area (r09), against 53% in the partition, which routes in 18 minutes with no
violation. Scan flops, repair buffers and the tree had added about half to the
synthesized area that sized the band.

Fix
---

The band is sized at 43% of the synthesized area and SRAMs, for about 65%
after placement: 124.7 um instead of 101.5 um, and a die of
260.388 x 306.180 um. The floorplan check's target follows. Run r12 routes on
that floorplan.
