Pekan-SCE specification
=======================

Pekan-SCE computes one 3x3x3 submanifold sparse convolution layer at a time,
with 16 INT8 input channels and 16 INT8 output channels, over a voxel list
sorted by coordinate key. Voxels and configuration share one 160-bit
valid/ready input stream. The neighbor map is generated on chip from the latest
1,024 voxels, and one result per voxel leaves on a second 160-bit stream.

The block is built in ASAP7 for a 941 ps clock (1.0625 GHz) at the slow corner.
It is a hierarchy of two levels: the top ``pekan_sce`` and four copies
(``u_partition0`` to ``u_partition3``) of the hardened partition
``sce_partition``. Ports and registers seen from outside are specified in the
Pekan-SCE interface description. This document specifies the units,
their pipeline and their internal interfaces.

Data flow
---------

.. code-block:: text

   vox_in --> sce_ingress --> sce_voxel_ring (4 key banks, 4 feature banks)
                  |                 |  line reads          |  feature reads
                  | config queue    v                      v
                  |           sce_mapgen --- matches --> sce_gather --> 4 x sce_partition
                  +-----------------------------------------^                |
                                    | slot allocation                        | 4 x 32 bits
                                    v                                        v
                               sce_result <-----------------------------------+--> res_out

   tap_* --> sce_tap (tck) <--> sce_bist (clk) --> SRAM wrappers, partition engines

A voxel is accepted by ``sce_ingress``, its key and features are written into
the ring, and it becomes a center in list order. ``sce_mapgen`` finds the
center's neighbors in the ring and issues one match per neighbor, in offset
order. ``sce_gather`` reads each match's features and broadcasts them to the
four partitions. Each partition multiplies them with the weights of the match's
offset, accumulates over the voxel's matches, requantizes and returns four INT8
channels. ``sce_result`` joins the four partitions' channels with the center's
key and sends the result.

Keys and layer arithmetic
-------------------------

Voxel key
~~~~~~~~~

==========  =====  =======================================
bits        field  meaning
==========  =====  =======================================
31          --     0 for a voxel
30:28       --     0
27:17       x      11 bits, most significant
16:6        y      11 bits
5:0         z      6 bits
==========  =====  =======================================

A list must be strictly increasing in key. Key order is x first, then y, then
z, so the 27 neighbors of a voxel appear in the list in the order of their
offsets.

Offsets
~~~~~~~

The offset of neighbor (dx, dy, dz), each in -1 to +1, is
``k = 9 (dx + 1) + 3 (dy + 1) + (dz + 1)``, from 0 to 26. The center itself is
offset 13. A neighbor whose coordinate leaves its field's range (x or y outside
0 to 2047, z outside 0 to 63) does not exist; it never wraps into another field.
A row is the pair (dx, dy); its three candidates are consecutive in key order.

Layer result
~~~~~~~~~~~~

For a center with neighbor set N (pairs of offset k and neighbor voxel v), the
accumulator of output channel o is

.. code-block:: text

   acc[o] = sum over (k, v) in N of  sum over i = 0..15 of  W[k][o][i] * f_v[i]

with signed INT8 weights W and features f. It needs 24 bits and is held in 26.
The requantizer then computes, with the channel's unsigned 16-bit scale S and
6-bit shift s (0 to 40) and the layer's ReLU bit:

.. code-block:: text

   p = acc[o] * S                                  (signed, 42 bits)
   q = (s == 0) ? p : (p + 2^(s-1)) >>> s          (round half up, arithmetic shift)
   r = min(127, max(-128, q))
   out[o] = relu ? max(0, r) : r

The Python reference model (model/pekan_model.py) computes exactly this.

Packets
-------

Every transfer on ``vox_in`` is 160 bits: ``{key[31:0], payload[127:0]}``. For
a voxel the payload is feature 15 down to feature 0 (feature i in bits
8i+7:8i). A key with bit 31 set is a configuration packet:

=====  ======================  ==========================================  =======================================
type   name                    key fields                                  payload
=====  ======================  ==========================================  =======================================
0      weight half-word        partition [25:24], word [13:8], half [0]    half 0: word bits 127:0, half 1: 255:128
1      requantization setting  partition [25:24], channel [1:0]            scale [15:0], shift [21:16]
2      layer setting           --                                          ReLU [0]
3      end of list             --                                          --
4      layer swap              --                                          --
5-7    reserved                --                                          --
=====  ======================  ==========================================  =======================================

The type is key bits 30:28. Unused key and payload bits are ignored. A
reserved type, a weight word above 53, or a voxel key with any of bits 30:28 set
is dropped and sets the format-error status bit only, so a half 1 above word 53
sets no half-word error and such a voxel key no order error.

Weight layout
~~~~~~~~~~~~~

Partition p owns output channels 4p to 4p+3. For offset k it holds two 256-bit
words: word 2k holds input channels 0 to 7 and word 2k+1 input channels 8 to
15. Byte b = 8j + m of word 2k + h (bits 8b+7:8b) is the weight
``W[k][4p + j][8h + m]``, for local output channel j (0 to 3) and m (0 to 7).

Status packet
~~~~~~~~~~~~~

After the last result of each list, ``sce_result`` sends one status packet with
key ``32'h8000_0000`` and this payload (all other bits 0). An end of list with
no voxel before it is also followed by a status packet.

