source $::env(FLOW_DIR)/open.tcl

set folder $::env(HANDOFF_DIR)
set mode $::env(MODE)
read_libraries SS TT FF
read_db $build/final.odb

# netlists, once a level: without the physical-only cells for simulation and
# timing, with them and the supply pins for LVS
if {$mode eq "func"} {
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

# the mode's constraints as sign-off reads them: on the extracted wires, with
# each mean-arrival reference pin chosen over all three corners and written out
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/${design}_$mode.sdc
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  dict for {corner time} [dict get $pins $::clock_arrival::chosen($key)] {
    lappend offsets [format "%s %+.1f ps" $corner [expr {($time - [dict get $means $corner]) * 1e12}]]
  }
  puts "$mode: $clock counts from $pin, off the mean arrival by [join $offsets {, }]"
}
write_sdc -no_timestamp -digits 3 $folder/${design}_$mode.sdc

# a macro's library has the same name at every corner, so its derates come out
# once per corner
set file [open $folder/${design}_$mode.sdc]
set lines [split [read -nonewline $file] \n]
close $file
set seen {}
set file [open $folder/${design}_$mode.sdc w]
foreach line $lines {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  puts $file $line
}
close $file
