source $::env(FLOW_DIR)/open.tcl
if {[file exists $::env(FLOW_DIR)/$design/eco.tcl]} {
  source $::env(FLOW_DIR)/$design/eco.tcl
}

# The routed database is read with the router's patches, which extraction
# drops from the database in memory (flow/route_extract.tcl): this session
# does not extract.
read_libraries SS FF
read_db $build/10_routed.odb
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner slow $build/10_routed.spef
read_spef -corner fast $build/10_routed.spef

# step times
proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "eco time %s: %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc slacks {label} {
  foreach mode {func mbist shift} {
    use_mode $mode
    puts [format "eco %s %s: worst setup %.1f ps, total negative %.1f ps, worst hold %.1f ps, total negative %.1f ps" \
      $label $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  }
}

# the routed state, to count what the repair changes
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set sum 0
  for {set i 0} {$i < [$wire length]} {incr i} {
    set sum [expr {($sum * 31 + [$wire getData $i]) % 1000000007}]
  }
  return [list [$wire length] $sum]
}
set block [ord::get_db_block]
set routed_masters {}
set routed_locations {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  dict set routed_locations [$inst getName] [$inst getLocation]
}
set routed_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_wires [$net getName] [wire_signature $net]
  }
}

timed report {
  slacks before
}

# RVT to LVT, and LVT logic to SLVT; delay cells stay out of SLVT, and so do
# buffers and inverters unless the level sets eco_swap_buffers_slvt; flops,
# clock gates and tie cells are left alone
if {![info exists eco_swap_buffers_slvt]} {
  set eco_swap_buffers_slvt 0
}
proc faster_cell {master} {
  global eco_swap_buffers_slvt
  if {[regexp {^(SDF|DFF|ICG|TIE)} $master]} {
    return {}
  }
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^HB} $base]} {
    return {}
  }
  if {[regexp {^(BUF|INV)} $base] && !$eco_swap_buffers_slvt} {
    return {}
  }
  return ${base}_ASAP7_75t_SL
}

# swaps the drivers on each setup path of a mode short of the margin, round
# by round, until none is short or a round finds nothing to swap. A path's
# pins run from its endpoint back through the launch clock's tree to the
# clock port; the walk stops at the startpoint, so that no clock cell is
# swapped.
proc swap_faster {mode rounds margin} {
  use_mode $mode
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set done {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set start [get_full_name [get_property $path_end startpoint]]
      foreach pin [[$path_end path] pins] {
        if {[get_full_name $pin] eq $start} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {![llength $inst] || [dict exists $done [get_full_name $inst]]} {
          continue
        }
        set target [faster_cell [get_property $inst ref_name]]
        if {$target eq {} || ![llength [get_lib_cells -quiet */$target]]} {
          continue
        }
        replace_cell $inst [lindex [get_lib_cells */$target] 0]
        dict set done [get_full_name $inst] 1
      }
    }
    puts "eco $mode round $round: [dict size $done] cells swapped, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    incr total [dict size $done]
    if {![dict size $done]} {
      break
    }
  }
  return $total
}

# a level may set smaller margins for this repair on extracted wires
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
# and larger ones for the threshold swaps alone, which move no wire, so that
# the estimate they reach is sign-off's; the repairs below, which change
# wires, keep the margins above
if {![info exists eco_swap_setup_margin]} {
  set eco_swap_setup_margin 0
}
if {![info exists eco_swap_hold_margin]} {
  set eco_swap_hold_margin $eco_hold_margin
}

# Threshold swaps go first and outside the incremental routing: the three
# libraries draw each cell with the same pins, so the swapped cells keep
# their wires, while the global router would take the wires off every net of
# a swapped cell and send it to the detailed router.
# shift goes first: scan_en reaches the falling-edge flops of tap_tck half a
# shift period after its budget, through the whole length of its buffer tree
# (run r27: -33.0 ps at SS at global route)
timed swap {
  set threshold_swaps [expr {[swap_faster shift 5 $eco_swap_setup_margin] + [swap_faster mbist 5 $eco_swap_setup_margin] \
    + [swap_faster func 5 $eco_swap_setup_margin]}]
}
puts "eco: $threshold_swaps cells swapped to a faster threshold before the repair"

source $::env(FLOW_DIR)/eco_hold.tcl
timed slower {
  set setup_margin_kept $setup_margin
  set setup_margin [expr {max($eco_setup_margin, $eco_swap_setup_margin)}]
  set slower_swaps [expr {[swap_slower func $eco_swap_hold_margin] + [swap_slower mbist $eco_swap_hold_margin]}]
  set setup_margin $setup_margin_kept
}
puts "eco: $slower_swaps cells swapped to a slower threshold for hold"

# a level that sets a reserve swaps the hold repair's cells that hold no
# longer needs to a faster threshold (flow/eco_hold.tcl, trim_hold_cells)
if {[info exists eco_hold_trim_reserve]} {
  timed trim {
    set trimmed [trim_hold_cells $eco_swap_hold_margin $eco_hold_trim_reserve]
  }
  puts "eco: $trimmed hold cells swapped to a faster threshold"
}

