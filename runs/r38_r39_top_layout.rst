r38 and r39: the top with the mended map generator
==================================================

Why
---

Commit 24aef24 mended a wrong result of the map generator: a row with
dx = -1 that parks on a center sent a status in the cycle in which the issue
stage could pick the center, and the stage read the present bits that the
entry's previous center had left. Runs r36 and r37 of the RTL before it
missed setup by 185 to 198 ps after the clock tree and were stopped in
global routing. Run r38 built both levels of commit 24aef24 from an empty
build/ to judge the top's timing with the mended map generator, and was
taken on to routing once global routing ended with no overflow. Its ECO
left setup at -99.6 ps, and commit 5208da6 restructured the map generator's
compare paths, cycle for cycle as before. Run r39 laid out that RTL.

Partition
---------

The partition's RTL and flow are those of run r35. ``make partition
abstract THREADS=8`` built it from an empty build/ (routing 894 s), and its
final report read setup +22.7 ps and hold +10.6 ps. ``make
signoff-sce_partition SIGNOFF_CORES=4`` gave SIGNOFF PASS (29 checks; frozen,
antenna, rebuilt, levels and faults not applicable).

Top, to global routing
----------------------

``make build/pekan_sce/9_global_route.odb THREADS=8``. Synthesis counted
47,840 cells, 47,821 by ``signoff``'s count (ceiling 48,000). The floorplan
needed 122.7 um of the band's 125.280 um at 45%.

==================  =========  ===========  ===========================================
stage               WNS (ps)   TNS (ps)     worst path
==================  =========  ===========  ===========================================
global placement    -240.6     -64,910.6
detailed placement  -98.8;     -825.5
                    -99.8
                    (mbist)
clock tree          -92.6      -4,048.6     row 1's ``target_hot[3]`` to its ``behind``
global route        -119.2     -6,048.0     row 4's ``behind``
==================  =========  ===========  ===========================================

Global routing ended with no overflow (757,979 um of wire). Its repair
ended at -118.9 ps in mbist with 663 endpoints below zero and at -119.2 ps in
func with 585, the worst at row 4's ``behind`` in both; hold read +6.2 ps.
At the clock tree the worst path crossed 29 cells, most of them SLVT from
synthesis, and its launching register was clocked 40.9 ps after the
capturing one.

Two readings of the tree's database were made by hand, on copies, with the
platform's wire estimate (about 24 ps harsher at the worst path than the
stage's report, which estimates signal wires on M3):

- The ECO stage's threshold swap (flow/route_eco.tcl, to 6 ps at SS, buffers
  and inverters included), run on the tree's database, swapped 2,848 cells,
  raised the SLVT share from 12.3% to 16.1%, and took func from -116.6 ps
  (TNS -21,535.8 ps) to -102.5 ps (TNS -142.2 ps) with 5 endpoints below
  zero. The worst was row 4's ``behind`` from its ``z_clipped``, whose clock
  arrived 530.8 ps into the cycle against the capture's 404.5 ps.
- Registers behind clock gates were clocked 39.1 ps later than the 1,634
  registers on no gate, at the median of the 143 gates (from -135.4 to
  +54.5 ps). Row 4's bounds registers, behind ``u_bounds_gate``, were
  41.9 ps late on average.

The layout picture (runs/r38_top_route_global.png) is the global route's
database.

r38: routing and the ECO
------------------------

``make top THREADS=12``. Detailed routing (10_routed) ended with no router
marker after 4,930 s (19,873 markers after iteration 0, 2,904 after 1, 0
after 7). The ECO stage read the routed database at -108.9 ps in func and
mbist (TNS -7,231.4 ps), +116.0 ps in shift after its swaps there, and hold
+4.7 ps:

=========================================  ==========================
ECO step                                   result
=========================================  ==========================
threshold swaps (shift, mbist, func)       1,184 cells; -102.8 ps
hold swaps to a slower threshold           2 flops of the ingress
hold cells to a faster threshold           994 of 1,297
useful skew                                77 registers below 0 ps,
                                           over its limit of 20: none
setup repair (mbist, func)                 stopped on RSZ-0074 at
                                           ``u_mapgen.g_row[2].u_row.prefix[2]_reg/QN``
                                           and left out
after the repairs                          -99.6 ps (TNS -2,203.5 ps),
                                           hold +6.4 ps
=========================================  ==========================

With 77 registers below zero on the routed wires the layout could not meet
sign-off's setup, and the run was stopped in the ECO's route. Nothing of
r38 went to sign-off.

r39: the top of commit 5208da6 to global routing
------------------------------------------------

``make top THREADS=12`` on r38's partition (same RTL and flow, so its
stages did not rerun). Synthesis counted 47,673 cells, 47,654 by
``signoff``'s count (ceiling 48,000).

==================  =========  ===========  ===========================================
stage               WNS (ps)   TNS (ps)     worst path
==================  =========  ===========  ===========================================
global placement    -144.3
detailed placement  -0.6;                   
                    +0.1
                    (mbist)
clock tree          -15.4      -103.6
global route        -141.2     -9,385.6     416 endpoints below zero (func)
==================  =========  ===========  ===========================================

Global routing's repair started at -184.3 ps, at the enable of
``u_gather.u_bcast_gate``'s clock gate, ended mbist at -144.4 ps with 921
endpoints below zero and func at -141.2 ps with 416 (shift -129.3 ps). It
found 1,449 hold misses and left hold at +7.2 ps. Wire: 763,950 um. The
clock tree's largest latency was 499 ps (r38: 452.6 ps); registers behind
clock gates were clocked 40.6 ps later than the free registers at the median
of the gates, and up to 81.6 ps later.

The map generator's restructure took the clock tree's reading from -92.6 ps
to -15.4 ps, but global routing's wires and clock took it to -141.2 ps, past
r38 at the same stage. The run was stopped as routing began (the session
ended). Its stages' reports were not kept, since the machine was replaced.