=======  ============================================================
bits     meaning
=======  ============================================================
0        order error: a voxel key did not rise and was dropped
1        half-word error: a half 1 without its half 0 was dropped
2        overflow: some result since the last status packet has bit 30
3        format error: a reserved type, a word above 53 or a bad voxel key
31:16    number of results sent with key bit 30 since the last status
         packet, saturating at 65,535
=======  ============================================================

An error counts from the cycle in which the ingress drops its packet, which
can come well after the port took it, and is reported in the first status
packet loaded after that, so the bits are not tied to a list. They are cleared
in the cycle in which the status packet is loaded into the output register; an
event in that same cycle is kept for the next one.

Ordering policies
-----------------

Key order
  Within a list, a voxel whose key is not above the last accepted voxel key is
  dropped and sets the order-error bit. An end of list starts a new list with no
  previous key.

Ring capacity and overflow
  The ring holds 1,024 voxels. A voxel is accepted only when the slot that it
  would overwrite has been released. A slot is released once the center, every
  row pointer and every issued match have passed it. The center is never
  released before its matches are issued.

  A center c is finished when each row has seen a key above its last candidate,
  or the end of its list. Let E be the index of the last voxel that c needs for
  that. If E lies 1,024 or more voxels beyond the oldest voxel still held, and
  the map generator is waiting for E, the oldest voxel is released anyway, one
  at a time, until E fits. If the oldest voxel is the center itself, c is
  finished at once with the candidates held (up to index c + 1,023), and its
  result is flagged.

  A row that had not passed a voxel when it was released records that voxel's
  key. A result carries key bit 30 when, for some row, its candidate range
  starts at or below the key that the row recorded, or when its center was
  finished early. No result that lost a match goes unflagged; a result may be
  flagged whose missing keys were not in fact neighbors. The reference model
  applies the same rule. The scene must therefore keep the span from
  (x-1, y-1, z-1) to (x+1, y+1, z+1) of every voxel within 1,023 voxels.
  The rule counts on the end of list following its list's last voxel at once:
  while the end of list is held back and the ring is full, the map generator
  cannot tell it from a voxel still to come, releases the oldest voxel, and
  may flag results that a prompt end of list would leave unflagged.

Weight half-words
  Half 0 of a word is sent first. The partition holds it in a 128-bit register
  and writes the whole word when half 1 arrives, because the macro has no write
  mask. A half 1 whose partition has no pending half 0 of the same word is
  dropped and sets the half-word-error bit. A second half 0 replaces the first.
  A half 0 serves one half 1, so a second half 1 is dropped with the
  half-word error. A half 0 sent before a layer swap is kept across it, and
  its word is written, with no error, into the bank that is next when half 1
  arrives.

Configuration and swap
  Weight, requantization and layer settings are always written to the next
  layer's bank. Configuration writes and the layer swap pass ``sce_gather`` in
  one queue in arrival order. The swap leaves the queue only after every match
  of every voxel accepted before it has been issued, so it reaches each
  partition behind the last match of the previous list. In the partition the
  weight banks change roles as the swap passes the weight read stage, and the
  next settings are copied into the current ones when it leaves the
  requantizer; the next settings keep their values. The partition then pulses
  ``part_res_swap_done``. A swap is sent between lists, after an end of list
  and before the next voxel. A swap that arrives while a list is open is
  dropped and sets the format-error bit, because the centers ahead of it could
  need voxels that the held port would keep out. At most one swap is outstanding: from a swap packet
  until all four partitions have reported, the ingress accepts no weight,
  requantization or layer setting, nor another swap (``vox_in_ready`` stays low
  for such a packet, while voxels are still accepted ahead of it only if they
  came first). Packets are accepted strictly in order.

BIST request
  A BIST run is requested by the run bit of the TAP's BIST control register. The
  request is synchronized into ``clk`` and acted on at a rising edge, which is
  accepted only after the synchronized request has been seen low while
  ``tap_trst_n`` (also synchronized) was high. A core reset disarms the edge
  detector, and an asserted ``tap_trst_n`` forces the request low. If a list is
  open when the request is accepted, the ingress accepts packets up to and
  including that list's end of list; if none is open, it stops at once. It then
  holds ``vox_in_ready`` low. While it waits for that end of list, the ingress
  takes at most one packet every other cycle, because it decodes each packet
  from a register before it takes the next. The run starts when the ring, map
  generator, gather queue, partitions and result buffer are empty, tests the
  selected SRAMs with March C-, and ends by emptying the ring and leaving every
  tested SRAM at zero. Weights must be reloaded and swapped in afterwards.

A list is open from its first accepted voxel until its end of list. A dropped
voxel opens no list.

Resets
------

``rst_n`` and ``tap_trst_n`` are asynchronous inputs. Each is synchronized in its
own domain by ``sce_reset_sync`` (assertion reaches the domain within two
edges, release after two). Every flip-flop has a synchronous reset or none.

Core reset (``rst_n`` alone)
  Empties the ring, map generator, gather queue, partitions and result buffer,
  clears the status bits, makes weight bank 0 current and clears the current
  and next settings (scale 0, shift 0, ReLU off). Weight SRAM contents are
  kept but are not valid: after a core reset the host must load every weight,
  requantization and layer setting and send a layer swap before the next list.
  Until then every result channel is 0. The TAP and its registers keep their
  state, and the BIST edge detector is disarmed. A BIST run in progress is
  abandoned, and ``done`` stays low until the next run. The fail bits keep the
  result of the last run that ended, so a ``done`` that ``tck`` still reads
  after the reset comes with its own run's bits. ``vox_in_ready`` and
  ``res_out_valid`` are low while the reset is applied.