# The global router watches the database from here on: it takes the wires
# off each net that the repair or the legalizer changes, and routes again
# those whose pins left their gcells. The repair times the nets it changes on
# global routes and the others on the extracted wires; on the partition,
# placement estimates timed the gate driving a clock gate's enable 31 ps
# faster than the extracted wires did, global routes 10 ps.
if {![info exists route_options]} {
  set route_options {}
}
# On the routed nets' guides the estimate warns of a missing route at several
# hundred pins of the partition; the extracted wires replace these estimates
# at once, so the warning is held back for this first estimate.
timed start_incremental {
  global_route -start_incremental {*}$route_options
  suppress_message EST 26
  estimate_parasitics -global_routing
  unsuppress_message EST 26
  read_spef -corner slow $build/10_routed.spef
  read_spef -corner fast $build/10_routed.spef
}

# setup in the modes timed at speed
# The repair can stop on a net whose global route reaches only some of its
# pins (RSZ-0074), before its first move; the stage then goes on without it
# and says so, and sign-off judges the setup that is left.
timed repair_setup {
  foreach mode {mbist func} {
    use_mode $mode
    if {[catch {repair_timing -setup -setup_margin $eco_setup_margin} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      puts "eco: setup repair in $mode stopped on RSZ-0074 and was left out: $message"
    }
  }
}

# Hold repair guards setup only in the mode it repairs, and there only
# through the best of the loads that one delay cell takes: in a trial on the
# partition, func's own repair put a delay cell on the bist_start port and
# took func setup to -1.9 ps. Only the smallest delay cell is used, and the
# nets with less setup slack in func or mbist than the margin and that cell's
# delay at the slow corner (about 42 ps, run r15) are kept from it; shift
# repairs only the pins that the other modes leave untimed, as at the stages
# before.
source $::env(FLOW_DIR)/hold.tcl
timed repair_hold {
  set critical {}
  foreach mode {func mbist} {
    use_mode $mode
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
      set net [$pin net]
      if {$net ne "NULL" && [get_property $pin slack_max] < $eco_setup_margin + 50} {
        dict set critical [get_full_name $net] 1
      }
    }
    foreach port [get_ports -filter "direction == input" *] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [get_property $port slack_max] < $eco_setup_margin + 50} {
        dict set critical [[$bterm getNet] getName] 1
      }
    }
  }
  puts "eco: [dict size $critical] nets kept from hold repair for their setup"
  if {[dict size $critical]} {
    set_dont_touch [get_nets [dict keys $critical]]
  }
  unset_dont_use [get_lib_cells [lindex $hold_cells 0]]
  foreach mode {func mbist shift} {
    use_mode $mode
    if {$mode eq "shift"} {
      set functional [functional_hold_pins]
      set_false_path -hold -to $functional
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    if {$mode eq "shift"} {
      unset_path_exceptions -hold -to $functional
    }
  }
  set_dont_use [get_lib_cells [lindex $hold_cells 0]]
  if {[dict size $critical]} {
    unset_dont_touch [get_nets [dict keys $critical]]
  }
}

# legalizing the new and resized cells; cells already legal keep their sites
timed detailed_placement {
  detailed_placement -incremental
}
check_placement -verbose

set added 0
set removed 0
set resized 0
set swapped 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name]} {
    incr added
    continue
  }
  set before [dict get $routed_masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $before {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $after {}]} {
      incr swapped
    } else {
      incr resized
    }
  }
  if {[dict get $routed_locations $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
foreach name [dict keys $routed_masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $swapped swapped to another threshold voltage"
puts "eco: [llength $moved] placed cells moved: [lrange $moved 0 9]"

timed end_incremental {
  global_route -end_incremental -verbose {*}$route_options
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted nets left without wires for the detailed router"

timed report {
  slacks after
}

# The detailed router keeps the wires of every net that has them and routes
# the others, but its first three iterations visit every part of the die, and
# on a database read back it finds spacing misses of the clock nets' wider
# rules at the cell pins that it did not find when it routed them, which it
# then routes again; it runs only when a net has lost its wires.
if {$unrouted} {
  timed detailed_route {
    set iterations {}
    if {[info exists eco_route_iterations]} {
      set iterations [list -droute_end_iter $eco_route_iterations]
    }
    # On a database read back the router can stop on a pin that it finds no
    # access point for (DRT-1231), on a net that the ECO did not touch. That
    # net loses its wires too and the route starts again.
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {
        detailed_route -output_drc $build/reports/10_eco_drc.rpt -output_maze $build/logs/10_eco_maze.log -verbose 1 {*}$iterations
      } message]
      set text [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {$attempt == 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name term_name]} {
        error $message
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [set net [[$inst findITerm $term_name] getNet]] eq "NULL" || [$net getWire] eq "NULL"} {
        error $message
      }
      puts "eco: [$net getName] loses its wires after DRT-1231 at $inst_name/$term_name"
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [drt::detailed_route_num_drvs] routing violations"
}
puts "eco: design routed: [design_is_routed -verbose]"
check_placement -verbose

set new 0
set changed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_wires $name]} {
    incr new
  } elseif {[dict get $routed_wires $name] eq [wire_signature $net]} {
    incr kept
  } else {
    incr changed
  }
}
puts "eco: nets rerouted: $new new, $changed changed, $kept kept their wires"

use_mode func
report_stage 10_eco
write_db $build/10_detail_route.odb
