Pekan-SCE integration
=====================

Pekan-SCE is delivered as the hard block ``pekan_sce``, built in ASAP7 for a
941 ps clock (1.0625 GHz) at the slow corner (SS, 0.63 V, 100 C). It holds
four copies of the hardened partition ``sce_partition`` and eight SRAMs of its
own, measures 260.388 x 306.720 um, routes its signals on M1 to M7 and takes
its supply from bumps on M9. An SoC that carries two engines places two
instances of the same block, each with its own bumps, clock, resets and test
connections.

The figures below come from the final databases of run r25 (RTL of c1095c0),
the closing run of release 1.3, in which both levels pass sign-off, unless
another run is named. Release 1.3 differs from release 1.2 (run r23) in the
top's power grid, which lays the partitions' own M7 straps over their supply
pins, and in the top's ECO, which may also swap buffers on short setup paths
to SLVT. Release 1.2 differs from release 1.1 (run r22) only in the top's
ECO, which swaps delay cells of the hold repair that hold no longer needs to
a faster threshold, and release 1.1 from release 1.0 (run r19) only in the
top's clock placement and the threshold swaps of its ECO. The partition is
the same in all four.

Ports
-----

Every port budget counts from the mean clock arrival at the top's own
registers of the port's clock, called the reference edge here (see Clocks). An
input budget is the latest time after the reference edge at which the signal
may reach the pin. An output budget is the time that the SoC may take after
the pin, up to the next reference edge. The earliest arrival is 0 ps in every
case, so a signal launched by the SoC at the reference edge must not reach the
pin before that edge. Each port is timed with a BUFx4_ASAP7_75t_R driving it
and a 10 fF load.

Registers are named as in run r15's final netlist, and ``[*]`` stands for
every bit.

Voxel input stream (west edge, M4)

==============  ===  =====  ======  =======================================================
port            dir  width  budget  registers
==============  ===  =====  ======  =======================================================
vox_in_valid    in   1      612 ps  ``u_ingress.u_skid.in_ready_reg``, ``count[*]_reg`` and
                                    ``write_pointer_reg``, ``u_ingress.port_taken_reg``
vox_in_data     in   160    612 ps  ``u_ingress.u_skid.entry0[*]_reg`` and ``entry1[*]_reg``
                                    (a two-entry skid buffer), ``u_ingress.port_type[*]_reg``
                                    (bits 159:156)
vox_in_ready    out  1      612 ps  ``u_ingress.u_skid.in_ready_reg``
==============  ===  =====  ======  =======================================================

Result stream (east edge, M4)

==============  ===  =====  ======  =======================================================
port            dir  width  budget  registers
==============  ===  =====  ======  =======================================================
res_out_valid   out  1      425 ps  ``u_result.res_out_valid_reg``
res_out_data    out  160    425 ps  ``u_result.res_out_data[*]_reg``, except bits 157:156,
                                    which are constant 0
res_out_ready   in   1      425 ps  ``u_result.res_out_valid_reg``, ``send_pointer[*]_reg``,
                                    ``read_pointer[*]_reg``, ``flagged_count[*]_reg``,
                                    ``flagged_sent_reg``, the three status bits and the
                                    enable of the output register's clock gate
==============  ===  =====  ======  =======================================================

Test access port (south edge, M5) and resets (west edge for ``rst_n``)

==============  ===  =====  ============  =======================================================
port            dir  width  budget        registers
==============  ===  =====  ============  =======================================================
tap_tms         in   1      8 ns          ``u_tap.state[*]_reg`` (one-hot, 16 flops)
tap_tdi         in   1      8 ns          ``u_tap.ir_shift[3]_reg``, ``u_tap.dr_shift[0]_reg``,
                                          ``[16]`` and ``[31]``
tap_tdo         out  1      8 ns          ``u_tap.tdo_reg``, on the falling edge
rst_n           in   1      see below     ``u_core_reset_sync.stage1_reg`` (clk)
tap_trst_n      in   1      see below     ``u_tap_reset_sync.stage1_reg`` (tap_tck) and
                                          ``u_tap_reset_clk_sync.stage1_reg`` (clk)
