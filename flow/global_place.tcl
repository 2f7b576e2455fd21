source $::env(FLOW_DIR)/open.tcl

read_libraries SS
read_db $build/4_pdn.odb
read_sdc $root/constraints/${design}_func.sdc
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the buffers that ABC added are sized for no wire; placement finds its own
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
global_connect

report_stage 5_global_place
write_db $build/5_global_place.odb
