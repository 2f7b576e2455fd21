# read by the ECO stage alone, after backend.tcl, so that the stages before it
# keep their stamps

# On the top read back, the router's own check finds over a thousand M1 and
# M2 spacing markers that sign-off does not find, and works on them in every
# iteration (about 17 minutes each at 12 threads). Iteration 1 can still leave
# shorts on the nets that the ECO changed, so the route ends after iteration 3.
set eco_route_iterations 3

# The threshold swaps keep each cell's pins and wires, so their estimate on
# the extracted wires is sign-off's (run r21: setup +1.6 ps and hold +2.8 ps,
# in both). They go on to 6 ps of setup at SS and 6 ps of hold at FF. The
# hold margin is release 1.0's sign-off figure (+4.1 ps, run r19) with 2 ps
# more, since the clock buffers' move (flow/clock_rails.tcl) took 1.3 ps of
# hold in r21; the setup margin is release 1.2's +4.5 ps (run r23) with 1.5 ps
# more (4 ps, release 1.0's +2.5 ps with 1.5 ps more, up to release 1.2). On
# the routed database of trial t24c a margin of 4 ps, with the buffers below,
# left setup at +4.3 ps. Trial t3 of r21 gave margins of 3 and 5 ps to the
# repairs, which put delay cells on routed nets; detailed routing then took
# setup to -5.0 ps.
set eco_swap_setup_margin 6
set eco_swap_hold_margin 6

# The hold repair's cells whose hold slack at FF, in every mode, is at least
# 6 ps and this reserve go to LVT (flow/eco_hold.tcl, trim_hold_cells). On
# r22's routed database a trial swapped 1,204 of the 1,334 RVT hold cells with
# a reserve of 15 ps and left at least 9.4 ps of hold through each: setup at
# TT went from +100.2 to +109.6 ps and at FF from +148.6 to +154.0 ps, while
# setup at SS and hold at SS, TT and FF kept r22's figures. A reserve of 25 ps
# swapped 1,087 cells and took setup at FF only to +149.9 ps, under release
# 1.0's +150.9 ps.
set eco_hold_trim_reserve 15

# Buffers and inverters on setup paths short of the swap margin go to SLVT as
# well. On the routed database of trial t24c (this grid), the top's worst
# path at SS (-6.6 ps, from u_ingress.seq_written[2]_reg to
# u_mapgen.request_line[2]_reg) was SLVT logic but for two LVT buffers, and
# swapping those two read +7.6 ps on the same wires. The top's SLVT share is
# about 9% against the limit of 25%.
set eco_swap_buffers_slvt 1
