source $::env(FLOW_DIR)/open.tcl

read_libraries SS FF
read_db $build/7_detail_place.odb
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
use_mode func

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

# a level that sets clock_gate_split gives each clock gate with more
# registers behind it than that copies of itself amid its registers
# (flow/gate_split.tcl)
if {[info exists clock_gate_split]} {
  source $::env(FLOW_DIR)/gate_split.tcl
  split_gates $clock_gate_split
}

# clock wires on M5 and above
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options -repair_clock_nets

# walking the tree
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

# a register that fits no cluster can be left on a branch net, up to 100 um
# from its driver and with 270 ps of clock slew: move it to the nearest leaf
set register_leaves {}
set strays {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq {} || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
    continue
  }
  set branch 0
  set registers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [string match clkload* [$inst getName]]} {
      continue
    }
    if {[is_buffer $inst]} {
      set branch 1
    } elseif {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $term
    }
  }
  if {$branch} {
    foreach term $registers {
      lappend strays $term [tree_root $net]
    }
  } elseif {[llength $registers]} {
    lappend register_leaves $net [$driver getLocation] [tree_root $net]
  }
}
foreach {term root_name} $strays {
  lassign [[$term getInst] getLocation] x y
  set best {}
  foreach {net location leaf_root} $register_leaves {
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
    error "no register leaf of $root_name found for [[$term getInst] getName]"
  }
  $term disconnect
  $term connect $best
  puts [format "%s/CLK on %s, %.1f um away" [[$term getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# a leaf buffer can be left far from its registers (139 um, 183 ps of clock
# slew at SS): move it amid them
set moved 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq {} || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [string match clkload* [$inst getName]]} {
      continue
    }
    if {[is_buffer $inst]} {
      set loads {}
      break
    }
    lappend loads $inst
  }
  if {![llength $loads]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap inst $loads {lindex [$inst getLocation] 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $loads {lindex [$inst getLocation] 1}]] / [llength $loads]}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * [$block getDbUnitsPerMicron]} {
    $driver setLocation $x $y
    incr moved
  }
}
puts "$moved leaf buffers moved to their loads"

# the gates' leaves, each with the clock net at the root of its tree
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

# a buffer at the clock port, so that the port's driving cell sees no long
# wire, and one amid the blocks' pins, fed beside the root: on the root's net
# the four pins slowed every register's clock by about 30 ps at SS, and their
# wires from the port drew a repair buffer that slowed it by 130 ps (run r12)
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set units [$block getDbUnitsPerMicron]
set block_loads {}
set block_x 0
set block_y 0
foreach {pin root_name} $block_pins {
  $pin connect $clock_net
  lappend block_loads [[$pin getInst] getName]/clk
  set box [$pin getBBox]
  set block_x [expr {$block_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set block_y [expr {$block_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set box [$clock_port getBBox]
set port_x [expr {[[$block getCoreArea] xMin] / double($units) + 1}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
if {$clock_port_buffer ne {}} {
  insert_buffer -net [$clock_net getName] -buffer_cell $clock_port_buffer -location [list $port_x $port_y] \
    -buffer_name clkbuf_port -net_name clknet_port
}

# the blocks' own tree (about 220 ps at SS) brings their registers level with
# ours; each block pin then gets a buffer of its own beside it, so that no
# clock wire runs along the blocks' pin rows
if {[llength $block_loads]} {
  set count [llength $block_loads]
  insert_buffer -load_pins [get_pins $block_loads] -buffer_cell $clock_block_buffer \
    -location [list [expr {$block_x / $count}] [expr {$block_y / $count}]] \
    -buffer_name clkbuf_blocks -net_name clknet_blocks
  source $::env(FLOW_DIR)/block_pins.tcl
  set number 0
  foreach load $block_loads {
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    insert_buffer -load_pins [get_pins $load] -buffer_cell $clock_block_buffer \
      -location [outside_pin $iterm 1.0] -buffer_name clkbuf_block_$number -net_name clknet_block_$number
    puts "$load on clknet_block_$number"
    incr number
  }
}

# port budgets count from the mean arrival once the tree exists
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/8_clock_skew.rpt

# neighbours in a chain were chosen by placement, and 5% derates on the clock
# paths that they don't share gave thousands of hold misses on scan links:
# the chains are cut again in the tree's order, and the links that now run to
# the scan ports are repaired under the shift constraints
if {$scan_reorder} {
  set scan_out_buffer BUFx2_ASAP7_75t_R
  source $::env(FLOW_DIR)/scan_chains.tcl
  reorder_chains
  use_mode shift
  unset_case_analysis [get_ports scan_mode]
  estimate_parasitics -placement
  repair_design
  use_mode func
}

# a level that sets port_register_skew moves its port registers that far or
# further from the mean arrival to a nearby leaf nearer it
if {[info exists port_register_skew]} {
  source $::env(FLOW_DIR)/port_registers.tcl
  estimate_parasitics -placement
  balance_port_registers clk $port_register_skew 30 {clk tap_tck rst_n tap_trst_n scan_en scan_mode}
}

# a level that sets clock_sink_reach gives each register that far or further
# from its leaf buffer a clock buffer of its own beside it: in run r12 registers
# 56 to 143 um from their leaf buffers reached 75 to 106 ps of clock slew at TT
# after routing, against 60 ps
if {[info exists clock_sink_reach]} {
  set far {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq {} || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [$term getMTerm] eq "NULL" || [[$term getMTerm] getName] ne "CLK"
          || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) >= $clock_sink_reach * $units} {
        lappend far [$inst getName] $x $y
      }
    }
  }
  # the timer's wires are estimated again after the moves above, or the
  # resizer finds its parasitics out of step with the netlist
  estimate_parasitics -placement
  set number 0
  foreach {name x y} $far {
    insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell [lindex $clock_buffers 0] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name clkbuf_far_$number -net_name clknet_far_$number
    puts "$name/CLK on clknet_far_$number"
    incr number
  }
  puts "$number registers far from their leaf buffers buffered"
}

# a level that sets sram_clock_buffer gives each SRAM clock pin a buffer of its
# own just outside the macro's halo: in run r13 two feature banks shared a
# leaf 31 and 40 um away, whose wire gave the far pin 118 ps of slew and 52 ps
# of delay at FF, and the mbist hold of that SRAM's inputs missed by 46 ps
if {[info exists sram_clock_buffer]} {
  source $::env(FLOW_DIR)/block_pins.tcl
  estimate_parasitics -placement
  set number 0
  foreach {pin root_name} $sram_pins {
    set name [[$pin getInst] getName]/clk
    insert_buffer -load_pins [get_pins $name] -buffer_cell $sram_clock_buffer \
      -location [outside_pin $pin [expr {$macro_halo + 1.0}]] \
      -buffer_name clkbuf_sram_$number -net_name clknet_sram_$number
    puts "$name on clknet_sram_$number"
    incr number
  }
}

detailed_placement

# a level that sets clock_rail_reach moves its clock buffers off the rail
# stubs once they are legal, so that the repairs here and at global route
# time them at their new places
if {[info exists clock_rail_reach]} {
  source $::env(FLOW_DIR)/clock_rails.tcl
  clock_rails_move
}

estimate_parasitics -placement
use_mode mbist
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
use_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# the delay cells give hold more delay for their area than buffers
source $::env(FLOW_DIR)/hold.tcl
repair_hold -placement $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage 8_clock_tree
report_clock_skew -digits 1 >> $build/reports/8_clock_skew.rpt
write_db $build/8_clock_tree.odb
