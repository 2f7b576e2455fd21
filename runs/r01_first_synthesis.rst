r01 and r02: first synthesis and placement at C = 8
===================================================

Both levels were synthesized with ``IC_PER_CYCLE`` = 8, the planned value, and
taken through detailed placement on the first floorplans. The partition was
counted twice, once at its first synthesis and once after the requantizer was
restructured for timing:

=====================  ==========  ============  ========  =============
level                  cells       estimate      ceiling   source
=====================  ==========  ============  ========  =============
sce_partition, first   34,378      23,000        46,000    yosys stat
sce_partition          31,328      23,000        46,000    yosys stat
pekan_sce (own logic)  61,817      16,000        32,000    yosys stat
=====================  ==========  ============  ========  =============

The partition met timing after placement (+73.6 ps in func, +18.8 ps in
mbist, 51% utilization), but at 31,300 cells it lay 36% above its estimate.
The same RTL at C = 4 synthesized to 18,400 cells with the RVT library alone.
Since 18,400 lies nearer 23,000 than 31,300 does, ``IC_PER_CYCLE`` was set to
4, the lower of the two values that the architecture accepts. A match then
takes four cycles in a partition, and the throughput limit (cycles per match
times C over 16 at most 1.01) is unchanged.

The top was 3.9 times its estimate. The map generator alone synthesized to
about 42,400 cells: nine row units of about 1,900 cells each, a window of eight
centers with per-row records, and a 20-way line-read arbiter. Placed at 82%
utilization, the top missed 941 ps by 340 ps in func and 796 ps in mbist.

Report lines (pekan_sce, 7_detail_place.log)::

   7_detail_place_mbist: worst setup slack -796.0 ps, total negative slack -2744363.4 ps
   Design area 70961 um^2 82% utilization.
   7_detail_place: worst setup slack -340.2 ps, total negative slack -517336.8 ps

Fix: C = 4 for the partition, and the map generator's window of centers cut
from eight to three and its plane table from eight entries to four, which the
four-cycle match interval allows (r03, r04).
