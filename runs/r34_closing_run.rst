r34: useful skew in the top's ECO
=================================

The change
----------

Run r29's top missed setup at SS by 35.6 ps at sign-off in func and mbist,
at row 4's ``behind`` register in the map generator. The path runs from a
window entry's key register, whose clock arrives 90 ps after ``behind``'s,
and the paths that ``behind`` launches kept 179 ps. The ECO's setup repair
stopped on RSZ-0074 before its first move, as in r28.

Commit ecab7df adds a useful-skew step to the top's ECO
(flow/pekan_sce/eco.tcl). After the threshold swaps, each register whose
data input is still short of the ECO's setup margin (0 ps) gets the
smallest of the hold cells (HB1xp67 to HB4xp67) on its clock pin that meets
the margin, as long as its own launches keep the margin and its data input
keeps the hold margin. The step runs on the setup repair's entry, inside the
global router's incremental session, so the cells are routed with the
repair's. The shared ECO script is unchanged, and so are the partition's
stage stamps.

A trial of the step on r29's routed database, without the swaps and with a
margin of -20 ps, put HB2xp67 on ``behind``'s clock pin (setup -51.3 to
-19.5 ps).

The run
-------

A clone of commit ecab7df with run r29's build of both levels copied in.
The stage stamps were remade, which ran the top's ECO and final stages
(the ECO's input flow/pekan_sce/eco.tcl changed) at the default 8 threads.
No other stage of either level ran again. ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` followed, with signoff/pending holding no row for
the top's slack.

The ECO in the run:

- Threshold swaps: 392 cells to a faster threshold, 1,274 hold cells
  trimmed to a faster threshold.
- Useful skew: two registers below 0 ps after the swaps.

  ======================================  =========  ===============  ===========  ============  ===========
  register                                cell       setup at D (ps)  launch (ps)  hold D (ps)   scan (ps)
  ======================================  =========  ===============  ===========  ============  ===========
  ``u_mapgen.g_row[4].u_row.behind_reg``  none       -51.3            210.9        74.3          39.8
  ``u_mapgen.g_row[4].u_row.behind_reg``  HB4xp67    +10.7            158.7        41.5          1.1
  ``u_mapgen.g_row[7].u_row.pointer[6]``  none       -1.2             45.2         90.0          47.7
  ``u_mapgen.g_row[7].u_row.pointer[6]``  HB1xp67    +27.1            43.1         84.4          30.9
  ======================================  =========  ===============  ===========  ============  ===========

  Figures are the ECO's estimates, setup at SS in func and mbist, launch
  and hold the worst of every mode; scan is the hold at the scan input and
  enable.
- The setup repair stopped on RSZ-0074 in both modes and was left out. The
  hold repair added one cell (three cells added in all).
- Estimate after the ECO: setup -5.5 ps in func and mbist (TNS -10.3 ps),
  shift +20.6 ps, hold +9.3 ps.
- Detailed route: DRT-1231 at ``u_result.g_slot[10].result[70]_reg/D``
  (untouched) in its third iteration, the net lost its wires and the route
  ran again, iterations 0 to 3, 855 router markers at its end; 3 nets new,
  475 changed, 54,904 kept their wires. The stage took 8,257 s.

The final stage's report on the extracted wires: setup +1.0 ps in func and
mbist (row 7's ``prefix[2]`` to ``scan_index[7]``), +20.9 ps in shift, hold
+8.1 ps.

Sign-off
--------

``sce_partition``: SIGNOFF PASS, 28 checks, with r29's figures (setup
+15.4 ps at SS in mbist, hold +10.4 ps at FF).

``pekan_sce``: SIGNOFF FAIL, 24 checks passed. Slack passed in every mode
and corner: setup +1.0 ps at SS in func and mbist (row 7's ``prefix[2]`` to
``scan_index[7]``), +19.3 ps in shift (``scan_en`` to
``u_tap.bist_sel[9]_reg/SE``), hold +8.1 ps at FF. Bench, coverage (99.316%
of lines, 99.222% of branches), mutants (29 of 30, 19 of 20 in control),
gatesim, DRC, crossings, clocks and the rest passed. Failed:

- grid (VDD and VSS each cut off at ``hold14841``), routing (one VDD to VSS
  short on M1 at 46.656, 200.610 um), LVS (two VDD to VSS shorts, VDD and
  VSS open at the same cell) and IR (no drop computed on a supply that is
  not in one piece). ``hold14841`` (HB1xp67) is the cell that the ECO's hold
  repair added, and it stands R0 on row ROW_739, whose orientation is MX. A
  query on the final database found no other cell off its row's
  orientation. The hold repair inserted it after the skew step had built
  the placer's grid, which moved it to a legal site with its orientation
  kept, and the legalizer after the repair left it so. In r29, with no grid
  built before the repair, its two hold cells stood right. Commit 6cb557b
  turns every cell to its row's orientation after the ECO's legalization;
  on r34's final database that turns ``hold14841`` and no other cell. It
  has not been laid out.
- levels: the partition's and the top's sign-off started together, since
  the top's flow was already built, and the top's check read the
  partition's emptied folder. The check alone, run afterwards on the same
  databases (``signoff run --only levels``), passed. For the same reason the
  top's power check counted each partition by its Liberty alone (50.6 mW,
  against 142.0 mW in r29 with the partition's own 22.86 mW each). Commit
  dec7c01 starts the top's sign-off after the partition's. The figures that
  ``--record`` wrote in the run are not committed; runs/signoff.csv keeps
  r29's.

Own checks
----------

In the run, beside the top's sign-off:

- ``check-flat-timing`` passed: setup +1.0 ps at SS in func and mbist,
  +19.3 ps in shift, hold +8.1 ps at FF, no unannotated driver. Its four
  bad cases were rejected for their own reasons, the one with ``scan_en``
  held in shift among them (``scan_en`` has a setup check at 0 of 16,264
  enables, at SS and FF), after commit 96f6b02.
- ``check-behind``, ``check-scan``, ``check-bist``, ``check-reset``,
  ``check-floorplan`` (top utilization 0.455, SLVT 10.3% of 55,016 cells),
  ``check-floorplan-cases``, ``check-gds-cases`` and
  ``check-partition-grid-case`` passed and rejected their bad cases.
- ``check-sparse-rows`` failed, as on the RTL since it was written: lists D
  to G and the three random-row lists at 1.0341, 1.0358, 1.2818, 1.3222,
  1.0164, 1.0327 and 1.0157 times 16n/C.
- ``check-ir-combined`` failed, since the top's IR check had computed no
  drop.

.. image:: r34_top_route.png
   :alt: pekan_sce after routing in run r34, the same placement as r29
