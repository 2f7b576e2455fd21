r08: top clock tree
===================

``pekan_sce`` taken from a detailed placement of an older RTL, whose clock
is built like the current one's (8,497 registers on ``clk``, 128 clock gates,
8 SRAMs and the four partitions), through the tree builder alone, with the
flow's clock tree script as committed and with the changes below. Each tree
was then timed in a session of its own with the func constraints read after
``set ::clock_tree_built 1`` and propagated clocks, at SS and FF together,
with clock wires estimated on M5 as the tree stage does. The hold buffer
counts come from ``repair_timing -hold -hold_margin 15`` run on that tree
alone, with no setup repair before it.

Cause
-----

The tree builder takes the clock gates for macros. It builds one tree for
them and one for the free registers, builds a tree below each gate, and then
delays every group to the slowest average arrival below the gates. The
``delaybuf`` chains (five BUFx12 ahead of the free registers' tree in the
path below, 152 ps at SS) are that delay. The gated subtrees are set by the
tree builder's stop rule (a region of fewer than 15 sinks), so a gate with
128 registers gets four levels whatever the buffer list.

Four things made the tree slow:

- The partitions' clock pins hung on the root's net, which then spanned
  101 x 105 um. The root stage took 84 to 95 ps and the next stage, with the
  slow slew, another 82 to 92.
- The clock port's driving cell (BUFx4) drove about 130 um of wire to the
  root, about 80 ps.
- The gates were grouped four at a time over up to 247 um, the default for
  macros on this die, so one leaf took 80 ps.
- A register that fitted no cluster was left on a branch net 94 um from its
  driver. Its clock slew was 236 ps, and every leaf buffer on that net took
  up to 147 ps.

The balancing left the free and gated groups 46 ps apart at SS (426 and
472 ps), and the worst hold paths are scan links from a free register into a
deep gated subtree:

::

  Startpoint: u_mapgen.forced_armed_reg
  Endpoint: u_mapgen.center_line[8]_reg
   390.3 ^ u_mapgen.forced_armed_reg/CLK (SDFHx1_ASAP7_75t_L)
   548.2 ^ u_mapgen.center_line[8]_reg/CLK (SDFHx1_ASAP7_75t_L)
  -125.2   slack (VIOLATED)

Fix
---

- Root buffer BUFx24 and buffers BUFx12, BUFx16f and BUFx24, with BUFx16f as
  the leaf buffer (flow/pekan_sce/backend.tcl).
- Clock gates grouped four at a time within 40 um.
- Registers left on a branch net are moved to the nearest register leaf of
  the same tree, and a leaf buffer more than 20 um from the middle of its
  loads is moved there (one gated leaf drove six registers 139 um away).
- A BUFx24 is placed at the clock port, and the four partitions' clock pins
  hang on a BUFx24 of their own amid the pins, fed from it beside the root.
  Their pins now see 175 ps at SS, so with their own tree (about 220 ps)
  their registers sit about 20 ps ahead of the top's mean.

The partition keeps its own settings (flow/sce_partition/backend.tcl). With
the top's buffers, gate grouping and port buffer it needed 1,290 hold buffers
against 1,022. With the final script its tree is unchanged: 252.1 ps mean at
SS and 1,022 hold buffers, as before.

Results
-------

===============================  ====================  ====================
figure                           before                after
===============================  ====================  ====================
register latency, SS             465.0 ps mean,        416.2 ps mean,
                                 411 to 533, sd 26.1   382 to 497, sd 16.7
gated and free means, SS         472.0 and 426.4 ps    419.1 and 400.4 ps
register latency, FF             282.3 ps mean,        275.4 ps mean,
                                 238 to 339, sd 17.6   251 to 345, sd 10.7
partitions' clock pins, SS, FF   188, 130 ps           175, 139 ps
worst register clock slew, SS    236 ps                153 ps
register clock pins over 60 ps   479                   38
at SS
hold endpoints below 0           3,702                 4,262
worst hold slack                 -125.2 ps             -99.1 ps
total negative hold slack        -75,125 ps            -53,597 ps
endpoints within 15 ps margin    7,239                 7,612
trial hold repair                12,343 buffers,       12,344 buffers,
                                 RSZ-0060, left        RSZ-0060, left
                                 -78.3 ps, -4,593 ps   -46.7 ps, -1,207 ps
worst setup slack, SS            -489.7 ps             -539.0 ps
total negative setup slack       -216,136 ps           -202,512 ps
===============================  ====================  ====================

Setup is that of the older RTL, whose worst paths run 1,150 ps of logic into
clock gate enables. The worst of them, into the same gate before and after,
lost 49 ps, while the total improved by 13,600 ps.

Other settings, tried on the same placement (SS, all registers):

==================================================  ==========  ========
tree                                                mean (ps)   sd (ps)
==================================================  ==========  ========
BUFx24 root and buffers                             464.1       22.3
and gates grouped within 40 um                      475.2       30.5
``-no_insertion_delay``                             483.9       70.1
that, and each gated subtree cut to one BUFx24      478.7       67.6
no insertion delay, BUFx24, gate groups, port       447.2       69.3
buffer
the same with insertion delay                       444.8       25.1
and the partitions off the root's net               415.0       17.4
the same with no insertion delay                    405.3       66.1
with insertion delay and the stray register moved   414.7       16.5
==================================================  ==========  ========

Without the inserted delay the free registers sit 160 ps ahead of the gated
ones. That gave 124 ps more setup slack but 5,038 hold endpoints and a worst
hold of -285 ps. Collapsing each gated subtree to one buffer gained 6 ps,
because the long wires then cost what the levels had.

Open
----

The register latency is still over 400 ps at SS, and hold repair still runs
into its buffer limit. Most of the endpoints are scan links that miss by
less than 20 ps (3,055 of 4,190 before the leaf buffers were moved), which the 5% derates on the part of the
clock path that two registers don't share account for. Getting under
3,000 hold buffers needs scan neighbours on shared leaves or much shorter
gated subtrees. The tree builder offers no control of the latter, so it
needs a tree built below the gates by the flow itself.

Clock slew was read at SS and FF only. At SS, 38 register clock pins remain
over 60 ps, the limit that sign-off sets at TT, the worst at 153 ps
(``u_mapgen.g_slot[0].key_q[1]_reg``). Moving the leaf buffers put one gated
group 27 ps later (the maximum went from 470 to 497 ps at SS).

Not run: the TT corner, the rest of the tree stage (setup and hold repair,
legalization of the new buffers), routing and ``signoff``.
