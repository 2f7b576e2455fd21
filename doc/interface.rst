Pekan-SCE interface
===================

This is what is seen at the ports of ``pekan_sce`` and of its partition
``sce_partition``, and at the registers reached through the test access port.
Key layout, packet types, the layer arithmetic and the ordering policies are
defined in the specification (Keys and layer arithmetic, Packets, Ordering
policies); they are not repeated here.

Top ports
---------

======================  ===  =====  =====  ==============================================
port                    dir  width  edge   function
======================  ===  =====  =====  ==============================================
clk                     in   1      west   core clock, 941 ps
rst_n                   in   1      west   core reset, asynchronous, active low
vox_in_valid            in   1      west   input transfer offered
vox_in_data             in   160    west   {key[31:0], payload[127:0]}
vox_in_ready            out  1      west   input transfer accepted when valid is high
res_out_valid           out  1      east   result offered
res_out_data            out  160    east   {key[31:0], channel 15 .. channel 0}
res_out_ready           in   1      east   result taken when valid is high
tap_tck                 in   1      south  test clock, 50 MHz, asynchronous to clk
tap_tms                 in   1      south  test mode select, sampled on the rising edge
tap_tdi                 in   1      south  test data in, sampled on the rising edge
tap_trst_n              in   1      south  test reset, asynchronous, active low
tap_tdo                 out  1      south  test data out, changes on the falling edge
scan_en                 in   1      south  scan shift enable
scan_mode               in   1      south  scan test mode
scan_in                 in   12     south  scan chain inputs
scan_out                out  12     south  scan chain outputs
======================  ===  =====  =====  ==============================================

Both streams follow the usual valid/ready rule: a transfer happens on a rising
edge of ``clk`` at which valid and ready are both high. Valid does not wait for
ready, and a source that raises valid keeps its data and valid until the
transfer. ``vox_in_ready`` and ``res_out_valid`` come straight from flip-flops.
``rst_n`` reaches the logic through a two-stage synchronizer, so
``vox_in_ready`` and ``res_out_valid`` fall by the third rising edge of ``clk``
after ``rst_n`` falls, and rise again no earlier than the third edge after it
rises. No transfer is accepted while the logic behind a port is in reset. A
transfer offered in the first cycle in which ready is high is taken.

Scan chains 0 to 7 run through the partitions (chains 2p and 2p+1 through
``u_partitionp``), chains 8 to 10 through the top's ``clk`` registers, and
chain 11 through the ``tck`` registers. In the RTL the chains are not stitched
and ``scan_out`` is 0; the chains are inserted during layout. The scan ports
are timed in shift, with 40% of the 10 ns shift period outside the block on
each side. In func and mbist ``scan_out`` shows the last flop of each chain,
is not sampled, and is not timed, and ``scan_in[10:0]``, which no flop takes
with ``scan_en`` at 0, is timed for hold only.

Input stream
~~~~~~~~~~~~

The ingress takes a configuration packet every cycle and at most four voxels
in five cycles, because a voxel waits while the previous line of four keys is
written into the coordinate banks, and longer when a map generator read wins
the banks. It also holds ``vox_in_ready`` low while a configuration packet
waits for a free broadcast slot behind matches, and:

- while the ring has no released slot for the next voxel;
- from a layer swap until all four partitions have reported it, when the
  waiting packet is a weight, requantization or layer setting, or another swap.
  The waiting packet and the one after it are taken before ``vox_in_ready``
  falls, and wait until the swap is reported;
- from an accepted BIST request until the run has ended, except that the
  packets up to the end of list of an open list are still taken, at most one
  every other cycle.

Packets are taken strictly in order: a packet that has to wait holds every
packet behind it.

Result stream
~~~~~~~~~~~~~

One result is sent for every voxel accepted into a list, in list order, with
the center's key (bit 30 set if flagged) and output channel o in bits
8o+7:8o. After the last result of each list, one status packet follows
(specification, Status packet). Results are held while ``res_out_ready`` is low.
With ``res_out_ready`` high, a center with n matches takes 16n/C cycles at the
map generator, where C is ``IC_PER_CYCLE`` (4 in this design, so 4n cycles),
and results leave at that rate, within 1% on most lists. The rate is not
met on every list, and no bound is given for the lists that miss it. On the
top's bench a list took 3.1% longer where a plane's rows lie below the range
of the next plane's first center, and up to 7.7% longer where a lone voxel
lies within the rows of the plane after it (README, Known weaknesses).
At C = 8 a center takes at least 2n cycles and a list at most 4n a center
(specification, Sizing parameter).

Partition ports
---------------

Each partition owns output channels 4p to 4p+3. The gather drives all
``bcast_*`` ports from a register one cycle ahead of the partition's input
register. All ports are in the ``clk`` domain.

