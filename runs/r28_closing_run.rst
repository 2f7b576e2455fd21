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

The run
-------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 972e095, in a
new clone with an empty build/ folder, started at 07:52. The clone was
fast-forwarded twice: to 6b944d4 during the partition's views (bench list
of ``core_reset``, documents and formal notes, no stage input), and to
b569833 after the top's ECO had stopped (below). Beside it ran the top's
function checks and bench work at two or three cores.

Changes from run r27
--------------------

- RTL (commit 673af68): the map generator's plane scout, the skip of
  dx = -1 rows beside empty planes, the pass of the center's own row, shared
  plane hits, the row walker for the row with dx = 0, dy = +1 and a window of
  four centers (Coordinate bank schedule).
- Synthesis drops ABC's buffers after mapping (commit caae682), at both
  levels.
- The top's func and mbist constraints free ``scan_in[10:0]`` from setup,
  with hold kept, and flat timing checks that such a port reaches only scan
  flops' SI pins (commit 2d479e7).
- The top's ECO route ends after iteration 3 instead of 1.

Partition
---------

Stage times in seconds: synthesis 25, placement 63, tree 88, global route
84, detailed route 750, ECO 910 (in the second make, with the same bytes
written as in the first; the final stage's stamp did not change), views 13
to 15 each. 16,816 synthesized cells (20,210 with ABC's buffers in r27).
``signoff`` gave SIGNOFF PASS with 28 checks: setup +15.4 ps (mbist, SS),
+23.2 ps (func, SS), hold +10.4 ps (FF), shift setup +5.108 ns, skew 52.3
ps, IR drop 0.198%, power 22.86 mW, 30 of 30 mutants and 18 of 20 in
control, 100% of lines and 98.58% of branches, 0 DRC violations.

Top
---

Stage times in seconds: synthesis 77, placement 190, detailed placement 78,
tree 594, global route 1,369, detailed route 3,830. 44,560 synthesized cells.
The floorplan's band needed 124.5 um of 125.280 um at 43%.

===================  ===========  ===========  ==============
stage                func (ps)    mbist (ps)   TNS func (ps)
===================  ===========  ===========  ==============
global placement     -126.6                    -10,160.5
detailed placement   -9.6         -16.0        -33.3
clock tree           -44.6                     -2,124.9
global route         -109.6       -109.6       -3,215.6
extracted, routed    -117.5       -117.5       -2,434.1
===================  ===========  ===========  ==============

Shift read -237.4 ps at global route and -181.3 ps on the extracted wires,
from ``scan_en`` to the falling-edge flops of ``tap_tck``
(``u_tap.bist_sel[*]``, -138.1 ps in a query on the global route's
database), whose check falls half a shift period after the 4 ns budget.
Global routing ended with no overflow, and the detailed route with no
router marker after its repair iterations.

In func and mbist the worst path at global route ran from
``u_mapgen.g_row[3].u_row.record_slot[0]_reg`` to the enable of row 5's
``u_recorded_gate``: 815 ps of logic and wire, the last net of 30 fF with a
215 ps slew, launched at 426.7 ps of clock latency against 272.4 ps at the
gate. The other worst endpoints are the enables of rows 2, 3 and 6's gates
and ``u_mapgen.request_line``, from row registers. In r27 these paths were
within a few ps.

The ECO's threshold swaps (321 cells, 1,190 hold cells to a faster
threshold) met shift (+85.4 ps) and left func and mbist at -92.0 ps. Its
setup repair then stopped on RSZ-0074 at ``place7297/Y`` before its first
move, and the make stopped. With the repair left out on that error (commit
b569833), the stage was started again at 11:01 from the same routed
database.

The second ECO attempt routed 4 new and 501 changed nets and ended with 2
router markers. The top's sign-off then gave SIGNOFF FAIL: 27 checks passed,
crossings and slack failed. The crossings failure and the own checks' logs
(flat timing failed) were not read before this record was written.
