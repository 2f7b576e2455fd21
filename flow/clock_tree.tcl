source $::env(FLOW_DIR)/open.tcl

read_libraries SS FF
read_db $build/7_detail_place.odb
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_sdc $root/constraints/${design}_func.sdc

# the SRAMs wait outside the tree and then join the clock gates' leaves, about
# 170 ps ahead of the registers, which keeps their 50 ps input hold: on the
# register leaves the partition needed 2,555 hold buffers, on the gates' 639
set block [ord::get_db_block]
set sram_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $macros $master_name] >= 0} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
  # a hardened block carries its own tree, and the tree builder would balance
  # its pin against the clock gates while leaving the gated subtrees out
  if {[lsearch -exact $blocks $master_name] >= 0} {
    set pin [$inst findITerm clk]
    lappend block_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# clock wires on M5 and above
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# the gates' leaves, each with the clock net at the root of its tree
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
proc tree_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq {} || ![is_buffer $driver]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq {} || ![is_buffer $driver]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend leaves $net [$driver getLocation] [tree_root $net]
      break
    }
  }
}

foreach {pin root_name} $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach {net location leaf_root} $leaves {
    if {$leaf_root ne $root_name} {
      continue
    }
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no clock gate leaf of $root_name found for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "%s/clk on %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# each block joins the output of the first buffer after its clock port, so
# that its own tree (about 220 ps at SS) brings its registers level with ours
foreach {pin root_name} $block_pins {
  set root_net [$block findNet $root_name]
  set first {}
  foreach term [$root_net getITerms] {
    set inst [$term getInst]
    if {[is_buffer $inst] && [string match clkbuf_0_* [$inst getName]]} {
      set first [[$inst getFirstOutput] getNet]
    }
  }
  if {$first eq {}} {
    error "no root buffer on $root_name for [[$pin getInst] getName]"
  }
  $pin connect $first
  puts "[[$pin getInst] getName]/clk on [$first getName]"
}

# port budgets count from the mean arrival once the tree exists
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/8_clock_skew.rpt

detailed_placement
estimate_parasitics -placement
read_sdc $root/constraints/${design}_mbist.sdc
repair_timing -setup -skip_last_gasp
read_sdc $root/constraints/${design}_func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage 8_clock_tree
report_clock_skew -digits 1 >> $build/reports/8_clock_skew.rpt
write_db $build/8_clock_tree.odb