======================  ===  =====  ==================================================
port                    dir  width  function
======================  ===  =====  ==================================================
clk                     in   1      core clock
rst_n                   in   1      synchronous reset, active low
bcast_match_valid       in   1      a match: features in bcast_data
bcast_match_offset      in   5      offset k, 0 to 26
bcast_match_first       in   1      first match of a center
bcast_match_last        in   1      last match of a center
bcast_data              in   128    features (match) or payload (configuration)
bcast_cfg_valid         in   1      a configuration item for this partition
bcast_cfg_type          in   2      0 weight half-word, 1 requantization, 2 layer, 3 swap
bcast_cfg_addr          in   7      weight: {word[5:0], half}; requantization: channel [1:0]
part_res_valid          out  1      one result
part_res_data           out  32     local channel j in bits 8j+7:8j
part_res_swap_done      out  1      one-cycle pulse as the swap leaves the requantizer
bist_start              in   1      one-cycle pulse: run March C- on the selected SRAMs
bist_sel                in   2      SRAM 0 (bank 0) and SRAM 1 (bank 1)
bist_done               out  1      high from the end of a run until the next start
bist_fail               out  2      per SRAM; final one cycle before bist_done rises
scan_en                 in   1      scan shift enable
scan_mode               in   1      scan test mode
scan_in                 in   2      scan chain inputs
scan_out                out  2      scan chain outputs
======================  ===  =====  ==================================================

``bcast_match_valid`` and ``bcast_cfg_valid`` are never high together. The gather
sends a match at most every 16/C cycles and a configuration item only in a cycle
that carries no match. A weight half-word and a requantization setting reach
only the partition that they address; a layer setting and a swap reach all
four. A partition returns results in the order of the centers' last matches,
with a fixed latency, so all four return one center's channels in the same
cycle.

Test access port
----------------

The TAP follows IEEE 1149.1, except that:

- ``tap_trst_n`` acts through a synchronizer in ``tck`` and needs three edges
  of ``tap_tck`` (specification, Resets);
- ``tap_tdo`` is driven 0 instead of high impedance outside Shift-IR and
  Shift-DR;
- there is no boundary-scan register, so there is no EXTEST or
  SAMPLE/PRELOAD, and every code but 0001 to 0011 selects BYPASS.

Its state machine advances on the rising edge of ``tap_tck``, and ``tap_tdo``
changes on the falling edge. The instruction register is 4 bits and captures
``0101``.

===========  ======  ======  ====================================================
instruction  code    length  data register
===========  ======  ======  ====================================================
IDCODE       0001    32      32'h05CE_1001; selected after Test-Logic-Reset
BIST_CTRL    0010    17      bit 0 run, bits 16:1 SRAM select
BIST_STATUS  0011    17      bit 0 done, bits 16:1 fail (read only)
BYPASS       1111    1       every other code too
===========  ======  ======  ====================================================

Data registers shift least significant bit first. BIST_CTRL captures its
current value and is loaded on the falling edge of ``tap_tck`` in Update-DR, and
the instruction register on the falling edge in Update-IR, so either takes
effect while ``tap_tck`` is stopped low there. BIST_STATUS captures the synchronized
``done`` and, if that is 1, the fail bits (0 otherwise); a write to it has no
effect.

SRAM select and fail bits (bit i of the 16-bit field):

=======  ==========================================================
bit      SRAM
=======  ==========================================================
0 to 3   coordinate bank 0 to 3 (fakeram7_256x32)
4 to 7   feature bank 0 to 3 (fakeram_256x128)
8 to 15  weight SRAM 0 and 1 of partition 0 to 3 (bit 8 + 2p + n)
=======  ==========================================================

A run is requested by writing run = 1 and then taken back by writing run = 0;
the select field is changed only while run is 0. The run starts at the rising
edge of the request as it arrives in ``clk`` (specification, BIST request),
clears ``done``, and sets it when every selected SRAM has been tested. A select
field of 0 ends at once with no failure.

Where requests meet
-------------------

===============================  ===================================================================
resource                         outcome
===============================  ===================================================================
coordinate banks                 A line read of the map generator wins, unless the ingress's line
                                 write has already waited a cycle; the loser retries next cycle.
feature banks                    The gather's read wins; the ingress write to the same bank waits.
ring slots                       A voxel is written only to a released slot; at overflow the oldest
                                 slot is released as the specification states.
next weight bank during a swap   Next-bank writes wait at the port from the swap packet until all
                                 partitions report the swap done, so no write meets the swap.
BIST against traffic             The run starts only after the data path has drained, and the port
                                 stays closed until the run ends.
result slots                     A slot is reserved when a center's first match is issued; the map
                                 generator waits for a free slot. Slots are filled and sent in order.
configuration against matches    A match takes the broadcast slot; configuration goes in free slots,
                                 in arrival order.
===============================  ===================================================================
