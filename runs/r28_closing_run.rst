r28: the map generator's sparse-list repair, synthesis without ABC's buffers
=============================================================================

Trials before the run
---------------------

Each trial below ran the top's stages by ``make`` in a clone of its own, on
a copy of run r27's partition build (whose inputs were unchanged), and
stopped at the stage named. None was signed off.

========  =================================================  ==========================  ===================================================
trial     RTL and flow                                       stage reached               result
========  =================================================  ==========================  ===================================================
m28       r27's RTL, synthesis without ABC's ``buffer -c``   detailed placement          setup -87.4 ps (func), -92.7 ps (mbist); 41,486
          (commit 3524fe2)                                                               cells in synthesis against r27's 47,130
p28       the map generator branch merged with main at       clock tree (stopped)        setup -123.8 ps at detailed placement, -187.0 ps
          3524fe2, the same synthesis                                                    (TNS -17,394 ps) after the tree; 42,595 cells
p28b      the same branch with ABC's buffering as in r27     floorplan, then detailed    48,438 cells; the floorplan refused the band
          (commit ba5f2e4)                                   placement                   (126.137 um needed at 43%, 125.280 um fixed);
                                                                                         at 43.7%, set by hand in the clone, setup -2.0 ps
                                                                                         (func) and 0.0 ps (mbist) at detailed placement
========  =================================================  ==========================  ===================================================

The cell counts are Yosys's, with the four partitions and eight SRAMs among
them. In m28 the worst paths ran from map generator row registers to
``u_mapgen.request_line`` through chains of LVT OR gates, and in p28 from key
bank 0's read data to the new skip marks (``u_mapgen.g_slot[*].skip_q``).
With ABC's buffering the same branch placed within 2.0 ps of r27 (+0.2 ps),
its worst paths from the plane table's ``jump_seq`` to the rows' ``behind``.
So ABC sizes the logic well only with its own buffers, while placement
removed those buffers first thing (5,650 in r27's top). Synthesis now keeps
ABC's script and drops its buffers after mapping (commit caae682): the
netlist written is then the one that placement started from, and the map
generator with the row walker and a window of four centers counts 44,572
cells, its band needing 124.5 um of the fixed 125.280 um at 43%.
