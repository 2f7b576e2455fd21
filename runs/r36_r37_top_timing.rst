r36 and r37: the top's timing with the mended map generator
=============================================================

Why
---

Commit ee72546 mended the map generator's throughput on sparse lists. A
placement of that RTL, started from its own build, gave setup -954.6 ps on
one path: the seek's row select, the row's bounds, the compare of the bank
line's last key, the find and the rows' jump into their pointers, all in one
cycle. Commit 8f58d11 registered the find. Runs r36 and r37 placed the top
of commit 8f58d11 and of commit 547535f to judge the top's timing before
routing. Neither run routed; both stopped by hand.

Both runs used the flow of commit 8f58d11 (the top's band planned at 45%),
``THREADS=8`` (r37: 6 to the tree, 8 for global routing), and the
partition's abstract of an earlier build of the same partition RTL and flow.
Slack is at SS in func unless mbist is named, with ideal clocks before the
tree, from the flow's stage reports.

r36: commit 8f58d11
-------------------

``make build/pekan_sce/9_global_route.odb THREADS=8``. Synthesis counted
47,714 cells, 47,702 by ``signoff``'s count; the band needed 122.6 um of
125.280 um at 45%.

==================  ==============  ============  ============================================
stage               WNS (ps)        TNS (ps)      worst path
==================  ==============  ============  ============================================
global placement    -209.8          -66,826.2     ``finish[1]`` to row 7's ``recorded``
detailed placement  -37.8; -57.1    -616.6        key bank 3 to row 1's ``line_fill``;
                    (mbist)                       ``finish[0]`` to ``request_line``
clock tree          -198.1          -9,702.9      ``seek_sel[6]`` to row 0's ``u_line_gate``
                                                  enable
global route        -291.4 at the   --            rows' ``u_line_gate`` enables
                    repair's start
==================  ==============  ============  ============================================

Global routing ended with no overflow (768,762 um of wire, 10 minutes). Its
repair began at -291.4 ps with 1,162 endpoints below zero, the worst at row
2's line-register clock gate, and the run was stopped there.

The tree's worst path is the seek's: from ``seek_sel`` through the row's
pointer line, the seek's line, the line's written test, the bank line's
compare and the find to the enable of the rows' line-register clock gates
(``line_take``). The gate's clock arrived at 223.0 ps and the launching
register's at 410.7 ps, so the enable had 187.7 ps less than a register's
input. The layout picture (runs/r36_top_place.png) is the detailed
placement: the band's cells spread over its whole length around the SRAMs.

r37: commit 547535f
-------------------

Commit 547535f takes the compare off those enables: each line that the seek
compares goes into the served rows' line registers, found or not, the
seek's line is a register that follows a moved row a cycle late, and a seek
that finds its line is free from the next cycle. In a build of its own
(``make build/pekan_sce/8_clock_tree.odb``, then flow/global_route.tcl on the
tree's database), synthesis counted 47,701 cells, 47,682 by ``signoff``'s
count.

==================  ==============  ============  ============================================
stage               WNS (ps)        TNS (ps)      worst path
==================  ==============  ============  ============================================
global placement    -247.5          -61,615.1
detailed placement  -123.5;         -1,518.6      key bank 3 to ``seek_check``
                    -152.6 (mbist)
clock tree          -185.5          -15,932.3     key bank 3 to ``seek_check``
global route        -273.0 at the   --            key bank 3 to ``seek_check``
                    repair's start
==================  ==============  ============  ============================================

Global routing ended with no overflow (10 minutes); its repair began at
-273.0 ps with 1,105 endpoints below zero, and its first pass ended at
-190.7 ps with 882; the run was stopped in the second pass. No clock-gate enable is among the
tree's worst paths any more. An STA of the
tree's database by hand (func constraints, SS, placement parasitics, clocks
propagated; 33 ps harsher than the stage report at its worst path)
listed 727 endpoints below zero:

- the seek's line register ``seek_check``, -218.6 ps: the bank's key, the
  compare with the row's bound, the advance and the follow of the row's
  pointer, all after the bank's 240 ps clock-to-output;
- the rows' ``behind``, -209.6 ps (from a window entry's key through a hold
  buffer of 130 ps, the row's compare and the gap to the release), their
  ``record_valid``, ``arrive_finish`` and ``arrive_after`` (-187.4 to -171.9
  ps), ``pointer`` and ``scan_index`` (-156.2 and -152.0 ps), ``done`` and
  ``found`` (-146.8 and -129.7 ps), from the row's bounds through its
  compare;
- ``ready_q``, ``pick_rank``, ``issue`` and ``issued`` (-113.4 to -94.9 ps),
  the ingress's skid buffer (-93.5 ps), row 0's line-register gate enable
  (-75.3 ps) and ``request_line`` (-63.6 ps).

At the same stage run r29 (commit a882ae0) read +0.2 ps. The row paths run
through the rows' compare and hand-over logic, which commit ee72546 enlarged
(center starts, memo, parking, plane ends, the seek's offer); which of these
parts each path crosses was not read. The flow's repair at the tree did not
recover them. Yosys's longest-path pass (``ltp``) on one row, mapped to
simple gates without ABC, gave for each of four row types a longest path
that ends at ``behind`` through the row's next scan position
(``scan_after``) and its gap to the release (``after_gap``), starting from
the parking decision (dx = -1, dy = -1), the center's pass (dx = 0, dy = 0),
the plane jump (dx = +1, dy = +1) and the takeover (dx = 0, dy = -1). With 727 endpoints below zero after the tree, the run was
stopped at global routing, before detailed routing.

The layout picture (runs/r37_top_tree.png) is the tree's database: the
cells spread as in r36.

A trial at the same commit chose between the seek's line and the next after
the compare, with the follow compared for both: detailed placement read
-57.2 ps (mbist -64.8 ps) instead of -123.5 ps on the bank-to-``seek_check``
path, but ``signoff``'s size check counted 48,078 cells against its ceiling
of 48,000, and a second form of it 48,155 synthesized cells. It is not kept.
