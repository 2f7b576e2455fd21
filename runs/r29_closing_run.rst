r29: registered arrivals at the window, the recorded-key gate on the overflow read
==================================================================================

The change
----------

Run r28's top missed setup by 117.5 ps at SS in func and mbist on its
extracted wires. Its worst paths ran from the map generator rows'
``record_slot`` and ``record_valid`` registers through the window's finish
(a two-bit slot compare of every row's record against the oldest center),
the overflow release's ``forced_ready`` and ``forced_apply``, to the enables
of the rows' ``recorded`` clock gates, to ``request_line`` and to the rows'
``behind``. A query on r28's routed database (before the ECO) listed 92
endpoints below zero, the worst of them those gate enables (-117.5 ps),
``request_line`` (-88.5 ps), ``behind`` (-56.5 ps) and the rows' copy of the
release (-35.2 ps), each from ``record_slot`` of row 0 or 3.

Commit a882ae0 changes the RTL, cycle for cycle as before:

- Each row registers, beside its record and status, whether they are for
  the oldest center's entry or for the entry after it, against the oldest
  center as the row sees it. The window takes one of the two bits by its
  registered ``finished_last``, so its finish needs no slot compare.
- The ``recorded`` gate of each row opens on the overflow read (``freeze``, a
  register), which holds in every apply cycle, and the key register takes the
  key only in the apply cycle: its enable is a register, and the apply
  reaches a mux at a flop instead of a clock gate's enable.

Two simulation assertions state the equivalence: the registered arrivals
equal the records' at the oldest center, and no apply falls outside the
overflow read. Both fired on bad RTL (the arrival mux stuck on its after
input; the check's freeze held low), and the map generator's unit bench gave
the same cycles as before on all 23 cases. Commit 04e3334 lets them check
only once a reset has been seen (below).

The same commit lists ``scan_in`` into the partitions as a static crossing in
func and mbist, where the scan inputs are free from setup; r28's crossings
check had failed on those eight inputs. A check of crossings alone on r28's
databases with the entry passed.

Function checks on a882ae0 (``signoff run --only
lock,design,bench,coverage,mutants`` beside the run): every bench run
passed, coverage 99.313% of lines and 99.218% of branches, mutants 29 of 30
and 19 of 20 in control (survivors 17 and 98, as before). ``make
check-behind`` passed on 12 bench runs and rejected its bad case.

The run
-------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit a882ae0 in a new
clone, started at 15:23, with run r28's partition build copied in; the
partition's stage stamps were remade and equalled r28's, so no partition
stage ran again. The top's synthesis counted 45,362 cells (r28 44,560), and
the floorplan's band needed 125.3 um of 125.280 um at 43%.

The partition's sign-off in the run failed on gatesim only: the bench with
every register started at one stopped on the arrival assertion at 1 ns, in
the first cycle, before any reset had reached the map generator. Commit
04e3334 guards both assertions by a reset seen; synthesis of the top on it
wrote the same netlist byte for byte as on a882ae0. The clone was
fast-forwarded to 04e3334 at 17:02, with the top in detailed routing, and
the partition's sign-off was run again (``make signoff-sce_partition
SIGNOFF_FLAGS=--record``): SIGNOFF PASS, 28 checks, with the figures of r28.

Stage times of the top in seconds: synthesis 81, floorplan 10, power grid 60,
placement 212, detailed placement 103, tree 707, global route 1,188,
detailed route 3,976.

===================  ===========  ===========  ==============
stage                func (ps)    mbist (ps)   TNS func (ps)
===================  ===========  ===========  ==============
global placement     -157.6                    -29,265.3
detailed placement   -2.9         0.0          -7.0
clock tree           +0.2         +0.2         0.0
global route         -49.0        -49.0        -886.9
extracted, routed    -51.3        -51.3        -382.0
ECO (estimate)       -47.2        -47.2        -48.4
===================  ===========  ===========  ==============

Shift read -37.6 ps at global route and +20.6 ps on the extracted wires.
Global routing ended with no overflow, and the detailed route with no
router marker.

A query on the routed database (before the ECO) listed 48 endpoints below
zero, against r28's 92: row 4's ``behind`` (-51.3 ps), the enable of row 7's
``u_line_gate`` (-41.3 ps), input paths into the ingress skid buffer (-18.7
ps and less) and row registers (-18.1 ps and less). None runs through the
window's finish any more.

- Row 4 (the center's own row) ``behind``: 16 levels from a window entry's
  key (``g_slot[0].key_q``) through the own-row pass (next z against the
  center's, the count of candidates passed, the pointer plus that count)
  and the release gap. The key register's clock arrives at 431.6 ps and
  ``behind``'s at 341.8 ps: 90 ps of the miss is the tree's skew between the
  window entries' gated registers and the row.
- Row 7's line gate: from the row's ``scan_index`` through the compare of
  the bus line with the scan line, with two OR4x1 cells driving 14 to 15 fF
  at 156 to 165 ps of slew; the gate's clock arrives 156 ps before the
  launching flop's.

The ECO's threshold swaps (380 cells, and 1,274 hold cells to a faster
threshold) left func and mbist at -47.2 ps with two endpoints below zero.
Its setup repair stopped on RSZ-0074 in both modes (``place11488/Y`` in
mbist, ``place11479/Y`` in func) before its first move and was left out.

Trials on the ECO's setup repair
--------------------------------

Both ran the ECO script up to its setup repair, in an OpenROAD run of three
threads, on run r28's routed database (where the repair had stopped on
RSZ-0074 at ``place7297/Y``), and neither was kept.

- e29a: on RSZ-0074, estimate the changed nets by placement and repair
  again. The second repair stopped on GRT-0703 (no routing segment at a pin)
  after a few pin swaps.
- e29b: on RSZ-0074, mark the net named in the message, and its driver,
  don't-touch and repair again (the message read from the repair's log by
  ``tee``). The repair stopped on the next net (``_11890_``), and then again
  on the first: don't-touch does not keep the repair from building that net's
  tree.