TAP reset (``tap_trst_n`` alone)
  Returns the TAP to Test-Logic-Reset with IDCODE selected, clears the BIST
  control register, and forces the request in ``clk`` low. The TAP's registers
  are reset synchronously in ``tck``, so ``tap_tck`` must run for at least three
  edges while ``tap_trst_n`` is low; with ``tck`` stopped only the request in
  ``clk`` is forced low. Five rising edges of ``tap_tck`` with ``tap_tms`` high
  have the same effect on the TAP. The data path is
  not disturbed. A run in progress continues to its end, and its done and
  fail bits are read from BIST_STATUS as after any run.

The partitions receive a registered copy of the top's synchronized core reset
on their ``rst_n`` port.

Clock gating
------------

Every rising-edge multi-bit register with a load enable is clocked through
``sce_clock_gate``, which wraps ICGx1_ASAP7_75t_R. Its test enable is
``scan_en`` and its enable is ORed with the domain's synchronized reset, so that
gated registers see their reset. The BIST fail register has no reset, and its
gate opens only at the end of a run. The TAP's instruction register and BIST
control register load on the falling edge of ``tck`` with a plain enable,
because a gate would latch its enable in the low phase before that edge and
pass the test reset half a period late.

Map generator
-------------

The map generator holds the center and nine row units. Each row unit keeps a
ring pointer, a register with the line of four keys at its scan position and
the last key that it passed. In one cycle a row compares the line in its
register with its candidate range (a 28-bit compare per key), decides how far
to advance and selects the next head: this is the one-cycle compare-and-advance
loop. Everything else in the row acts on registers: a row that has finished
takes its next center in the following cycle, and its record reaches the
window from its state registers one cycle after the finish. Beside the record
each row registers whether it is for the oldest center or for the one after
it, so the window decides that a center has finished, and whether to release
a voxel on overflow, from registers and its done marks alone.

Keys are read a line at a time (one address in all four coordinate banks). The
line address is registered in front of the banks, so a read returns two cycles
after the map generator chose it. Every row whose scan is at the returned line
loads it and compares it in the next cycle, so rows that need the same line
share one read. A line that holds the list end keeps only the keys before the
end, and a row whose scan reaches the end finishes its center.

A row whose next center has the same (x, y) as its last one scans again from
its head, except the row at the center's own (x, y), which first passes the
candidates of its last center that lie below the new range. For another (x, y)
every key that the row passed lies below the new range, so the row goes on from
where its scan stopped. While its head is still unknown, a row takes over the
pointer of the row one y step up when that row's lower bound is at or below its
own, and the row with dx = -1, dy = -1 first takes the memo, the pointer of
the row with dx = -1, dy = +1 at the first center of an earlier (x, y). The
bounds are compared a cycle ahead, so the pointer is checked again when it is
taken. At the first center of a new (x, y) the rows with dx = 0 and dy = 0,
and dy = -1 when row y - 1 holds no center, start at the center. A row whose
dx plane starts later jumps to the first voxel at or above that plane, taken
from a table of four plane starts, which is looked up for one row a cycle, the
next in turn that still searches for its head. The table also gives the end of
a plane, the next plane's start, to a row whose range lies above the plane's
last y, and for the list's last plane the scout, waiting at the list's end,
gives its last voxel's y. A hit also serves the rows of that dx above it at
the same center. A plane scout fills the table. It reads the ring in order ahead of the rows and
enters each voxel of the current list whose x differs from the voxel before
it, so the table holds the plane starts nearest the release however many
planes the ring holds. A row with dy = -1 or +1 whose compare passed a whole
line below its range hands its scan, a cycle later, to the seek, which reads
the following lines up to one a cycle. Each line that the seek compares goes
into the line registers of the row and of the rows of its dx above it at the
same center, and the first that reaches the row's range moves them to its
start in the next cycle. A takeover or a jump replaces the row's
compare in that cycle. A row with dx = -1 parks, finishing a center at once
with its pointer on the center, when a probe of the plane table tells that
plane x - 1 holds nothing that this or a later center of plane x reads and
plane x + 1 no voxel at or below y + 1, and the row holds no recorded key; a
row in the list's last plane does not park. No
later center needs the keys that it passes, so the release follows the
centers through the plane. A row walker reads the ring ahead of the centers
and follows the lines whose last key holds one (x, y). The row with dx = 0,
dy = +1 takes the start of the line that closes such a row, in place of a
takeover, at the first center whose range lies in the next y, so it does not
scan that row. The bank schedule, with its access budget per voxel, is given
in ``Coordinate bank schedule``.