==============  ===  =====  ============  =======================================================

The test port's budgets are 40% of the 20 ns period of ``tap_tck``. The resets
are asynchronous. Inside the block each reaches only the first stage of its
synchronizers, within 941 ps of the pin and with no hold check.

Scan (south edge, M5)

==============  ===  =====  ============  =======================================================
port            dir  width  budget        registers
==============  ===  =====  ============  =======================================================
scan_en         in   1      4 ns          every scan flop and clock gate
scan_mode       in   1      4 ns          none
scan_in[10:0]   in   11     4 ns          the first flop of chains 0 to 10
scan_out[10:0]  out  11     4 ns          the last flop of chains 0 to 10
scan_in[11]     in   1      4 ns          ``u_tap.tdo_reg``, on the falling edge of ``tap_tck``
scan_out[11]    out  1      4 ns          the last flop of chain 11
==============  ===  =====  ============  =======================================================

The scan budgets are 40% of the 10 ns shift period. ``scan_en`` is timed in
shift to the SE pin of every scan flop and the test enable of every clock
gate, and the timing views carry its setup and hold. In the functional modes
``scan_out`` shows the last flop of each chain and is not timed, and
``scan_in[10:0]`` is timed for hold only, since with ``scan_en`` at 0 no flop
takes it.

Clocks
------

=======  ===================  =========  ================================================
clock    func and mbist       shift      domain
=======  ===================  =========  ================================================
clk      941 ps (1.0625 GHz)  10 ns      everything except the test access port
tap_tck  20 ns (50 MHz)       10 ns      the test access port and scan chain 11
=======  ===================  =========  ================================================

The two clocks are asynchronous. Every signal that crosses between them is
synchronized or qualified inside the block, so the SoC times each port
against its own clock only. The block's constraints carry 28 ps of setup and
8 ps of hold uncertainty on both clocks.

Each clock is distributed by the block's own tree from its pin. The SoC
clocks its registers at these ports at the reference edge, that is the
arrival of its clock at the pin plus the mean insertion delay of the
registers below. The figures are clock arrivals after the pin, midway between
the early and late derated paths, written by ``make clock-report`` on run
r25's final database with its extracted parasitics and one corner loaded at
a time. The ranges give the earliest and the latest register.

=====================================================  =========================  =========================
registers                                              SS                         FF
=====================================================  =========================  =========================
clk, all 8,556 of the top (the reference edge)         360.6 ps (331.9 to 454.5)  241.0 ps (218.2 to 304.7)
clk, the 360 behind ``vox_in_*``, ``res_out_ready``    346.0 ps (332.1 to 377.5)  232.9 ps (220.1 to 251.7)
clk, the 160 ahead of ``vox_in_ready``, ``res_out_*``  344.6 ps (340.1 to 376.8)  235.8 ps (231.8 to 251.0)
tap_tck, all 78                                        223.6 ps (193.2 to 326.5)  138.7 ps (118.6 to 225.4)
tap_tck, the 20 behind ``tap_tms``, ``tap_tdi``        203.3 ps (193.2 to 234.7)  125.8 ps (118.6 to 146.1)
tap_tck, ``u_tap.tdo_reg`` (falling edge)              326.5 ps                   225.4 ps
=====================================================  =========================  =========================

No register at the functional ports lies more than 28.5 ps from the reference
edge at SS and 20.8 ps at FF (r23: 25.6 and 18.7 ps). The farthest at both
corners is ``u_ingress.u_skid.entry0[137]_reg``, behind the inputs. The flat
timing of the same run takes its port budgets from the same mean, 360.6 ps at
SS and 241.0 ps at FF.

Resets
------

``rst_n`` resets the core and ``tap_trst_n`` the test access port. Both are
active low and asynchronous at the pin, and each is synchronized in its own
domain by two stages, so each acts only while its clock runs. The partitions
receive a registered copy of the synchronized core reset.

At power-up both resets are applied with both clocks running, and either may
be released first. The bench releases ``tap_trst_n`` first and ``rst_n`` after
it, the four-state reset check releases ``rst_n`` first and ``tap_trst_n`` at
the next falling edge of ``tap_tck``, and both pass.

