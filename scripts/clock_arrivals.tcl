# Clock arrivals of a top database's registers, by clock gate, and its worst
# setup paths, at SS in func, on the placement estimate (clock wires on M5,
# signal wires on M3, as at the clock tree stage) and, with GR=1, on the
# global routes that it routes itself (the global route stage's settings,
# with no repair). Used for runs/r40_clock_gates.rst:
#
#   DESIGN=pekan_sce BUILD_DIR=build/pekan_sce FLOW_DIR=flow THREADS=4 \
#     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DB=build/pekan_sce/8_clock_tree.odb GR=1 \
#     openroad -exit -no_init scripts/clock_arrivals.tcl
#
# A gate's line gives its registers' mean clock arrival, and in brackets its
# distance from the median arrival of the registers on no gate (FREE).
source $::env(FLOW_DIR)/open.tcl

proc gb_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

# the nets up a clock pin's branch, from its own net to the first net that no
# buffer drives, each with the arrival at its driver's output
proc gb_branch {iterm} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [gb_driver $net]
    if {$driver eq {}} {
      lappend branch $net {}
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend branch $net {}
      break
    }
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend branch $net $arrival
    set net [[$inst findITerm A] getNet]
  }
  return $branch
}

proc gb_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc gb_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrivals {tag} {
  puts "=== $tag"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    if {$count < 20} {
      puts [format "PATH %7.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    incr count
  }
  puts "endpoints below zero: $count"
  set block [ord::get_db_block]
  set root_net [[$block findBTerm clk] getNet]
  set free {}
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [gb_arrival $clock_pin]
    if {![string is double -strict $arrival]} {
      continue
    }
    set top [lindex [gb_branch $clock_pin] end-1]
    if {$top eq $root_net} {
      lappend free $arrival
      continue
    }
    set driver [gb_driver $top]
    if {$driver ne {} && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend gated [[$driver getInst] getName] $arrival
    }
  }
  if {![llength $free]} {
    error "clock_arrivals: no free register"
  }
  set median [gb_median $free]
  puts [format "FREE %d registers, median %.1f ps, from %.1f to %.1f ps" [llength $free] $median \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
  set rows {}
  dict for {gate values} $gated {
    lappend rows [list $gate [llength $values] [mean $values]]
  }
  foreach row [lsort -real -index 2 -decreasing $rows] {
    lassign $row gate count value
    puts [format "GATE %-55s %4d registers, mean %6.1f ps (%+6.1f)" $gate $count $value [expr {$value - $median}]]
  }
}

read_libraries SS
read_db $::env(DB)
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
use_mode func
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement
arrivals placement
if {[info exists ::env(GR)] && $::env(GR)} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_iterations {*}$route_options
  estimate_parasitics -global_routing
  arrivals global_routing
}
