source $::env(FLOW_DIR)/open.tcl

read_libraries SS
read_db $build/6_scan_stitch.odb
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a level that names clock_gate_cell gives every clock gate that cell
if {[info exists clock_gate_cell]} {
  set master [[ord::get_db] findMaster $clock_gate_cell]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "$swapped clock gates swapped to $clock_gate_cell"
}

# block inputs shared between blocks get a buffer each, beside the pin
if {[llength $blocks]} {
  source $::env(FLOW_DIR)/block_pins.tcl
  buffer_block_inputs $blocks BUFx4_ASAP7_75t_R {clk}
}

# every mode holds a net constant (func and mbist the scan enable, func the
# BIST access flag, shift scan_mode) and would leave it unbuffered, so the nets
# are repaired with the shift constraints and scan_mode released
use_mode shift
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design

# BIST paths first; func is read last and stays loaded
use_mode mbist
estimate_parasitics -placement
repair_timing -setup
report_stage 7_detail_place_mbist

use_mode func
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 7_detail_place
write_db $build/7_detail_place.odb
write_def $build/7_detail_place.def
