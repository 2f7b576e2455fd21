r04: top at C = 4
=================

``pekan_sce`` was synthesized with the map generator reduced to a window of
three centers, placed on the partition's abstract from r03, and taken through
detailed placement with repair. Synthesis gave 50,730 cells (44,517 logic
cells by the sign-off tool's count, which leaves out buffers and ties; 8,575
flops, 9.0% SLVT) against the 16,000 estimated and the 32,000 ceiling. The map
generator is 27,000 to 33,000 of them, depending on the ABC script: its nine
row units are about 1,900 cells each.

The die is 260.4 x 285.7 um. The four partitions sit in R0, MY, MX and R180
around a band 104.2 um tall, with vertical channels of 10.8 um. The placer put
the ingress at x = 30 um, the gather at 109 um and the result buffer at 222 um,
in data-flow order. Scan chains 8 to 10 hold 2,832, 2,832 and 2,833 ``clk``
flops and chain 11 the 78 ``tck`` flops; none mixes clocks. The floorplan
check (scripts/check_floorplan.py) passed on this placement.

.. image:: r04_top_place.png

The band is 81% full, and the SRAMs went to its west half rather than its
middle, which lengthens the feature broadcast to the east partitions.

Timing after detailed placement at SS, ideal clocks:

=====  ================  ==============
mode   worst slack (ps)  TNS (ps)
=====  ================  ==============
func   -295.1            -97,512
mbist  -285.1            -117,007
=====  ================  ==============

542 endpoints miss -47 ps. All but about ten start in the map generator::

   Startpoint: u_mapgen.g_row[4].u_row.own_ready_reg
   Endpoint: u_mapgen.g_row[4].u_row.pointer[10]_reg
                               -295.1   slack (VIOLATED)

- The row's compare-and-advance loop (``own_ready`` to ``pointer``,
  ``scan_index``, ``present`` and ``slot``) is 26 to 30 cells deep.
- ``release_point`` drives the key banks' address and enables with no register
  in front of the macros: 24 to 26 cells, -184 ps.
- Key bank read data into ``record_present``: 22 cells, -203 ps.
- ``vox_in_valid`` into the skid buffer's ready flop: 8 cells, -135 ps against
  the 612 ps input budget.

Cause: the map generator's row unit does the line compare, the advance, the
takeover and the plane jump in one cycle, and the read arbiter and release
logic drive the macros combinationally. Fix, not yet made: split the row loop
so that only the four-key compare, the advance count and the head select stay
in one cycle; register the key-bank address; and share row engines between
the rows of one dx to bring the map generator near its share of the top.

Not yet run: clock tree, hold, routing, IR.
