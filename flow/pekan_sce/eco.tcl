# read by the ECO stage alone, after backend.tcl, so that the stages before it
# keep their stamps

# In run r18 the router's own check found the same 761 markers on M1 and M2 of
# the top read back in the iterations numbered 0 and 1, and iteration 2
# stopped on DRT-1231 at a pin of a net that the ECO had not touched. The
# changed nets are routed in iteration 0, so the top's detailed route ends
# after iteration 1, and sign-off's routing and DRC checks judge the wires.
set eco_route_iterations 1
