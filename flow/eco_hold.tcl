# Hold on the extracted wires by slower thresholds of the same layout, so that
# no wire moves: on each path short of the margin at FF, the capture register
# and then the path's cells from the endpoint back are swapped one at a time
# (SLVT to LVT, LVT to RVT) until the endpoint meets it. Clock cells are left
# alone, and a swap that leaves setup at SS, at the endpoint or through the
# cell, under setup_margin and worse than before is taken back. In run r15
# the capture register of vox_in_data[44] in RVT gained 2.0 ps of hold for
# 4.8 ps of setup.
proc slower_cell {master} {
  if {[regexp {^(ICG|TIE)} $master]} {
    return {}
  }
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return {}
}

proc end_slack {pin min_max corner} {
  set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $min_max -corner $corner] 0]
  expr {$path_end eq {} ? 1e30 : [sta::time_sta_ui [$path_end slack]]}
}

proc through_slack {inst} {
  set outputs [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"]
  if {![llength $outputs]} {
    return 1e30
  }
  set path_end [lindex [find_timing_paths -through $outputs -path_delay max -corner slow] 0]
  expr {$path_end eq {} ? 1e30 : [sta::time_sta_ui [$path_end slack]]}
}

proc swap_slower {mode margin} {
  global setup_margin
  use_mode $mode
  # the endpoints and their cells first: each search frees the paths of the last
  set work {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set end [$path_end pin]
    set cells {}
    if {![sta::Pin_is_top_level_port $end]} {
      lappend cells [get_full_name [get_cells -of_objects $end]]
    }
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"
          || [sta::is_clock $pin]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ni $cells} {
        lappend cells $name
      }
    }
    lappend work [get_full_name $end] $cells
  }
  set swapped 0
  foreach {end cells} $work {
    foreach name $cells {
      if {[end_slack $end min fast] >= $margin} {
        break
      }
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set target [slower_cell $master]
      if {$target eq {} || ![llength [get_lib_cells -quiet */$target]]} {
        continue
      }
      set setup_before [expr {min([end_slack $end max slow], [through_slack $name])}]
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      set setup_after [expr {min([end_slack $end max slow], [through_slack $name])}]
      if {$setup_after < $setup_margin && $setup_after < $setup_before} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      puts [format "eco hold %s: %s %s to %s, hold %.1f ps, setup %.1f ps" $mode $name $master $target \
        [end_slack $end min fast] $setup_after]
      incr swapped
    }
  }
  return $swapped
}

# the worst hold slack (ps) at the outputs of the named cells over the modes
# and the corners loaded; a cell with no hold check at its outputs is left out
proc worst_hold_through {names} {
  set worst {}
  foreach mode {func mbist shift} {
    use_mode $mode
    foreach name $names {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF"} {
          continue
        }
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
      }
    }
  }
  return $worst
}

# Delay that the hold repair put in ahead of the clock tree's final wires and
# that hold no longer needs: a cell of that repair (named hold*) whose hold
# slack at its outputs, in every mode and at every corner loaded, is at least
# the margin and the reserve goes to a faster threshold of the same layout
# (faster_cell), which gives setup back at every corner. Swaps that take hold
# through a swapped cell under the margin in any mode are taken back, round by
# round. In run r22 the top's inputs vox_in_data[*] crossed an RVT HB4xp67 of
# 71 ps at TT while their endpoints held 40 to 45 ps of hold at FF, and they
# set the worst setup at TT and FF.
proc trim_hold_cells {margin reserve} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && [faster_cell [[$inst getMaster] getName]] ne {}} {
      lappend cells $name
    }
  }
  set worst [worst_hold_through $cells]
  set swapped {}
  foreach name $cells {
    if {[dict exists $worst $name] && [dict get $worst $name] >= $margin + $reserve} {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      replace_cell $inst [lindex [get_lib_cells */[faster_cell $master]] 0]
      dict set swapped $name $master
    }
  }
  set taken_back 0
  for {set round 0} {1} {incr round} {
    set worst [worst_hold_through [dict keys $swapped]]
    set short {}
    foreach name [dict keys $swapped] {
      if {![dict exists $worst $name] || [dict get $worst $name] < $margin} {
        lappend short $name
      }
    }
    if {![llength $short]} {
      break
    }
    if {$round == 5} {
      error "trim_hold_cells: [llength $short] swapped cells still short of $margin ps of hold after five rounds"
    }
    foreach name $short {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr taken_back
    }
  }
  set least [expr {[dict size $worst] ? [tcl::mathfunc::min {*}[dict values $worst]] : "none"}]
  puts "eco trim: [dict size $swapped] of [llength $cells] hold cells swapped to a faster threshold, $taken_back taken back, worst hold through them $least ps"
  return [dict size $swapped]
}
