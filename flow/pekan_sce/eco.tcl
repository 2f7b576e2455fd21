# read by the ECO stage alone, after backend.tcl, so that the stages before it
# keep their stamps

# In run r18 the router's own check found the same 761 markers on M1 and M2 of
# the top read back in the iterations numbered 0 and 1, and iteration 2
# stopped on DRT-1231 at a pin of a net that the ECO had not touched. The
# changed nets are routed in iteration 0, so the top's detailed route ends
# after iteration 1, and sign-off's routing and DRC checks judge the wires.
set eco_route_iterations 1

# Clock buffers off the rail stubs (flow/clock_rails.tcl). A cell between two
# M5 straps of a net lies at most half the strap pitch from the nearer one
# and draws from both; a clock buffer that one net feeds from one side only
# and from further than that is moved to where each net's nearest strap lies
# within a quarter of the pitch. In run r19 the three worst VSS drops of the
# top, 10.1 mV, were clock buffers 4.1 to 4.3 um from their only strap.
lassign [dict get $straps M5] - - strap_pitch
set clock_rail_reach [expr {$strap_pitch / 2}]
set clock_rail_target [expr {$strap_pitch / 4}]
