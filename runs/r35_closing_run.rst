r35: M1 to M3 spacing at every edge, and the top's spacing repair
==================================================================

The fault
---------

A build of commit ee55a2d from a clean checkout broke the kit's M3
spacing rule in the top's final GDS: two M3 edges closer than 18 nm at
(179.632, 204.644) um, in the band, which ``signoff``'s DRC did not report.

``signoff``'s DRC at ASAP7 runs the platform's KLayout deck. Its M1 to M3
spacing rules (Mx.S.1 to Mx.S.5) each drop a marker that touches an edge of
another length class: M3.S.1 (18 nm, both edges over 36 nm) drops any marker
that touches an edge of 36 nm or less, a wire's own end or a via pad's side
among them. Run by hand on two drawn cases, the deck reported nothing for two
long M2 wires 17 nm apart, whose marker touches both wires' ends, nor for an
M3 stub of 30 nm 17 nm beside a long wire (tests/cases/metal_space/long_side
and short_side). At the top it also reads only some windows of the die.

The changes
-----------

- ``make check-metal-space`` (scripts/metal_space.drc, commit cb0d49d)
  measures every M1, M2 and M3 gap under 18 nm on each level's whole GDS,
  whatever the edges' lengths, and fails on any. It prints the design rule
  manual's line-end rules (S.2 to S.5) by edge length without judging them.
  Its drawn cases run in ``.ci/run``.
- The top's spacing repair (flow/space_repair.tcl, stage 11_space_repair,
  commit 06213bb) runs the same check on the ECO's database, takes the wires
  off the signal nets at each gap under 18 nm, and routes them again with
  the clock nets' non-default rules off for that route.

The run
-------

``make all THREADS=12`` from an empty build/ at commit ee55a2d's flow built
both levels through the top's ECO stage; no stage output of an earlier run
was used. The partition's final stage then ran again with the Makefile and
flow/finish.tcl of commit 06213bb (which read the stage's input from the
Makefile) and gave the same bytes of final.odb, final.def, final.v and
final.spef, so its views and the top's stages before the ECO stood. The
top's 11_space_repair, final and GDS stages ran at commit ae1e699 (``make
top THREADS=12``).

Top stages, wall time:

======================  ============================================  ========
stage                   result                                        time (s)
======================  ============================================  ========
10_routed               0 router markers after its last iteration     3,611
10_detail_route (ECO)   see below; 850 router markers at its end      6,494
11_space_repair         2 M3 markers under 18 nm, then none           1,383
final, GDS              setup +1.0 ps (func, mbist), hold +8.2 ps     77
======================  ============================================  ========

The ECO repeated run r34's decisions: HB4xp67 on row 4's ``behind`` and
HB1xp67 on row 7's ``pointer[6]`` clock pins (useful skew), setup repair
stopped on RSZ-0074 in mbist and func, three cells added, 1,666 threshold
swaps, and DRT-1231 at ``u_result.g_slot[10].result[70]_reg/D`` in its
route's iteration 2, after which that net lost its wires and the route ran
again (iterations 0 to 3). Its orientation step (commit 6cb557b) turned
``hold14841`` to its row's orientation, and no other cell.

The spacing check on each database (scripts/metal_space.drc, gaps under
18 nm on M1 to M3, whole die):

- the top's 10_routed, streamed by hand: none;
- the top's ECO database, in 11_space_repair's first check: two markers on
  M3, both at (179.632, 204.644) um, the place of the fault, with a gap of
  15 nm;
- the top's and the partition's final GDS (``make check-metal-space``): none.

The gap is between a router patch on ``clknet_0_u_mapgen.g_slot[1]
.g_record[6].record_clock`` (``NEW M3 TAPER ( 179649 204615 ) RECT ( -9 14
9 29 )`` in the DEF, M3 from 179.640 to 179.658 um and 204.629 to
204.644 um) and the M3 pad of a VSS via stack (179.535 to 179.625 um,
204.643 to 204.677 um): they face each other over 1 nm at 15 nm. The ECO's
route reported it among its 850 markers (``Metal Spacing``, VSS and that
net, M3, bbox 179.625, 204.643 to 179.640, 204.644) and stopped after its
iteration 3 with it in place. Of the 850 markers, 301 are on M1, 547 on M2
and 2 on M3; 722 name VDD or VSS.

The first run of 11_space_repair found no signal net touching the markers,
since the path iterator that it used does not give the router's patches,
and left them. Commit ae1e699 takes the nets with wires within 50 nm of a
gap, and keeps their own non-default rules for the route. The stage then
took the wires off two clock nets, ``clknet_0_u_mapgen.g_slot[1]
.g_record[6].record_clock`` and ``clknet_1_1__leaf_u_mapgen.g_slot[0]
.g_record[7].record_clock``, and the router, with the other clock nets'
non-default rules off, ended its iteration 1 with 0 markers; the check of
round 1 found no gap. The stage ran 1,383 s.

The line-end rules that the check prints and does not judge (S.2 to S.5 by
the manual's edge lengths) count, on the top's final GDS, 12,869 S.2 and
10,222 S.4 places on M1 and 8,790 S.2 places on M3, and on the partition's
2,137, 1,196 and 1,422.

Sign-off
--------

Run by hand after the top's stages, partition first, each with
``--record``:

- ``sce_partition``: SIGNOFF PASS, 28 checks (setup +15.4 ps at SS in mbist,
  hold +10.4 ps at FF, IR 0.198%, 22.86 mW), as in r29.
- ``pekan_sce``: SIGNOFF PASS, 29 checks. Setup +1.0 ps at SS in func and
  mbist, +19.0 ps in shift, hold +8.2 ps at FF; coverage 99.32% of lines
  and 99.22% of branches; mutants 29 of 30 and 19 of 20 in control; IR
  8.06 mV (VDD) and 8.50 mV (VSS); 142.0 mW; DRC, routing, LVS and grid
  passed, with ``hold14841`` turned to its row's orientation by the ECO.

Own checks
----------

Run by hand beside the top's sign-off, each ``make`` target as named:

- ``check-metal-space``: its six cases as expected; no gap under 18 nm in
  either final GDS (partition 87 s, top 364 s).
- ``check-flat-timing``: passed (setup +1.0 ps at SS in func and mbist,
  +19.0 ps in shift, hold +8.2 ps at FF, no unannotated driver), and its four
  bad cases were rejected for their own reasons.
- ``check-scan``, ``check-bist``, ``check-reset``, ``check-behind``,
  ``check-floorplan`` (top utilization 0.455, SLVT 10.3% of 55,016 cells;
  partition 0.526, 9.9% of 18,392), ``check-floorplan-cases``,
  ``check-gds-cases`` and ``check-partition-grid-case`` passed and rejected
  their bad cases.
- ``check-ir-combined``: passed, VDD 1.503% and VSS 1.511% against 3%, and
  its bad cases were rejected.
- ``check-sparse-rows``: failed, as listed in signoff/pending: 1.0341,
  1.0358, 1.2818, 1.3222, 1.0164, 1.0327 and 1.0157 times 16n/C.

Not run in r35: ``make signoff`` as one command, ``signoff --release``,
``check-behind-proof`` and the platform deck on the top's GDS.

.. image:: r35_top_route.png
   :alt: pekan_sce after routing in run r35, the same placement as r34