Useful skew at row 4's ``behind``
---------------------------------

Queries on the routed database (before the ECO), with one cell inserted on
the clock pin of ``u_mapgen.g_row[4].u_row.behind_reg`` next to it and the
clock net estimated by placement (the rest on the extracted wires):

==============  ===============  =================  ============  =============
cell            setup at D (SS)  setup from Q (SS)  hold D (FF)   hold SI (FF)
==============  ===============  =================  ============  =============
BUFx2 (RVT)     -32.0            +234.6             66.5          32.6
HB1xp67 (RVT)   -29.0            +229.8             64.8          30.5
HB2xp67 (RVT)   -15.1            +214.1             56.9          22.4
HB3xp67 (RVT)   -0.5             +197.3             48.6          14.1
HB4xp67 (RVT)   +15.3            +178.9             39.6          5.1
==============  ===============  =================  ============  =============

Without the cell, setup at D reads -51.3 ps on the same wires. The same
setup holds in func and mbist; shift is met by nine ns. With HB4xp67
the endpoint meets setup with 15 ps, the paths it launches keep 179 ps, and
hold at its scan input keeps 5 ps at FF, above which the ECO's hold repair
would have to go. Such a clock delay, as a scripted step of the ECO, or RTL
that takes the own-row pass off the ``behind`` path, would meet this
endpoint. Neither was made in this run: the ECO had started before these
queries, and a second detailed route with sign-off after it would not have
ended before this record was written.

Sign-off
--------

The ECO's detailed route stopped on DRT-1231 in its iteration 2 at an
untouched pin (``u_result.g_slot[10].result[70]_reg/D``); the stage took the
wires off that net and routed again, four iterations, ending with 849 router
markers (ECO stage 6,138 s). The final stage's report read setup -35.6 ps at
SS in func and mbist, +20.9 ps in shift, and hold +8.1 ps.

The top's sign-off gave SIGNOFF FAIL: 27 checks passed, among them DRC (258
rules), LVS, routing, gatesim (24 runs), bench, coverage (99.316% of lines,
99.222% of branches), mutants (29 of 30, 19 of 20 in control), IR drop
(1.151% on VDD, 1.214% on VSS), power (142.0 mW at TT on the power virus)
and clocks. Setup at SS was open under its pending rows: -35.6 ps in func
and mbist, 3 endpoints, the worst from ``u_mapgen.g_row[4].u_row.target_hot[1]_reg``
to row 4's ``behind``. Crossings failed only on the pending row that listed
r28's crossings failure; with that row taken out, a run of the crossings and
slack checks alone on the same databases passed crossings and left slack
open. Hold read +8.1 ps at FF, and sign-off counted 45,350 synthesized cells.

Flat timing (``make check-flat-timing``) failed on the same setup (-35.6 ps
in func and mbist at SS) and passed shift and every mode at FF. Three of
its bad cases were rejected for their own reason; the one with ``scan_en``
held at 1 in shift stopped on an error of the check's script (no ``clk``
arrival at the reference register under that case), which the check reports
as rejected for another reason. ``make check-behind`` passed and rejected its
bad case. The scan flush of both levels' final netlists, the BIST on the
linked final netlists, the reset check, the floorplan check (top utilization
0.455, SLVT 10.3% of 55,015 cells), the GDS cases and the partition grid
case passed and rejected their bad cases. The combined IR check read 1.503%
on VDD and 1.511% on VSS, and passed.
