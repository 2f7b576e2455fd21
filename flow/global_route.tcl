source $::env(FLOW_DIR)/open.tcl

read_libraries SS FF
read_db $build/8_clock_tree.odb
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
use_mode func

# the lower layers carry the cells' pins and rails, so they keep more spare room
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# a level may set congestion_iterations (100 otherwise) and route_options
if {![info exists congestion_iterations]} {
  set congestion_iterations 100
}
if {![info exists route_options]} {
  set route_options {}
}
global_route -congestion_iterations $congestion_iterations {*}$route_options \
  -congestion_report_file $build/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on routed wires, then again on the rerouted nets; nets held constant
# in every mode are repaired under the shift constraints with scan_mode
# released, as at detailed placement (a 60-load net of the partition reached
# 0.333 ns of slew at FF after routing); a share of the slew limit, 10% unless
# the level sets route_slew_margin, is kept spare for the difference between
# global and detailed routes
if {![info exists route_slew_margin]} {
  set route_slew_margin 10
}
use_mode shift
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
use_mode func
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
# mbist first: the BIST's paths into the SRAMs are timed only there, and the
# top missed by 97.6 ps after routing in run r12 (its write bit reached 96 SRAM
# data pins through a chain of eight buffers)
use_mode mbist
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
use_mode func
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# a level may keep a wider hold margin here than at the clock tree for what
# detailed routing moves
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}
source $::env(FLOW_DIR)/hold.tcl
repair_hold -global_routing $route_hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

report_stage 9_global_route
write_db $build/9_global_route.odb
