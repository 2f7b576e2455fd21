r40: the top's clock gates and the free registers
=================================================

Why
---

Run r39 laid out the top of commit 5208da6 and read -15.4 ps of setup after
the clock tree but -141.2 ps after global routing's repair. This run built
both levels of commit 5208da6 again from an empty build/ on a new machine,
read where the clock tree puts the registers behind clock gates, tried
changes to the tree on the tree's database, and took one of them through the
clock tree and global routing stages.

Partition
---------

``make partition abstract THREADS=8`` rebuilt it (2,093 s in all). Its
final report read setup +22.7 ps and hold +10.6 ps, as in r38, and
``signoff run signoff/sce_partition.toml -j 3`` gave SIGNOFF PASS (29
checks; frozen, antenna, rebuilt, levels and faults not applicable).

The top as in r39
-----------------

``make build/pekan_sce/9_global_route.odb THREADS=12`` repeated r39's
figures to the clock tree: 47,673 cells from synthesis, -0.6 ps after
detailed placement, -15.4 ps (TNS -103.6 ps) after the clock tree. The
global route stage was stopped; r39 had read it.

scripts/clock_arrivals.tcl read the tree's database at SS in func, on the
clock tree stage's estimate (clock wires on M5, signal wires on M3) and on
global routes of the stage's settings with no repair. The 1,583 registers on
no clock gate had a median clock arrival of 412.1 ps on the estimate and
435.3 ps on the global routes. The registers behind the map generator's
gates came later:

==========================================  ===========  ===============
gate (registers)                            estimate     global routes
==========================================  ===========  ===============
``u_gather.u_swap_seq_gate`` (11)           +75.7 ps     +118.3 ps
``u_mapgen.g_row[8].u_row.u_line_gate``     +62.7 ps     +103.3 ps
(121)
``u_mapgen.u_planes.g_entry[0].u_gate``     +61.0 ps     +102.3 ps
(57)
``u_mapgen.u_center_gate`` (121)            +25.2 ps     +97.2 ps
``u_mapgen.u_memo_gate`` (40)               +51.7 ps     +92.6 ps
==========================================  ===========  ===============

