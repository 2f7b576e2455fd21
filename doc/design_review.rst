Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: operation at limits, errors and mode changes, and
the budgets. A second review of the plan added the findings R1 to R6. Each
accepted finding below has its failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

Accepted findings
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Isolated voxels (n = 1, 2 cycles each): nine rows reading one key each,
       a center read and a key write need 11 bank accesses in 2 cycles against
       8, so cycles per match times C reaches 22 against 16.
     - serious
     - Line reads and line writes of four keys, reads shared by every row that
       needs the line, pointer takeover between rows; the schedule is modeled
       cycle by cycle and its access budget stated (Coordinate bank schedule).
     - model/bank_schedule.py on the dense, sparse and wall cases; ``sparse``
       run checks 2n.
   * - D2
     - A wall (y 0 to 19, z 0 to 39) in plane x+1 beside ground: row (+1,+1)
       passes 41 keys per center at one compare a cycle, while a center with 15
       matches has 30 cycles.
     - serious
     - The compare-and-advance loop compares a whole line of four keys per
       cycle, and rows of one dx take over each other's pointers as the center's
       y steps.
     - ``sparse`` run (wall sub-list); placed timing of the loop (run r09,
       -6.7 ps at the top).
   * - D3
     - The last match of list L reads words 2k and 2k+1 at t+4 and t+5; a swap
       token arriving at t+5 makes the second read come from the new bank, and
       settings swapped at once requantize list L's last voxels with new scales.
     - serious
     - The swap token travels down the partition pipeline: weights change
       after the last weight read, settings as the last voxel leaves the
       requantizer, and the swap is reported done from there.
     - ``swap`` run, list 1 ending with single-match voxels.
   * - D4
     - The last half-word waits for a bus slot, the swap arrives a cycle later
       and is sent first, so the half-word lands in the bank that now holds
       layer L.
     - serious
     - Configuration writes and the swap pass the gather in one queue in
       arrival order.
     - ``swap`` run, last half-word sent just before the swap.
   * - D5
     - Planes x-1 and x hold ground (y 0 to 29) and plane x+1 a wall (y 0 to
       29, z 0 to 39); center (x, 26, 5) needs 1,123 voxels held, so plane x-1
       matches are lost with only a sticky bit to show it.
     - serious
     - Every result that lost a match carries key bit 30; the span limit is
       stated for the host.
     - ``overflow`` run, checking bit 30 on every result against the model.
   * - D6
     - fakeram7_64x256 has one write enable for 256 bits, so writing half 1
       overwrites half 0.
     - minor
     - Half 0 is held in a register and the whole word is written with half 1;
       a lone half 1 is dropped and flagged.
     - Weight loading in every run; ``order`` run (lone half 1).
   * - D7
     - A run bit left at 1, or powered up at 1 with ``tap_tck`` parked, starts
       BIST after the next core reset and overwrites weights just loaded.
     - serious
     - Runs start at the rising edge of the synchronized request; the core
       reset disarms the edge detector and ``tap_trst_n`` forces the request
       low.
     - ``core_reset`` run with the request held high; ``tap_reset`` run.
   * - D8
     - A register behind a clock gate enabled by accept gets no edge while reset
       holds the port closed, and keeps its old value.
     - serious
     - Each clock gate's enable is ORed with its domain's synchronized reset,
       except that of the BIST fail register, which has no reset and keeps the
       last run's result.
     - Four-state reset simulation in Icarus (``make check-reset``);
       ``core_reset`` run.
   * - D9
     - Closing the port at once for BIST leaves the last centers waiting for
       lookahead that cannot arrive; starting at a pause strands a half-filled
       result slot.
     - serious
     - After the request the ingress accepts up to and including the open
       list's end of list, and the run starts once everything has drained.
     - ``bist_traffic`` run.
   * - D10
     - A BIST select bit resolving a cycle late skips an SRAM; a fail bit set in
       the cycle that done rises is read as a pass.
     - serious
     - The select changes only while the request is low and is sampled after
       the synchronized request; fail is final a cycle before done, and ``tck``
       reads it after the synchronized done.
     - Crossing check of the sign-off tool; ``bist_fault`` run.
   * - D11
     - At about 1.3 W/mm2 with each rail's bumps 71 um apart, the top alone
       drops 2.4 to 2.9% at 1.25 times load against a 2.0% share.
     - serious
     - The top is given 2.5% and the partition 0.5% at 1.25 times load (2.0%
       and 0.4% at the load itself); M8 and M9 are sized from an early IR run.
     - Early IR run on the top floorplan (r06: 1.28% VDD, 1.09% VSS at 1.25
       times load); sign-off IR of the partition (r07: 0.335%). Sign-off IR of
       the top is not run yet.
   * - D12
     - With ``tck`` at 20 ns in every mode, the ``tck`` chain is timed at
       50 MHz although the tester shifts at 100 MHz.
     - minor
     - ``tap_tck`` is 10 ns in ``shift``, with the test-port budgets at 40% of
       that.
     - Sign-off timing in ``shift``.
   * - R1
     - ``tck`` is idle and the TAP's run flop has powered up at 1. ``rst_n`` is
       released first while ``tap_trst_n`` still forces the request low in
       ``clk``; when ``tap_trst_n`` is released the forced request rises and a
       run starts, clearing both weight banks.
     - serious
     - The edge detector is armed only after the synchronized request has been
       seen low with ``tap_trst_n`` high, after either reset and after each
       run.
     - ``tap_reset`` run with ``tck`` stopped and the run bit at 1.
   * - R2
     - 1,500 voxels at x = 0 followed by x = 1: center (0,0,0) needs a key
       beyond index 1,500, the ring fills, and releasing the oldest voxel
       releases the center and 476 unprocessed voxels, whose results vanish.
     - serious
     - The center is never released before its matches are issued; when it is
       the oldest voxel it is finished with the candidates held and flagged.
     - ``overflow`` run (1,500 voxels at x = 0).
   * - R3
     - Flat ground at z = 0 with even x and y only: when the center's x
       changes, the rows of dx = -1 and dx = +1 pass a whole plane of 400 keys,
       so a plane takes about 1,000 cycles against 800.
     - serious
     - The ingress records where each x plane starts; rows jump there when the
       center's x changes, and take over each other's pointers.
     - model/bank_schedule.py (even-x case); ``sparse`` run.
   * - R4
     - After a core reset in mid-list with layer 2 partly loaded into the next
       bank, a host that resends the list without reloading gets results with
       partly loaded weights and no error.
     - serious
     - A core reset makes bank 0 current and clears every setting, so all
       results are 0 until the host reloads and swaps.
     - ``core_reset`` run, reset after an odd number of swaps.
   * - R5
     - BIST is requested at start-up before any list: the ingress waits for an
       end of list that never comes, and the run never starts.
     - serious
     - With no list open the port closes at once and the run starts after the
       drain.
     - ``bist_traffic`` run (request while idle); ``bist`` run.
   * - R6
     - A lone half 1 or a dropped voxel sets a sticky bit that no port can
       read, so a layer runs with a wrong weight and nothing is reported.
     - serious
     - A status packet follows each list's last result with the sticky bits and
       the count of flagged results, and clears them.
     - ``order`` and ``overflow`` runs.

Not accepted
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - finding
     - reason
   * - The partition's cell ceiling of 46,000 does not fit the frozen outline.
     - The ceiling bounds synthesis and is not a size target. The outline is
       derived at RTL freeze from the synthesized netlist at 53% utilization.
   * - The kit ships a model for fakeram7_64x256.
     - The kit has its LEF and Liberty, but its Verilog is an empty stub, so the
       project writes the model (tb/models/fakeram7_64x256.sv).
