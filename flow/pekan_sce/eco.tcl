# read by the ECO stage after backend.tcl, whose hold margin it replaces

# The flow's slack on extracted wires equals sign-off's (run r17's partition:
# hold 11.0 ps against 10.97 ps), and flat timing read the input ports' hold
# 1.0 ps worse than the top alone (run r16), so 2 ps of hold margin is kept.
# A larger margin puts delay cells on paths that pass and sends the routed
# database back to the detailed router.
set eco_hold_margin 2

# Setup is repaired to 0 for the same reason. In run r17 the repair with the
# 15 ps of the stages before took 55 endpoints between 0 and 15 ps and
# stopped on the first net whose global route reached one of its two pins
# (RSZ-0074), after the threshold swaps had met setup (+1.2 ps).
set eco_setup_margin 0

# On a routed database read back, the router's own check finds a few hundred
# markers that its route did not report and that sign-off's routing check does
# not find (263 on r17's partition), and it works on them at every iteration
# (163, 158, 158 and 122 in a trial on the partition, 4 to 11 min each). The
# ECO's detailed route stops after four iterations, and sign-off's routing
# check judges the wires.
set eco_route_iterations 4