===========  ===============================  ===============================================  ================================================
reset        applied                          alone                                            first access after release
===========  ===============================  ===============================================  ================================================
rst_n        low for at least 14 rising       empties the data path, clears the status bits    ``vox_in_ready`` rises at the third rising edge
             edges of ``clk``                 and the layer settings, makes weight bank 0      of ``clk`` after the release, and a transfer
                                              current, abandons a BIST run and disarms its     offered in that cycle is taken. Every weight,
                                              request. The weight SRAMs keep their contents,   requantization and layer setting and a layer
                                              which are no longer valid. The test access       swap are sent before the first list.
                                              port and the last run's fail bits keep their
                                              state.
tap_trst_n   low while ``tap_tck`` runs for   returns the test access port to                  ``tap_tms`` is followed from the third rising
             at least three edges             Test-Logic-Reset with IDCODE selected, clears    edge of ``tap_tck`` after the release, once the
                                              the BIST control register and holds the BIST     synchronizer has passed it. The bench waits
                                              request in ``clk`` low. The data path and a      five edges. A BIST run needs the run bit
                                              BIST run in progress continue.                   written 1 after the release.
===========  ===============================  ===============================================  ================================================

The 14 edges are the shortest core reset that the bench applies (its
``tap_reset`` run), and no shorter one was run. ``vox_in_ready`` and ``res_out_valid`` fall by the third
rising edge of ``clk`` after ``rst_n`` falls. Five rising edges of ``tap_tck``
with ``tap_tms`` high also return the test access port to Test-Logic-Reset.
Each reset is defined in full in Pekan-SCE specification, Resets.

Supply
------

The block has one supply, VDD with VSS, and no supply pins on its edges. It is
fed from 30 bumps with 16 um pads on a 50 um checkerboard of 5 columns and 6
rows, VDD where the column and row indices sum to an even number (15 bumps)
and VSS where they sum to an odd number (15 bumps). Each bump feeds the 1.8 um
M9 straps of its net under its pad, at a pitch of 6.4 um per net.

The IR runs place their sources at points every 2 um along those straps. In
the top's sign-off configuration the bump centres lie at x = 30.194 + 50 i um
(i = 0 to 4) and y = 28.090 + 50 j um (j = 0 to 5) from the block's lower
left corner. These points were taken from the outline of 306.180 um and lie
0.27 um below the centre of the present outline, where the same rule gives
y = 28.360 + 50 j um.

Static IR drop is budgeted at 3% of the supply per rail at 1.25 times the
power-virus power, summed over the partition, the top and the SoC. At the
power-virus load itself that is 2.4%. The power virus is the bench's
``power_virus`` run (Pekan-SCE specification, Power grid), at 141.5 mW per
engine at TT, each partition counted at 22.87 mW (run r25 sign-off). The IR
runs hold the bump points at the ideal supply, so the SoC's own drop, from its
supply to the block's bumps, adds to the block's.

=====================  ================  ===============  ==============  ==================
rail                   top (r25)         partition (r25)  block           left to the SoC
=====================  ================  ===============  ==============  ==================
VDD                    1.04% (7.26 mV)   0.198%           1.24%           1.16% (8.1 mV)
VSS                    1.02% (7.14 mV)   0.188%           1.21%           1.19% (8.3 mV)
limit                  2.0%              0.4%             2.4%
=====================  ================  ===============  ==============  ==================

The drops are the sign-off figures at the power-virus load, with millivolts
at 0.70 V. The top's worst VDD drop lies at key bank 2's SRAM
(``u_ring.u_key_bank2.u_macro``) and its worst VSS drop at ``u_partition2``'s
M6 pins, the partition's at its east weight SRAM on both rails. At the
partitions' pins the top reads at most 7.02 mV on VDD (``u_partition0``) and
7.14 mV on VSS. The top's worst standard cells read 6.87 mV on VDD and
5.84 mV on VSS. The block column adds the top's and the partition's worst
drops, which lie at different places, so it is an upper bound. ``make
check-ir-combined`` adds the partition's drop to the top's drop at the
partitions' pins at 1.25 times the load: 1.501% on VDD and 1.510% on VSS
against 3%. The SoC's share is what the measured drops leave, and it shrinks
as they are updated. In release 1.2 (run r23) the top read 10.86 mV on VDD
and 9.59 mV on VSS, both at the partitions' pins.

