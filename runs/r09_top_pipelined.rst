r09: top with the pipelined map generator
=========================================

``pekan_sce`` synthesized from the RTL of commit c1095c0 (map generator rows
that compare only their own line register, a registered key-bank address, the
ingress decoding from a register) and placed on the floorplan and grid of r06,
with the partition's abstract from r07. Flow as of commit c20a257, through
detailed placement::

   make build/pekan_sce/7_detail_place.odb THREADS=4

.. image:: r09_top_place.png

=============================  ================  ================
figure                         r04               r09
=============================  ================  ================
logic cells (sign-off count)   44,517            41,448
registers                      8,575             8,634
worst slack, global placement  -473.8 ps         -108.9 ps
worst slack, func              -295.1 ps         -6.7 ps
total negative slack, func     -97,512 ps        -15.7 ps
worst slack, mbist             -285.1 ps         0.0 ps
band utilization               81%               81%
SLVT share (placed cells)      9.0% (synthesis)  7.6%
=============================  ================  ================

The worst path now runs from the plane table's ``jump_seq`` register to a
row's ``behind`` flag, 896 ps of arrival against 889 ps required. The row
loop itself closes, and the key-bank address and the voxel port have more
than 50 ps to spare. The floorplan check passed on this placement: ingress at
x = 46.0 um, gather at 98.2 um, result buffer at 241.5 um, channels of
10.8 um, chains 8 to 10 of 2,852 flops and chain 11 of 78.

The placed slack meets the -47 ps target, but leaves nothing for the clock
tree and routing, and the top's clock tree (r08) still needs more hold
buffers than the flow allows. The early IR run was not repeated on this
placement, and the top was not taken past detailed placement.