Rows search ahead for a window of four centers, and a center's matches are
issued only once all its rows have finished, so that its flag is known at its
first match. The finish counts a record or a parked row's status in the cycle
in which it reaches the window entry, before the entry holds it, so in that
cycle the issue stage takes the row's present bits from the arriving record,
and none from a status. The issue stage keeps the key and flag of the center
whose match it is forming, so a center's window entry is free for the next
center once its last match has been picked. Matches of a center are issued in offset order, one
every 16/C cycles, where C is ``IC_PER_CYCLE``, with no gap between centers. A
result slot is reserved when a center's first match is issued. While
``sce_gather`` holds a layer swap (``swap_pending``), no center at or after the
swap's sequence number (``swap_seq``) issues its first match, so the swap
reaches the partitions after the last match of the list before it and ahead of
the first match of the list after it. After the last center of a list has
issued, every voxel of that list is released.

Pipeline
--------

Cycle numbers count from a match's issue at the map generator's output register
(cycle 0):

=====  ======================================================================
cycle  stage
=====  ======================================================================
0      match registered in ``sce_mapgen``; feature bank address driven
1      feature SRAM read data
2      ``sce_gather`` broadcast register
3      repeater register in the band, one copy per partition
4      partition input register (the architecture allows 5)
5      weight SRAM read data (word 2k; word 2k+1 one cycle later)
6      weight register, feature half register
7+     multipliers, adder trees, accumulators, requantizer
=====  ======================================================================

All four partitions have the same pipeline, so their results for one center
reach ``sce_result`` in the same cycle.

Internal interfaces
-------------------

All internal interfaces are in the ``clk`` domain and use the synchronized,
active-low core reset ``rst_n``. Sequence numbers are 11 bits wide; the ring
index of sequence number s is ``s[9:0]`` and its bank is ``s[1:0]``.

``sce_ingress`` to ``sce_voxel_ring``

==================  =====  ===================================================
signal              width  meaning
==================  =====  ===================================================
key_wr_en           4      write key bank b (one bit per bank)
key_wr_line         8      line address (ring index bits 9:2)
key_wr_data         128    key of bank b in bits 32b+31:32b
key_wr_ready        1      the write is performed this cycle
feat_wr_en          1      write one feature vector
feat_wr_index       10     ring index
feat_wr_data        128    features
feat_wr_ready       1      the write is performed this cycle
==================  =====  ===================================================

``sce_ingress`` to ``sce_mapgen``

==================  =====  ===================================================
seq_written         11     one past the last voxel whose key can be read
seq_release         11     from the map generator: every sequence number below
                           it is released
eol_valid           1      end of list after the voxel before eol_seq
eol_seq             11
eol_ready           1      the map generator takes the end of list
plane_valid         1      this voxel starts a new x plane (or a list)
plane_seq           11
plane_x             11
plane_first         1      first voxel of its list
ring_clear          1      from ``sce_bist``: return every pointer to 0
==================  =====  ===================================================

``sce_mapgen`` to ``sce_voxel_ring`` (coordinate reads)

==================  =====  ===================================================
key_rd_req          1      read one line, from a register
key_rd_line         8      from a register
key_rd_valid        1      one cycle after a granted request
key_rd_line_q       8      the line that key_rd_data holds
key_rd_data         128
==================  =====  ===================================================

A line write from the ingress that has waited one cycle wins over a read;
otherwise reads win. A read that is not granted returns nothing and is repeated
by the map generator.

``sce_mapgen`` to ``sce_gather``

==================  =====  ===================================================
match_valid         1      one match, at most one every 16/C cycles
match_index         10     ring index of the neighbor
match_offset        5
match_first         1      first match of its center
match_last          1      last match of its center
issued_seq          11     every center below it has issued all its matches
==================  =====  ===================================================

``sce_mapgen`` to ``sce_result``

==================  =====  ===================================================
slot_alloc          1      reserve a slot
slot_key            32     the center's key, bit 30 set if flagged, or
                           32'h8000_0000 for a status slot after a list
slot_free           1      from ``sce_result``: a slot can be reserved
result_empty        1      from ``sce_result``: no slot is reserved
==================  =====  ===================================================

``sce_gather`` to ``sce_voxel_ring`` (feature reads): ``feat_rd_en``,
``feat_rd_index`` (10), and ``feat_rd_data`` (128) in the next cycle. Reads win
over writes to the same bank.