Test
----

Scan
~~~~

Every flop is a scan flop, stitched into 12 chains at layout. ``scan_en``
selects the scan input of every flop and enables every clock gate.
``scan_mode`` is held at 1 in shift and at 0 in the functional modes. No logic
reads it, since every flop has a synchronous reset and no clock is muxed. Both
clocks shift at 10 ns. Each link inverts, since the scan flop has only an
inverted output.

=========  =======  ======  =================================================  ====
chain      clock    flops   flops of                                           run
=========  =======  ======  =================================================  ====
0 to 7     clk      881     ``u_partition<p>``, chains 2p and 2p + 1           r25
8 to 10    clk      2,852   the top                                            r25
11         tap_tck  78      the test access port, from ``u_tap.tdo_reg``       r25
=========  =======  ======  =================================================  ====

The lengths are those of the stitching. A shift simulation of the linked
final netlists of run r25 flushes every chain with these latencies.
No ATPG patterns were made and no fault coverage was measured.

Test access port
~~~~~~~~~~~~~~~~

The test access port and its departures from IEEE 1149.1 are given in
Pekan-SCE interface, Test access port.

===========  ======  ======  ====================================================
instruction  code    length  data register
===========  ======  ======  ====================================================
IDCODE       0001    32      ``32'h05CE_1001``, selected after Test-Logic-Reset
BIST_CTRL    0010    17      bit 0 run, bits 16:1 SRAM select
BIST_STATUS  0011    17      bit 0 done, bits 16:1 fail (read only)
BYPASS       1111    1       every other code too
===========  ======  ======  ====================================================

Data registers shift least significant bit first. The SRAM behind each select
and fail bit is listed in Pekan-SCE interface, Test access port.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- on the selected SRAMs, the eight of the top from
its own controller and the two weight SRAMs of each partition from the
partition's engine, in parallel. A run is made through the test access port:

1. Write BIST_CTRL with the select field and run at 0.
2. Write BIST_CTRL again with the same select field and run at 1. The request
   is synchronized into ``clk``. If a list is open, the ingress takes packets
   up to its end of list, then holds ``vox_in_ready`` low until the run ends.
3. Read BIST_STATUS until done is 1. Done from an earlier run stays at 1 until
   the new run is accepted, so the end of the new run is the first 1 read
   after a 0. Done reads 0 only while the run lasts, so the host starts
   reading during the run, since a first read after the run has ended cannot
   be told from the earlier run. With a select field of 0 done may read 1
   throughout, with no fail bit. The fail bits come in the same scan as the
   first 1, and bit i at 1 means that SRAM i failed.
4. Write BIST_CTRL with run at 0. The next run needs run to go from 0 to 1.

A run empties the voxel ring and leaves every tested SRAM at zero, so the
weights are loaded again and a layer swap is sent before the next list.

With all 16 SRAMs selected and the data path empty, a run takes 2,568 cycles
of ``clk`` from the accepted request to done (2.42 us at 941 ps). Of these,
2,562 are the test itself, in which the top's march makes 10 operations on
each of 256 addresses. The partitions' march over 64 addresses ends 643 cycles
after it starts. The request's synchronizer adds two edges of ``clk`` before
the run and done's synchronizer two edges of ``tap_tck`` after it. These
cycles were measured on the bench's ``bist`` run on the RTL of c1095c0, where
the synchronized done was seen 122 cycles of ``tap_tck`` after the run bit was
written. The time to drain a list that is open at the request depends on the
traffic and was not measured.

The bench's ``bist_fault`` run sticks one read bit at address 0 in every SRAM
of one type at a time. Stuck at 1, the fault is tested with all 16 SRAMs
selected, with its type left out of the select field, where no fail bit may
be set, and with one SRAM of its type; stuck at 0, with its type alone. Each
run must report the faulty SRAMs that it selects and no others:

================  ==============  ==================
fault in          fail bits       one SRAM selected
================  ==============  ==================
coordinate banks  0 to 3 (000F)   1 (0002)
feature banks     4 to 7 (00F0)   6 (0040)
weight SRAMs      8 to 15 (FF00)  10 (0400)
================  ==============  ==================

On the linked final netlists of runs r15 and r12 the BIST read clean SRAMs
as passing and the weight SRAM fault, then the only one, as failing. On the
linked final netlists of runs r17, r18, r19, r22, r23 and r25 it reads clean SRAMs as passing and
the faults of all three types as above.

Views
-----

``make handoff`` writes the views of each level from its final database into
``build/handoff/sce_partition/`` and ``build/handoff/pekan_sce/``. They are
built on demand and never kept in the repository.

=======================  ======================================================
file                     contents
=======================  ======================================================
LEVEL.gds                layout, the top's with the partitions' layouts merged in
LEVEL.lef                abstract with outline, signal pins, supply pins and
                         blockages
LEVEL_ss.lib             timing view at SS, 0.63 V, 100 C
LEVEL_tt.lib             timing view at TT, 0.70 V, 25 C
LEVEL_ff.lib             timing view at FF, 0.77 V, 0 C
LEVEL.spef               extracted parasitics, for every corner
LEVEL.v                  netlist without physical-only cells (fillers, taps)
LEVEL_pg.v               netlist with every cell and the supply pins
LEVEL_MODE_CORNER.sdc    constraints of func, shift and mbist at ss, tt and ff
README, MANIFEST         what each file is, the commit, and md5 sums
=======================  ======================================================

Each timing view is written by ``write_timing_model`` in a session with one
corner loaded, since with several loaded the fast view would take the slow
corner's delays and hide hold misses. The session reads the func constraints
without their driving cells and with ``scan_en`` free, propagates the clocks through the level's tree
and reads the extracted parasitics, so the arcs include the tree. At the top
the partition instances are timed with the partition's view of the same
corner. The views hold the clocks' earliest and latest tree paths, setup and
hold arcs at the inputs and clock-to-output arcs. The resets have setup arcs
only, and the two constant result bits have none.

The abstract is written at SS. The top has no supply pins of its own, so its
abstract takes the M9 straps as its VDD and VSS pins (40 and 41 straps) and
blocks M1 to M9 over the whole block. The signal pins lie on M4 on the west
and east edges and on M5 on the south edge.

One extraction serves every corner, since the ASAP7 platform has one rule set
for all corners. The sign-off run of r15 extracted each corner again and
obtained the same SPEF apart from its date line.

The constraints are written from the final database after the extracted
wires and the project's constraint files are read, one session for each mode
and corner, as the sign-off runs read them. Each port budget then counts from
the register clocked nearest the mean arrival at that corner, named as its
reference pin, and the files need no script of the project's. The files of
one mode differ only in that pin. Times are in ps and capacitances in fF.

On the views of run r18, written from its final databases by the commands of
``make handoff``, all six timing views read back in OpenSTA and both
abstracts in OpenROAD. ``make handoff`` on run r19 wrote every view with the
same bytes (the MD5 sums of its manifests differ only in their README).
``make handoff`` on runs r22, r23 and r25 wrote every view from the run's databases; they
were not read back in OpenSTA or OpenROAD apart from the arcs below. These checks were made on the views written from the
final databases of runs r15 and r12:

- All six timing views read in OpenSTA. The top's view has 361 pins (357 ports
  and four buses), the partition's 205.
- Both abstracts read in OpenROAD after the technology LEF, the top's as a
  block of 260.388 x 306.720 um with 357 signal pins and a VDD and a VSS pin.
- The written constraints of the top name the same reference pins as the
  sign-off run of r15 in every mode and at every corner, and the written func
  constraints give the same worst setup and hold slack as the project's at SS
  and FF on both levels, at the top +0.83 ps of setup at SS and -0.86 ps of
  hold at FF, as in sign-off.
