r10: top clock tree with chains in tree order
=============================================

``pekan_sce`` from the detailed placement of r09 (RTL of c1095c0, partition
abstract of r07), through the clock tree stage in scratch folders with the
flow's scripts as changed below. Figures are the flow's own, at SS and FF
together with clock wires estimated on M5; hold is read at FF with the func
constraints and propagated clocks, in a session of its own after the tree.

Cause
-----

In r08 most hold misses after the tree were scan links. The chains were
stitched in placement order, a serpentine through 10 um rows, while the tree
builder groups registers in clusters of 20 within 40 um and builds a separate
subtree below each clock gate. Chain neighbours were therefore often on
different leaves, or one on a gated and one on a free branch, and shared only
the root. On 400 ps of clock path the 5% derates then take about 28 ps at FF
from every such link, more than a scan link's own delay:

::

  u_result.flagged_count[4]_reg/SI (SDFHx1_ASAP7_75t_L)  520.0  426.0  -94.0 (VIOLATED)

Fix
---

- After the tree, each clock's chains are cut again in the order of a walk
  through its tree (flow/scan_chains.tcl). At each tree node the walk takes
  the nearest flop or subtree next, so neighbours share the deepest clock
  node that they can. The chains keep their ports, lengths, falling-edge
  flops first and the rule on synchronizers; links that now reach the scan
  ports are repaired under the shift constraints.
- Hold repair may use the delay cells HB1xp67 to HB4xp67 (RVT), which
  placement and setup repair still don't use.
- The top's clock gates are swapped from ICGx1 RVT (as instantiated in the
  RTL) to ICGx1 LVT at detailed placement: their enable setup at SS is 40.6
  against 57.2 ps at the smallest slew. The enables of the map generator's
  gates are the worst paths after the tree, because a gate is clocked about
  200 ps ahead of its own registers.

Results
-------

=====================================  ===============  ===============  ===============
figure (after the tree)                stitched in      chains in tree   and LVT clock
                                       placement order  order, HB cells  gates
=====================================  ===============  ===============  ===============
func hold endpoints below 0 (FF)       3,572            860              not read
total negative hold slack              -54,684 ps       -13,972 ps       not read
endpoints for hold repair (margin 15)  not run          1,927            1,609
hold buffers inserted                  over 12,300      91               11
                                       in r08
worst hold after repair                not run          +4.1 ps (flow)   +4.9 ps
worst setup before repair              -158.2 ps        -160.3 ps        -140.9 ps
worst setup after the stage            not run          -27.0 ps         -10.7 ps
total negative setup slack             not run          -944.4 ps        -147.7 ps
=====================================  ===============  ===============  ===============

The worst setup paths after the stage are clock gate enables in the map
generator (``u_recorded_gate`` of the rows, ``u_index_gate``) and, with LVT
gates, ``scan_out[9]`` in func, whose chain now ends away from its port.

Tried and dropped: splitting each clock gate of over 20 registers into copies
by location (92 gates into 390), so that each copy is clocked one leaf ahead
of its registers. The tree builder then delayed the free registers by four
more buffers, and the gated registers sat about 90 ps ahead of them at FF; the
worst setup before repair was -181.6 ps.

The partition with the same scripts needs 210 hold buffers instead of 1,011,
and its worst setup after the tree is +16.6 ps instead of +28.7 ps.

Not run on this placement: routing. The whole top flow with these scripts is
run r12.
