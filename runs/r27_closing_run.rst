r27: the TAP's update edge, BIST fail bits across a core reset, scan_en timed in shift
======================================================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 02dd39a, in a new
clone with an empty build/ folder, started at 02:50, with no stage started
by hand. When this record was written (06:20) the own checks after flat
timing had not ended. The
clone was fast-forwarded during the run: to 300e063 in the top's detailed
route (the top's ECO script, below) and to 61b80e7 before the own checks
(the behind check, which now counts a run whose only failures are the listed
sparse-list misses). The own checks' make then ran the partition's ECO again
with the new script, which wrote the same bytes (MD5 fa4e81a7...), so no
later stage ran again. The partition's sign-off ran without the
locked limits beside it (no lock folder was reachable from the clone at
that moment); ``signoff run --only lock`` then passed on the same clone, and
the partition's ``--release`` run (2 cores) compared them. Beside the run, at
2 cores, ran the function checks on a copy without the sparse lists' run
(below) and map generator work on another branch.

Changes from release 1.3 (run r25)
----------------------------------

RTL (commit 19ef084):

- ``sce_tap``: the instruction register loads on the falling edge of
  ``tck`` in Update-IR, and BIST_CTRL's run and select bits on the falling
  edge in Update-DR, with a plain enable instead of a clock gate. The run
  therefore starts while ``tap_tck`` is stopped low in Update-DR. The chain
  of ``tap_tck`` holds 22 more falling-edge flops, which the stitching puts
  at its head.
- ``sce_bist``: the fail register and its clock gate have no reset, so a
  core reset clears ``done`` and leaves the fail bits of the last run, and a
  ``done`` that ``tck`` still reads for two edges comes with its own bits.

Constraints and flow (commits 0ab9ace, d760a24, 02dd39a):

- Shift holds only ``scan_mode``. ``scan_en`` is timed with its 4 ns budget
  to the SE pin of every scan flop and the test enable of every clock gate,
  and the functional paths are timed at the shift period. The partition's
  timed endpoints went from 12,337 to 14,121.
- The timing views are written from func with ``scan_en`` free, so that
  they carry its setup and hold (at SS the partition's view gives 568.0 ps
  of setup and 206.5 ps of hold at ``scan_en``).
- A mode change in the flow takes back the case analysis on ``scan_en`` and
  ``scan_mode``; without it, the flow's shift kept func's ``scan_en`` at 0.
- The partition gives ``scan_en`` a port buffer at scan stitching, as the
  top does.
- The clock gates' library arcs are no longer mended, since no mode holds
  ``scan_en`` at 1.
- Flat timing fails when ``scan_en`` misses a setup or hold check at any SE
  pin in shift; its new bad case holds ``scan_en`` at 1.

Bench (commits 12e0d0b to f75a1df, 8db5971): runs ``sparse_grid,sparse_scatter``
(lists A, B and C held to 1.01 times 16n/C), ``tck_stop,status_reset``
(tck stopped low in Update-DR, and core resets 2 to 40 ns before the
Capture-DR edge of a BIST_STATUS scan, for each SRAM type), a 32-bit scan of
BIST_STATUS in ``bist_fault``, and cases chained in one run to stay within
twelve runs.

The runs before it
------------------

Run p26 (commit 0ab9ace, the partition and its views only, 4 threads)
gave the partition's routed and final databases, and sign-off's timing
checks on them failed hold in shift at SS, TT and FF (-6.8, -7.8 and -7.8
ps) from ``scan_en`` to the SE pins of ``u_requant.g_result[3]``:

.. code-block:: text

   fail hold/shift/TT: -0.007827 ns (at least 0), scan_en to u_requant.g_result[3].group[3]_reg/SE; 11 of 5858 endpoints miss, by 0.03259 ns in all

The flow's own shift report read +13.4 ps, because ``use_mode`` read the
shift constraints on top of func's and kept func's ``scan_en`` at 0. With
``use_mode`` mended, an OpenROAD session on p26's final database read
-6.82 ps at the same SE pin, as sign-off did.

Run r26 (commit d760a24) was stopped in the top's
global route after the partition's sign-off failed one check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 130 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Its shift hold repair had put delay cells on the port's own net and left
``u_requant.g_result[1].u_result_gate.u_icg`` on the pin. Every other check of
that partition passed, hold in shift among them. Commit 02dd39a gives the
partition's ``scan_en`` a port buffer at scan stitching; in r27 the stitching
log reads "3 scan inputs buffered beside their pins".

The top's ECO
-------------

At the top's global route, shift read -33.0 ps at SS from ``scan_en`` to
``u_tap.bist_sel[9]_reg/SE``, a falling-edge flop of ``tap_tck``: the 4 ns
budget and the port buffer's tree of 15 buffers (1.3 ns) against half the
10 ns shift period. Commit 300e063 lets the ECO's threshold swaps run in
shift before mbist and func, and was fast-forwarded into the run's clone
during the top's detailed route. The partition's ECO had run with the earlier
script; in a copy of r27's partition build, the ECO stage with the new
script swapped nothing in shift and wrote a 10_detail_route.odb with the
same MD5 sum (fa4e81a7...), so a clean make of commit 300e063 builds the
same partition. After detailed routing shift read +26.3 ps, and the swaps
found nothing in it. The ECO's swaps and repair left func at +1.4 ps on the
extracted wires, then 298 nets were rerouted in the two iterations that the
top's route is bounded to, which ended with 1,360 router markers:

.. code-block:: text

   eco before func: worst setup -32.9 ps, total negative -354.6 ps, worst hold 9.3 ps, total negative 0.0 ps
   eco before mbist: worst setup -32.9 ps, total negative -354.6 ps, worst hold 9.3 ps, total negative 0.0 ps
   eco before shift: worst setup 26.3 ps, total negative 0.0 ps, worst hold 9.3 ps, total negative 0.0 ps
   eco shift round 0: 0 cells swapped, worst setup 26.3 ps
   eco mbist round 0: 302 cells swapped, worst setup -6.9 ps
   eco mbist round 1: 7 cells swapped, worst setup -6.0 ps
   eco mbist round 2: 8 cells swapped, worst setup -3.1 ps
   eco mbist round 3: 2 cells swapped, worst setup -3.1 ps
   eco mbist round 4: 0 cells swapped, worst setup -3.1 ps
   eco func round 0: 0 cells swapped, worst setup -3.1 ps
   eco trim: 1508 of 1622 hold cells swapped to a faster threshold, 0 taken back, worst hold through them 10.275669 ps
   eco after func: worst setup 1.4 ps, total negative 0.0 ps, worst hold 6.3 ps, total negative 0.0 ps
   eco after mbist: worst setup 1.4 ps, total negative 0.0 ps, worst hold 6.3 ps, total negative 0.0 ps
   eco after shift: worst setup 26.3 ps, total negative 0.0 ps, worst hold 6.3 ps, total negative 0.0 ps
   eco: nets rerouted: 1 new, 298 changed, 50817 kept their wires

Sign-off
--------

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 416 s
           fail setup/func/SS: -0.001264 ns (at least 0), u_mapgen.g_slot[0].status_q_reg/QN to u_mapgen.g_row[0].u_row.behind_reg/D; 1 of 18705 endpoints miss, by 0.001264 ns in all
   FAIL  lvs          6 of 7 items passed, 470 s
           fail shorts: 2 shorts: VDD to net10775, net10412 to net9769
   FAIL  routing      4 of 9 items passed, 1440 s
           fail rules/Short/M2: 1 in build/signoff/pekan_sce/routing/violations.txt: net10412 and net9769 at 116.050 198.261 um
           fail rules/Short/M3: 1 in build/signoff/pekan_sce/routing/violations.txt: VDD and net10775 at 201.329 198.450 um

The partition gave ``SIGNOFF PASS`` (27 checks) in the make, ``signoff run
--only lock`` passed on the same clone, and ``signoff run --release`` passed
with 29 checks. The top gave ``SIGNOFF FAIL pekan_sce (not signed off): 22 passed; failed:
routing, lvs, slack; open: bench, coverage, mutants, gatesim``. Its bench, coverage, mutant and gate
simulation checks are open on the sparse lists' run (signoff/pending).
Besides them, the top failed setup at SS by 1.3 ps on one path in func and
mbist, and LVS and routing on two shorts and three end-of-line markers at
two places of the rerouted nets: the ECO's estimate did not hold once its
nets were rerouted, and the router's two iterations did not clear its
markers. DRC and crossings passed with the falling-edge launch of the BIST request
and select, and equivalence, electrical, clocks, constraints and IR drop
passed. Both failures need a new ECO round on r27's routed database, which
this run did not make.

Flat timing, one of the own checks, failed in func and mbist at SS:
``scan_in[0]`` to the SI pin of ``u_partition0``'s first chain flop reads
-75.5 ps, through a 440.6 ps delay cell (``hold2709``, HB4xp67) that the
partition's shift hold repair put behind its new port buffer. Func counts
the input's 376 ps budget from the top's mean clock arrival (396.7 ps at
SS), 226 ps after the partition's clock pin. The scan inputs are not
sampled in func, but the constraints time them there; sign-off's top, on
the partition's view, did not report the path. In shift the check passed,
and ``scan_en`` reached all 15,900 SE pins of both levels with +27.8 ps of
setup at SS and +26.2 ps of hold at FF.

Figures
-------

=================================  =====================  =====================
top figure (sign-off)              r25 (release 1.3)      r27
=================================  =====================  =====================
setup at SS (func, mbist)          +7.3 ps                -1.3 ps
setup at TT (func, mbist)          +105.7 ps              +118.5 ps
setup at FF (func, mbist)          +152.5 ps              +159.2 ps
setup in shift at SS               +713.6 ps              +27.8 ps
setup in shift at TT               +771.8 ps              +210.6 ps
setup in shift at FF               +806.8 ps              +322.3 ps
hold at FF (every mode)            +6.1 ps                +6.1 ps
hold at SS (every mode)            +30.9 ps               +30.5 ps
hold at TT (every mode)            +21.7 ps               +21.0 ps
=================================  =====================  =====================

Setup in shift now includes ``scan_en`` to the falling-edge flops of
``tap_tck``, half a shift period after its 4 ns budget, which sets the
figure; r25 held ``scan_en`` constant. The partition read setup +21.5 ps
(mbist, SS; r25 +15.8 ps) and hold +12.7 ps (FF; r25 +13.3 ps), and its timed
endpoints went from 12,337 to 14,121.

Function checks beside the run
------------------------------

Sign-off's function checks need every bench run to pass, and the sparse
lists' run fails (signoff/pending). On a clone of commit 8db5971 whose bench
list left that run out (``signoff run --only design,bench,coverage,mutants
-j 2``), bench passed 15 of 15 items, coverage reached 100% of lines and
99.66% of branches (584 of 586; the two are else arms in ``sce_requant``),
and 28 of 30 mutants and 19 of 20 in control were caught. The survivors are
17, 29 and 98, as in release 1.3; mutant 110 (``select_status`` stuck at 0
in the data register's shift entry) survived one earlier draw and is caught
by the 32-bit BIST_STATUS scan of ``bist_fault``.

Not run or not checked
----------------------

- ``signoff run --release`` at the top: it requires that nothing be open,
  and four items are.
- ``make clock-report``, ``hold-moved``, ``view-arcs`` and ``handoff`` on
  this build; doc/integration.rst keeps r25's clock arrivals, supply table
  and view arcs, and says so.
- The map generator's repair of lists A, B and C.