- At the top the partition instances are linked to the partition's view of
  the session's corner.
- The corners differ as expected.

======================================  =========  =========  =========
arc of the top (r25)                    SS         TT         FF
======================================  =========  =========  =========
clk, latest tree path                   454.7 ps   360.6 ps   306.4 ps
clk to res_out_valid at 11.52 fF        571.1 ps   425.9 ps   342.6 ps
clk to vox_in_ready at 11.52 fF         588.9 ps   442.0 ps   358.2 ps
vox_in_data[0] setup                    -182.2 ps  -158.3 ps  -142.7 ps
vox_in_data[0] hold                     231.0 ps   192.8 ps   171.6 ps
tap_tck to tap_tdo at 11.52 fF          436.6 ps   340.8 ps   285.2 ps
======================================  =========  =========  =========

======================================  =========  =========  =========
arc of the partition (r25)              SS         TT         FF
======================================  =========  =========  =========
clk, latest tree path                   249.4 ps   183.9 ps   146.9 ps
clk to part_res_valid at 11.52 fF       390.0 ps   279.8 ps   217.7 ps
bcast_data[0] setup                     -104.4 ps  -82.5 ps   -68.8 ps
bcast_data[0] hold                      131.0 ps   100.6 ps   82.8 ps
======================================  =========  =========  =========

The tables are printed by ``make view-arcs`` (scripts/view_arcs.py) from the
views of run r25, and give the rising value of each arc. Setup and hold are given for rising data at the pin against the rising edge
at ``clk``, and ``tap_tdo`` changes on the falling edge of ``tap_tck``. A
negative setup lets the data arrive after the clock edge at the pin, since
the tree clocks the registers behind it later.

Status
------

Both levels passed their whole sign-off runs in r35. The top's map
generator changed after it, and the delivered RTL (commit 5208da6) has not
been laid out to the end or signed off (README, Status). The partition's
RTL did not change, and it passed sign-off again in run r38. The top's
throughput still misses 16n/C on some sparse lists (README, Known
weaknesses). The clock arrivals, supply figures and
view arcs above are release 1.3's (r25), whose databases passed sign-off at
both levels; they were not measured again on r28, r29, r34 or r35. These
items are estimated or open as well:

==============================  ==========================================================  ==========
item                            figure and cause                                            run
==============================  ==========================================================  ==========
hold                            +6.1 ps at FF, the worst of the block, from                 r25
                                ``u_ingress.u_skid.entry1[112]_reg`` to feature bank 0's
                                SRAM (``u_ring.u_feature_bank0.u_macro``); every input
                                port has at least that (+9.2 ps), so
                                ``vox_in_data`` may reach the pin as early as the
                                reference edge, and no earlier
timing against releases 1.0     setup at TT and FF (+105.7 and +152.5 ps), setup in shift   r25, r23,
and 1.2                         (about 2 ps less), hold at SS (+30.9 ps) and the clock      r19b
                                skew (133.2 ps) are worse than in release 1.2, and hold at
                                SS and TT, hold from the input ports (+9.2 ps) and the
                                skew worse than in release 1.0; setup at SS (+7.3 ps) and
                                hold at FF are better than or equal to both
SRAM timing and power           the SRAM views are typical only, and their power is what    r25
                                their Liberty and the sign-off settings state
IR drop                         static, with the partitions' and SRAMs' currents drawn at   r25
                                the middle of their supply pins
insertion delay, BIST time      measured as given above, outside any sign-off run           r25, bench
timing views                    the arc tables above are from the views of run r25; the     r25, r15,
                                other checks of the views were made on those of runs r15    r12
                                and r12
==============================  ==========================================================  ==========

Verification leaves these open as well. Mutants that no bench run catches
remain in the top (1 of 30, and 1 of 20 in control) and in the partition
(2 of 20 in control), each with a written argument in the bench that no
output can show it. A map generator row's registered ``behind`` flag is
correct under a condition that holds as an assertion over the bench runs,
but was not proven, and the formal check's bounded task fails on the
model's unordered keys (README, Known weaknesses). The scan outputs are timed
in shift only.
