source $::env(FLOW_DIR)/open.tcl

set folder $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
read_libraries $corner
read_db $build/final.odb

# netlists, once a level, without and with the physical-only cells and supplies
if {$mode eq "func" && $corner eq "SS"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/$design.v
  write_verilog -include_pwr_gnd $folder/${design}_pg.v
}

# the mode's constraints at this corner, read on the extracted wires as
# sign-off reads them. Each port budget then counts from the register nearest
# the mean clock arrival, which the written file names as its reference pin.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $root/constraints/${design}_$mode.sdc
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  lassign [::clock_arrival::measure $clock] name pins means
  set time [lindex [dict values [dict get $pins $::clock_arrival::chosen($key)]] 0]
  puts [format "%s %s: %s counts from %s, %.1f ps after the clock pin, %+.1f ps off the mean" $mode $corner $clock $pin \
    [expr {$time * 1e12}] [expr {($time - [lindex [dict values $means] 0]) * 1e12}]]
}
write_sdc -no_timestamp -digits 3 $folder/${design}_${mode}_[string tolower $corner].sdc
