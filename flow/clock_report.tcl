source $::env(FLOW_DIR)/open.tcl

proc fail {message} {
  puts stderr "clock report failed: $message"
  exit 1
}

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
  fail "CORNER must be SS or FF"
}
set corner $::env(CORNER)

# inputs
set files [list $build/final.odb $build/final.spef $root/constraints/${design}_func.sdc]
foreach block $blocks {
  lappend files $build/../$block/${block}_[string tolower $corner].lib
}
foreach file $files {
  if {![file isfile $file]} {
    fail "[file normalize $file] not found"
  }
}

# the wires are read before the constraints, whose port budgets start from
# the register nearest the mean clock arrival at that moment
read_libraries $corner
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
use_mode func

# groups: name, clock, and which of its registers: all, those behind input
# ports, those ahead of output ports, or by name
set groups [dict get {
  pekan_sce {
    clk clk all {}
    clk_inputs clk inputs {vox_in_* res_out_ready}
    clk_outputs clk outputs {vox_in_ready res_out_*}
    tap_tck tap_tck all {}
    tap_tck_inputs tap_tck inputs {tap_tms tap_tdi}
    tap_tck_tdo tap_tck registers {u_tap.tdo_reg}
  }
  sce_partition {
    clk clk all {}
    clk_inputs clk inputs {bcast_*}
    clk_outputs clk outputs {part_res_*}
  }
} $design]

# arrivals after the pin (ps), midway between early and late, macros left out
set arrivals {}
foreach clock [lsort -unique [lmap {name clock kind names} $groups {set clock}]] {
  if {[catch {::clock_arrival::measure $clock} measured]} {
    fail $measured
  }
  dict set arrivals $clock {}
  dict for {pin corners} [lindex $measured 1] {
    dict set arrivals $clock [get_full_name [$pin instance]] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}

# one line a group
set lines {}
set members {}
foreach {name clock kind names} $groups {
  set found {}
  switch $kind {
    all {
      set found [dict keys [dict get $arrivals $clock]]
    }
    inputs {
      set ports [lmap port [get_ports -quiet $names] {
        if {[get_property $port direction] ne "input"} continue
        set port
      }]
      if {[llength $ports]} {
        set found [lmap pin [get_fanout -from $ports -endpoints_only -flat] {get_full_name [$pin instance]}]
      }
    }
    outputs {
      set ports [lmap port [get_ports -quiet $names] {
        if {[get_property $port direction] ne "output"} continue
        set port
      }]
      if {[llength $ports]} {
        set found [lmap pin [get_fanin -to $ports -startpoints_only -flat] {
          if {[$pin is_top_level_port]} continue
          get_full_name [$pin instance]
        }]
      }
    }
    registers {
      set found $names
    }
  }
  set times {}
  foreach register [lsort -unique $found] {
    if {[dict exists $arrivals $clock $register]} {
      dict set times $register [dict get $arrivals $clock $register]
    }
  }
  if {![dict size $times]} {
    fail [string trim "$name: no register of $clock [dict get {all {} inputs behind outputs {ahead of} registers named} $kind] $names"]
  }
  dict set members $name $times
  set values [dict values $times]
  lappend lines [format "clock %s %s %s %d %.1f %.1f %.1f" $design $corner $name [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# functional port registers from the reference edge, the mean of all clk
set values [dict values [dict get $members clk]]
set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set distance -1
foreach group {clk_inputs clk_outputs} {
  dict for {register time} [dict get $members $group] {
    if {abs($time - $reference) > $distance} {
      set distance [expr {abs($time - $reference)}]
      set farthest $register
    }
  }
}
lappend lines [format "spread %s %s clk %.1f %s" $design $corner $distance $farthest]

file mkdir $build/reports
set channel [open $build/reports/clock_$corner.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