On the global routes setup read -235.1 ps (TNS -88,890.8 ps, 1,021
endpoints below zero), the worst paths launched by gated registers
(``u_mapgen.finish[0]``, the rows' ``prefix`` and ``z_low``) and captured
by free ones (the rows' ``recorded``, ``present``, ``pointer``), and the
broadcast register's gate enable at -198.3 ps. The tree builder had put
four BUFx24 delay buffers (about 150 ps with their wires) ahead of the
register tree and up to five ahead of a gate, and the gates' branches grew slower on the global
routes than the registers': ``clkbuf_0_clk``, the gates' first buffer,
166 um from the clock port's buffer on one wire, arrived 50 ps later there
than on the estimate.

Trials on the tree's database
-----------------------------

Each trial changed a copy of the tree's database by hand, with no repair
after the change, and was read as above (by an earlier form of the script,
whose free registers counted 42 more, on the same timer).

====================================  =====================  ======================
trial                                 estimate               global routes
                                      (WNS, TNS, endpoints)  (WNS, TNS, endpoints)
====================================  =====================  ======================
none                                  -15.4, -105.6, 12      -235.1, -88,890.8,
                                                             1,021
each late gate's clock pin moved up   -29.1, -785.0, 91      -170.1, -51,187.6,
its branch on the estimate                                   913
(71 gates)
the same on the global routes, two                           -208.6, -91,632.0,
passes (82 and 17 gates)                                     1,028
two BUFx24 along the wire to          -40.7, -1,402.1, 185   -203.1, -63,175.4,
``clkbuf_0_clk``                                             956
the tree builder's delay buffers                             -235.1, -90,531.2,
ahead of gates alone taken out where                         1,022
no gate below came early and no
enable lost its slack (12 of 50)
====================================  =====================  ======================

Moving gates up their branches piled them onto a few nets, which then slowed,
and left the gated registers 70 to 122 ps late on the global routes.

One change went through the clock tree stage: each gate with more than 20
registers behind it got copies of itself amid groups of at most 20
(flow/gate_split.tcl, 310 copies). The stage's repair left -25.3 ps (TNS
-108.4 ps). On the global routes, with no repair, setup read -163.5 ps (TNS
-35,482.5 ps, 1,056 endpoints); most gated registers came 20 to 40 ps after
the free registers' median, and the worst paths were the rows' ``z_low`` to
``record_flag``, the broadcast register's gate copies' enables (-148.3 ps)
and the core reset to the rows' bounds gates' enables (-126.1 ps).

The two flows through global routing
------------------------------------

Both ran the stage scripts of this commit by hand, on copies of the top's
database after detailed placement, since a changed flow/clock_tree.tcl
reruns the partition under make.

Gates split (``clock_gate_split`` 20, the flow of this commit): the clock
tree stage (4 threads) ended at -25.3 ps (TNS -108.4 ps); its repair began
at -249.1 ps, at the enables of the rows' line gate copies, which the split
had put further from their enable logic. The global route stage (5 threads)
routed with no overflow (757,492 um) and repaired mbist from -148.6 to
-55.5 ps (252 endpoints) and func to -55.5 ps (161 endpoints; TNS
-1,581.2 ps at its report), the worst at the enable of row 4's line gate;
shift read -64.5 ps (r39: -129.3 ps). Hold repair found 211 endpoints below
its 15 ps margin and left hold at +11.8 ps. Design area 60,500 um2 (77% of
the band). The layout picture (runs/r40_top_route_global.png) is this
database.

Gates split, then the free registers delayed (a trial): once the tree was
built, BUFx24 buffers went one at a time ahead of ``clkbuf_regs_0_clk`` and
of the blocks' clock buffer until the gated registers' median arrival lay
within half a buffer of the free registers'. One pair took the free
registers' median from 411.7 to 436.9 ps against the gated registers'
444.6 ps. The clock tree stage (8 threads) ended at -38.4 ps (TNS
-393.8 ps); read as above, with no repair, the global routes gave -151.0 ps
(TNS -50,797.5 ps, 1,073 endpoints). The global route stage repaired mbist
from -173.0 to -70.1 ps with 856 endpoints left, and was stopped in func's
repair: the later free registers gave the gates' enables, launched from
them, less time. The flow keeps the split alone.

Groups of at most 40 (a trial, 3 threads): the clock tree stage ended at
-42.4 ps (TNS -648.7 ps) and the global route stage at -64.7 ps with 422
endpoints below zero (TNS -3,237.5 ps), the worst at the map generator's
``merged_jump_seq``; hold +12.0 ps, 753,602 um of wire. Groups of at most
10 (a trial, 3 threads, 681 copies): the clock tree stage ended at -17.4 ps
(TNS -197.3 ps); the global route stage's repairs took mbist from
-209.4 ps to -71.5 ps (777 endpoints below zero) and func to -71.1 ps (421
endpoints), the worst at the broadcast register's gate copies' enables, and
the trial was stopped in its hold repair. Groups of 20 stay.

Routing of the split flow
-------------------------

flow/route_extract.tcl routed the split flow's global route database by hand
(12 threads, 5,757 s with extraction): no router marker after the last
iteration (32 after iteration 3, 9 after iterations 5 to 7), 630,263 um of
wire. On the extracted wires at SS, func and mbist read -53.1 ps (TNS
-1,217.7 ps, 96 endpoints below zero in func) and shift +15.5 ps.

A hand reading then applied the ECO stage's threshold swaps
(flow/route_eco.tcl's ``swap_faster``, to 6 ps, buffers included) to the
routed database in memory: 513 cells swapped, and func and mbist read
-17.7 ps (TNS -41.7 ps) with 5 endpoints below zero, all at the enables of
row 4's line gate copies; SLVT was 8.8% of 65,186 cells. r38's routed
database read -102.8 ps after the same swaps. The ECO stage itself (its
useful skew, hold and setup repairs and its route) was not run, and nothing
of this routing went to sign-off.

What is open
------------

The split is not yet through the ECO stage and sign-off; ``signoff``'s
equiv, clocks and structure checks have not read a netlist with split gates.
The enables of the rows' line gate copies are the worst paths left, at
global routing (-55.5 ps) and after routing and the threshold swaps
(-17.7 ps); each copy's enable comes from one net, which the split spreads
over its registers' area.
