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
