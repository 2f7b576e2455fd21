source $::env(FLOW_DIR)/open.tcl

# Detailed routing, then the routed wires extracted for the repair after
# routing (flow/route_eco.tcl), which runs in a session of its own:
# extract_parasitics drops the router's patches from the database in memory,
# and a database written after it broke the minimum-area rule 22,315 times on
# M2 (run r14's sign-off)
read_libraries SS FF
read_db $build/9_global_route.odb
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1

detailed_route -output_drc $build/reports/10_route_drc.rpt -output_maze $build/logs/10_maze.log -verbose 1
write_db $build/10_routed.odb

# extracted wires (ASAP7 has one rule set for every corner)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_stable $build/10_routed.spef
