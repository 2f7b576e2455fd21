source $::env(FLOW_DIR)/open.tcl

# The last setup misses mended on the extracted wires without moving a cell or
# a wire: cells on failing paths take a faster threshold voltage of the same
# layout (the three libraries draw each cell with the same pins), so the
# routed wires still reach them. Repair that adds or resizes cells is left to
# the stages before routing: a second detailed_route, in the routing session
# or a new one, routed every net again (trials on the partition and on run
# r12's routed top). The routed database is read with its patches, which
# extraction would drop (flow/route_extract.tcl).
read_libraries SS FF
read_db $build/10_routed.odb
set_dont_use $place_dont_use
set ::clock_tree_built 1
read_spef -corner slow $build/10_routed.spef
read_spef -corner fast $build/10_routed.spef

proc slacks {label} {
  foreach mode {mbist func} {
    use_mode $mode
    puts [format "eco %s %s: worst setup %.1f ps, total negative %.1f ps, worst hold %.1f ps" $label $mode \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}

# RVT to LVT, and LVT logic to SLVT; buffers, inverters and delay cells stay
# out of SLVT, and flops, clock gates and tie cells are left alone
proc faster_cell {master} {
  if {[regexp {^(SDF|DFF|ICG|TIE)} $master]} {
    return {}
  }
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && ![regexp {^(BUF|INV|HB)} $base]} {
    return ${base}_ASAP7_75t_SL
  }
  return {}
}

# swaps the drivers on each failing setup path of a mode, round by round,
# until nothing fails or a round finds nothing to swap
proc swap_faster {mode rounds} {
  use_mode $mode
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set done {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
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

slacks before
set swapped [expr {[swap_faster mbist 5] + [swap_faster func 5]}]
puts "eco: $swapped cells swapped to a faster threshold"
slacks after
use_mode func
report_stage 10_eco
write_db $build/10_detail_route.odb