``sce_ingress`` to ``sce_gather`` (configuration queue): ``cfg_valid``,
``cfg_ready``, ``cfg_key`` (32), ``cfg_data`` (128) and ``cfg_seq`` (11, the
sequence number of the next voxel at the packet's arrival). ``swap_done`` (1)
returns from the gather once all four partitions have reported.

``sce_gather`` to each partition: the ``bcast_*`` ports of ``sce_partition``
(interface description, partition ports).

Status events to ``sce_result``: ``err_order``, ``err_half`` and
``err_format`` pulses from the ingress.

BIST: ``sce_bist`` drives the test port of every SRAM wrapper (``bist_en``,
``bist_we``, ``bist_addr``, ``bist_wdata``, and reads ``rd_out``), and the
partitions' ``bist_start`` and ``bist_sel``. It reads ``bist_done`` and
``bist_fail`` from them. The select bits are listed in the interface
description (TAP registers).

Sizing parameter
----------------

``IC_PER_CYCLE`` (C) is a localparam in ``sce_pkg``, 4 or 8. A match takes
16/C cycles in a partition. The map generator's schedule is sized for C = 4.
At C = 8 a center with n matches takes at least 2n cycles, and a list at most
the 4n cycles a center of C = 4: every case of the cycle model (Coordinate
bank schedule, Figures) takes 0.50 to 0.83 of 4n a center at C = 8, those that
miss 4n at C = 4 included.
The value of C is set after the first synthesis to bring the partition
nearest 23,000 cells.

Clocks and modes
----------------

=======  ==========  ===========================  ====================  =====================================
clock    source      func and mbist               shift                 domain
=======  ==========  ===========================  ====================  =====================================
clk      clk         941 ps                       10 ns                 everything but the test access port
tck      tap_tck     20 ns                        10 ns                 ``sce_tap``, BIST control and status
=======  ==========  ===========================  ====================  =====================================

The two clocks are asynchronous. The only signals that cross between them are
the BIST run request (a level, launched on the falling edge of ``tck`` in
Update-DR and synchronized into ``clk``), the SRAM select (launched on the same
edge, sampled in ``clk`` only after the synchronized request is seen high, and
changed in ``tck`` only while the request is low), BIST done (synchronized into
``tck``), the fail bits (final one cycle before done rises, kept through a core
reset, and captured in ``tck`` only after the synchronized done) and the
resets.

Three modes are timed, each with its own constraint file per level
(``constraints/<level>_<mode>.sdc``):

=======  =======================================  ==========================================
mode     case analysis                            timed
=======  =======================================  ==========================================
func     scan_en 0, scan_mode 0, BIST access off  functional paths at 941 ps
shift    scan_mode 1                              scan chains, ``scan_en`` to every scan
                                                  flop and clock gate, and the functional
                                                  paths, at 10 ns
mbist    scan_en 0, scan_mode 0                   BIST engines, both sources of the SRAM
                                                  test muxes and the BIST access flag's
                                                  own transitions at 941 ps
=======  =======================================  ==========================================

The BIST access flag is ``u_bist.bist_en_reg`` at the top and
``u_bist.running_reg`` in the partition. It switches every SRAM wrapper's mux
between its functional and test sources, and it changes at speed, so mbist
holds nothing on it.

The functional ports keep their budgets in every mode. Setup uncertainty is
28 ps and hold uncertainty 8 ps on both clocks, and cells and nets carry 5%
early and late derates (10% on the SRAMs, which have only a typical view).

Scan
----

Every flop is replaced by a scan flop (SDFHx1, whose only output is QN, so
each link inverts) after floorplanning, and the chains are stitched in
placement order after global placement. Once the clock tree is built, each
clock's chains are cut again in the order of a walk through its tree, which at
every tree node takes the nearest flop or subtree next, so that neighbours in
a chain share as much of their clock path as they can. The 5% derates then act
on little clock delay in a shift path. A chain holds flops of one clock only
and never ends on a synchronizer's first stage. ``scan_en`` selects the
scan input of every flop and enables every clock gate; ``scan_mode`` is held
at 1 in shift and at 0 in the functional modes. At both levels, each scan
input that meets no buffer once the chains are stitched (``scan_en`` and, at
the top, ``scan_mode`` and the scan inputs of the top's own chains) gets a
port buffer beside its pin, as the functional inputs have, so that the hold
repair in shift delays ``scan_en`` behind that buffer.

=============  ======================  ======  ======================================
level          scan_in / scan_out      clock   flops
=============  ======================  ======  ======================================
sce_partition  0, 1                    clk     881 each
pekan_sce      2p, 2p + 1              clk     the chains of ``u_partition<p>``, 881 each
pekan_sce      8, 9, 10                clk     the top's own flops, 2,852 each (r09)
pekan_sce      11                      tck     the test access port's 78 flops
=============  ======================  ======  ======================================

The top's own chain lengths follow its synthesized netlist and are written to
the stitching log (``build/pekan_sce/logs/6_scan_stitch.log``).

Partition port budgets
----------------------

The partition's port delays follow from the top's paths and the five-cycle
broadcast latency. They count from the mean clock arrival at the partition's
registers and are set in the partition's constraint files and its sign-off
configuration.

===================================  ======  =======  ==================================================
ports                                inside  outside  reason
===================================  ======  =======  ==================================================
bcast_* (inputs)                     565 ps  376 ps   launched at cycle 3 by a repeater register in the
                                                      band beside the partition; caught at cycle 4 by
                                                      the input register at the pins
part_res_* (outputs)                 376 ps  565 ps   launched by the output register at the pins, then
                                                      carried across the band to ``sce_result`` at the
                                                      east end (up to about 150 um of buffered wire)
rst_n, bist_start, bist_sel (in),    470 ps  470 ps   registered on both sides; ``sce_bist`` sits in the
bist_done, bist_fail (out)                            middle of the band, so each side takes half
scan_* (in and out)                  60%     40%      of the clock period, 10 ns in shift
===================================  ======  =======  ==================================================

The broadcast's own latency is fixed by registers, not by these budgets: the
top's broadcast register at cycle 2 feeds the four repeaters (cycle 3), which
feed the partitions' input registers (cycle 4), one cycle inside the five that
the architecture allows.

Floorplan
---------

The partition's outline was set at RTL freeze from its synthesized area at 53%
utilization of standard cells and macros, at about 1.4:1. At C = 4 the partition has 2,523 um2
of standard cells and two weight SRAMs of 1,556 um2 each, which gives a core of
121.6 x 87.5 um and an outline of 123.7 x 89.6 um (1.38:1). The SRAMs sit in
the north corners, MY on the west and R0 on the east, so that their pin edges
face the multipliers between them. The signal pins lie on M5 along the east
half of the south edge, the side of the band, so that the four copies take the
broadcast near the die's vertical center line.

The top places the four partitions around a horizontal band: ``u_partition0``
R0 at the north-west, ``u_partition1`` MY at the north-east, ``u_partition2``
MX at the south-west and ``u_partition3`` R180 at the south-east, so every copy
turns its pin edge to the band. The vertical channels between them are 10.8 um
wide and hold only wires and repeaters. The band holds the ingress at its west end,
the SRAMs, map generator and gather in the middle and the result buffer at its
east end. It was sized from the top's synthesized cell area (at scan flop size)
and its SRAMs at 43% utilization, not the partition's 53%: at 53% (a band of
101.5 um) the band placed at 81% once scan, repair and the clock tree were in,
and global routing did not converge (run r11). At 43% the band was 124.740 um
tall and the die 260.388 x 306.180 um (runs r11 and r12); since the
register arrays are mapped word by word (run r13), the synthesized area gives
a band of 125.280 um and a die of 260.388 x 306.720 um. The map generator's
sparse-list mend (commit ee72546) added 2.2% of synthesized cell area, which
needs a band of 128.1 um at 43%, and the registered seek find (commit
8f58d11) 125.362 um at 44%: the fixed band is planned at 45%, where it needs
122.6 um. Voxel port,
clock and reset pins are on the west edge, the result port on the east edge,
and the test and scan ports at the south end of the lower channel. The
partitions route on M1 to M6 with supply pins on M6; the top routes signals on
M1 to M7 and carries power on M8 and M9 from bumps on a 50 um grid.

These outlines are fixed at RTL freeze:

=============  ======================  ====================================
level          outline (um)            from
=============  ======================  ====================================
sce_partition  123.714 x 89.640        its LEF, run r12
pekan_sce      260.388 x 306.720       its floorplan, runs r13 to r15
=============  ======================  ====================================

The top's outline was declared at the freeze as 260.388 x 306.180 um, from
run r12. The word-by-word mapping of the register arrays, a flow change after
the freeze, added two rows (0.540 um) to the band, and 306.720 um is the
height now fixed. Both outlines are set as numbers in the levels' settings
(``die_size``). The floorplan stage stops with an error when the synthesized
content no longer fits the fixed core at the planned utilization, and the
floorplan check compares each final DEF's outline with the table above.

Power grid
----------

Static IR drop may reach 3% of the supply per rail at 1.25 times the
power-virus power. The drops of the two levels add, so the top is given 2.5%
and the partition 0.5%; sign-off measures at the power-virus load itself, where
these become 2.0% and 0.4%.

The power-virus load is the bench's ``power_virus`` run, whose list is
written by ``scripts/power_virus_case.py``. It holds a block of 15 x 22 x 22
voxels with random INT8 features and weights: 7,260 voxels and 176,128
matches, or 24.26 of the 27 possible matches per voxel. A window needs
2yz + 2z + 3 keys of the 1,024-voxel ring for a y-z cross-section of y x z,
so 22 x 22 is the largest that fits, and 15 planes fill the bench's
8,192-line program memory. In RTL simulation at 941 ps all four partitions
multiply in 99.78% of the run's cycles (704,512 of 706,065), with no gap
between the first and the last match. The ``workload`` run, a 12 x 12 x 7
block with 21.79 matches per voxel, multiplies in 98.84% of its cycles.
Sign-off takes its power and IR activity from ``power_virus``, and the
project's combined check (``make check-ir-combined``) adds the top's worst
drop at a partition's supply pins to the partition's own worst drop, scales
the sum to 1.25 times the load and compares it with 3% on each rail.

=====  ===========================  =============================================
layer  partition                    top
=====  ===========================  =============================================
M1/M2  rails on every row           rails on every row in the band
M5     0.12 um at 2.7 um, and       0.12 um at 5.4 um, and straps of their own
       straps of their own at 2.7   over each SRAM's M4 rails
       um over each SRAM, a pair
       on its middle
M6     0.288 um at 5.4 um; the      0.288 um at 5.4 um
       partition's supply pins
M7     --                           0.288 um at 5.4 um in the band and the
                                    channels, onto the band's M6; over the
                                    partitions 0.288 um at 1.35 um, onto
                                    their M6 pins
M8     --                           1.8 um at 5.6 um
M9     --                           1.8 um at 6.4 um, fed from the bumps
=====  ===========================  =============================================

Widths and pitches are those of each net. The partition's M5 pitch is half
that of M6, and its SRAMs carry M5 straps of their own without a halo, since
the solver draws a macro's current at the middle of each M4 rail: with M5 at
5.4 um the east SRAM's middle lay 2 um from a strap and read 2.34 mV, and
with this grid 1.39 mV (runs r17 and r18). Where such a strap ends part way
across an M6 strap at the macro's top edge, its vias to M6 are left out,
because their small cuts break the kit's V5.M6.AUX.2 rule. The top's M7 over the partitions is laid in a second pdngen pass: the first
builds the core grid as above, the core's M7 straps, V6 and V7 over the
partitions are then taken out (a strap that crosses the band keeps its part
there, ending 0.5 um inside it), and the second lays the partitions' own M7
and joins it to their pins and to M8. The solver draws a partition's current
at the middle of each M6 pin, and with M7 every 5.4 um that point lay up to
2.7 um of 0.288 um M6 from a strap of its net (about 3.4 mV of the top's
10.86 mV in run r23); at 1.35 um it lies 0.34 um from one. A one-pass grid
without the core's M7 over the partitions trimmed the channels' M6 straps
into the west partitions and did not route (run r24). 0.288 um is the widest
M7 that the kit's full-width V6 serves (V6.M7.AUX.2). The grid stage checks
that every crossing of a partition pin with its M7, and every full crossing
of that M7 with M8, has its via, and that every V6 and V7 stands on M7 of
its net (flow/pekan_sce/partition_grid.tcl). Bumps lie on a 50 um checkerboard
centred on the die, VDD where the column and row indices sum to an even number,
and each feeds the M9 straps of its net under its 16 um pad. Vias from M6 to M7
use a cut pitch of 0.078 um and from M8 to M9 one of 0.114 um, because the
default via arrays break the spacing rules above M6.

Clock trees
-----------

Each level builds its own tree from its ``clk`` pin, with BUFx4 to BUFx12 in
LVT and clock wires estimated on M5. A clock gate's registers get a subtree of
their own below the gate. The SRAMs' clock pins are left out while the tree is
built and then join the nearest leaf that drives clock gates, about 170 ps
ahead of the registers; this covers the SRAMs' 50 ps input hold without hold
buffers on their inputs (run r07). At the top, the partitions' clock pins are
also left out and then hang on a BUFx24 of their own, placed amid their pins
and fed from a BUFx24 at the clock port, so that the partition's own tree
(about 220 ps at SS) brings its registers level with the top's. The top's
tree uses BUFx12 to BUFx24 and groups its clock gates four at a time within
40 um (run r08).

At the top, a clock gate with more than 20 registers behind it is split
before the tree is built (flow/gate_split.tcl): the registers are cut into
groups of at most 20 by halving their spread along its longer side, and each
group gets a copy of the gate, placed amid it, with the gate's clock, enable
and test enable. The tree builder balances a gate's clock pin against the
free registers but leaves the gate's registers later than them by the gate
and its own subtree: with whole gates (run r40) the registers behind the map
generator's gates came up to 76 ps after the free registers' median on the
tree stage's estimate and up to 118 ps after it on the global routes, and the
global route stage's repair ended at -141.2 ps (run r39). With the gates
split, most gated registers came 20 to 40 ps late and the stage ended at
-55.5 ps (run r40). The split adds 310 gates at the top; synthesis and
``signoff``'s cell count are not changed by it.

The port budgets count from the mean arrival at each level's registers, so the
constraint files are read again once the tree is built. The scan chains are
then cut again in the tree's order (see Scan). Setup is repaired at the slow
corner and hold at the fast corner, with 15 ps of margin on each; hold repair
may use the delay cells HB1xp67 to HB4xp67, which nothing else uses (run r10),
and is made in every mode (see Routing and views).
The top's clock gates are ICGx1 in LVT, swapped from the RTL's RVT cell at
detailed placement, since their enables are the top's worst paths after the
tree: a gate is clocked about 200 ps ahead of its own registers.

At the top, a register 45 um or more from the leaf buffer that drives it gets
a BUFx12 of its own beside it: in run r12 such registers, 56 to 143 um from
their leaves, reached 75 to 106 ps of clock slew at TT after routing, against
60 ps. Each of the top's SRAM clock pins then gets a BUFx16f of its own just
outside the macro's halo: in run r13 two feature banks shared a leaf 31 and
40 um away, the far pin saw 118 ps of slew and 52 ps of wire delay at FF, and
the hold of that SRAM's address pins in mbist missed by 46.1 ps after
routing. With the buffers (run r15) the SRAMs are clocked earlier, mbist
setup into the SRAM data pins needs more repair at global route (-110.8 ps
before it, +1.3 ps after), and no mbist hold miss remains at the SRAMs.

Routing and views
-----------------

Each level is routed by the global and detailed routers. The repair before
routing covers both modes that time the core clock at speed: setup under mbist
and then func, with 15 ps of margin. Hold is repaired in every mode, because a
hold check does not depend on the period, with 15 ps of margin after the tree
and at global route. Shift repairs only the pins that func and mbist leave
untimed (the scan inputs and outputs): repairing all of shift's hold paths put
81 buffers on the top's input ports and took func setup to -125.6 ps after the
tree (run r16). The resizer takes the delay cell with the most delay for its
area, HB4xp67, whose 112 to 132 ps at SS no input path of the top can spare,
so the endpoints that it leaves get HB1xp67 in a second pass. Slew is repaired
on the global routes with a share of the limit kept spare for detailed
routing: 10% at the partition, 25% at the top, where 10% left 6 pins up to 16%
over the limit after routing (runs r13 and r14).

Routing moves hold. Over the top's input endpoints, hold after routing differs
from hold at global route by -11.5 ps at the first percentile, -8.3 ps at the
fifth and -2.8 ps at the median, while setup gains 12.5 ps at the median (run
r16). The worst input path, ``vox_in_data[44]``, became 9.6 ps faster and its
register was clocked 2.7 ps later.

Detailed routing runs in two stages. The first routes, writes the database
and extracts the SPEF; the database is written before extraction, because
``extract_parasitics`` drops the router's patches from the database in memory
(run r14's first top, written after extraction, missed the M2 minimum area
22,315 times). The second, the ECO stage, reads the routed database and its
SPEF in a session of its own and works in this order:

1. Cells on setup paths short of the swap margin (mbist, then func) take a
   faster threshold voltage of the same layout, RVT to LVT and LVT logic to
   SLVT, and at the top LVT buffers and inverters to SLVT as well; delay
   cells, flops, clock gates and tie cells keep theirs. The margin is 0 at
   the partition and 6 ps at SS at the top. A path's walk stops at its
   startpoint, so no cell of the launch clock's tree is swapped. The three
   libraries draw each cell with the same pins, so the routed wires still
   reach them.
2. Cells on paths short of hold by the ECO's hold margin take a slower
   threshold voltage, capture register first, as long as setup stays above its
   margin. The margins are 15 ps of setup and 5 ps of hold at the partition,
   and 0 and 2 ps at the top, where the flow's slack on the extracted wires is
   sign-off's and the hold read by flat timing and sign-off lies 1.5 ps below
   the top's own (run r17).
3. Under incremental global routing, setup is repaired in mbist and func, and
   hold in every mode with HB1xp67 only. Nets whose setup slack is less than
   the margin plus 50 ps (about the delay of HB1xp67 at SS) are kept from hold
   repair.
4. New and resized cells are legalized, and the global router takes the wires
   off every net that changed. The detailed router then runs only if a net
   has lost its wires. It keeps the wires of the others, but its first
   iterations visit the whole die, so it takes nearly the time of a full
   route. On a database read back the router's own check counts the clock
   nets' wider spacing rules (their non-default rules) against the rails at
   cell pins, and its later iterations do not lower those markers, so the
   route is bounded (``-droute_end_iter``): it ends after iteration 4 at the
   partition and after iteration 3 at the top. If the router stops on a pin
   without an access point (DRT-1231), the wires of that pin's net are taken
   off as well and the route starts again, up to three attempts.

At the top a third stage, the spacing repair (flow/space_repair.tcl), reads
the ECO's database. The ECO's bounded route keeps what its last iteration
left, and sign-off's DRC does not judge every M1 to M3 gap (README, Known
weaknesses). The stage streams the database as the final stage does and runs
the project's spacing check (scripts/metal_space.drc) on the whole die. Each
gap under 18 nm on M1, M2 or M3 takes the wires off the signal nets near
it, and the detailed router routes those nets again on their guides, ending
after iteration 1. The other clock nets' non-default rules are off for that
route, so that the router's check does not work on their markers across the
die, and are put back before the database is written. The rounds
repeat until the check finds no gap, up to three. The nets taken are those
with wires within 50 nm of a gap, since the stage does not read the
router's patches as shapes (the one in run r35 reached 29 nm past its
point); a gap
with no signal net near it is left to the final check (``make
check-metal-space``). In run r35 the ECO's database had one M3 gap of 15 nm,
between a router patch on a clock net's via and a VSS via stack's pad; the
stage routed that clock net and a neighbouring one again, and the check then
found no gap.

