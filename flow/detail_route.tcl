source $::env(FLOW_DIR)/open.tcl

read_libraries SS
read_db $build/9_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $build/reports/10_route_drc.rpt -output_maze $build/logs/10_maze.log -verbose 1
write_db $build/10_detail_route.odb