The stage logs the cells added, resized and swapped, the nets routed again,
the time of each step, and the slack of every mode before and after. The
final report and sign-off read the same extracted wires as the ECO: the SPEFs
of the routed, ECO and final databases of run r16 give every net the same
capacitance, and the final report reads the SPEF before the constraints, so
that the port budgets count from registers with wires.

The GDS is streamed from the final DEF by klayout. A routed wire may end in a
stub shorter than half its width, after a point with the default extension;
the database draws the segment before the stub half a width past the point,
and klayout drew the path with the stub's end only (6 nm of M2 missing on 8
wires of run r14's top). The writer starts each such stub as a path of its
own, and stops on any word in a routed wire that it does not read.

The partition's timing views (``sce_partition_ss.lib``, ``_tt`` and ``_ff``)
are written by ``write_timing_model``, one corner a session, from the func
constraints without ``set_driving_cell`` and with ``scan_en`` free, so that
they carry its setup and hold, with propagated clocks and the hand-off SPEF
read in. The views of run r12 were written with no wires at all,
since extraction alone does not annotate the timer: their clock-to-output arcs
were about 220 ps short of flat timing on the path from the end of chain 0 to
``scan_out[0]``. The view script now fails if more than 200 drivers have no
extracted wires.

Sizes
-----

=====================  =========  ========  ==========================================
level                  estimate   ceiling   measured
=====================  =========  ========  ==========================================
sce_partition (C = 4)  23,000     46,000    16,816 cells (synthesis, run r28)
pekan_sce own logic    16,000     48,000    47,654 cells (synthesis, commit 5208da6)
=====================  =========  ========  ==========================================

Synthesis leaves out ABC's buffers, which placement would remove first thing.
The top's own logic is 47,654 synthesized cells, 346 below the
ceiling; it was 45,362 before the sparse-list mend (run r29), whose seek,
memo, plane ends, center starts and parking probe added the rest. The
estimate of 16,000 in the statement of work was made before the map generator
was designed, with its nine row units, a window of four centers, the issue and
read arbiter, the plane table and scout, the row walker and the seek. The
ceiling is sign-off's, 1.5 times the planned 32,000 cells. Sharing one compare unit between the three rows of one dx would
save most of the rows' cells, but each center would then need 3 to 6 compare
cycles against its budget of 4, so it has not been done.
