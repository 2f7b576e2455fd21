# read by the ECO stage alone, after backend.tcl, so that the stages before it
# keep their stamps

# On the top read back, the router's own check finds over a thousand M1 and
# M2 spacing markers that sign-off does not find, and works on them in every
# iteration (about 17 minutes each at 12 threads). Iteration 1 can still leave
# shorts on the nets that the ECO changed, so the route ends after iteration 3.
set eco_route_iterations 3

# The threshold swaps keep each cell's pins and wires, so their estimate on
# the extracted wires is sign-off's (run r21: setup +1.6 ps and hold +2.8 ps,
# in both). They go on to 6 ps of setup at SS and 6 ps of hold at FF. The
# hold margin is release 1.0's sign-off figure (+4.1 ps, run r19) with 2 ps
# more, since the clock buffers' move (flow/clock_rails.tcl) took 1.3 ps of
# hold in r21; the setup margin is release 1.2's +4.5 ps (run r23) with 1.5 ps
# more (4 ps, release 1.0's +2.5 ps with 1.5 ps more, up to release 1.2). On
# the routed database of trial t24c a margin of 4 ps, with the buffers below,
# left setup at +4.3 ps. Trial t3 of r21 gave margins of 3 and 5 ps to the
# repairs, which put delay cells on routed nets; detailed routing then took
# setup to -5.0 ps.
set eco_swap_setup_margin 6
set eco_swap_hold_margin 6

# The hold repair's cells whose hold slack at FF, in every mode, is at least
# 6 ps and this reserve go to LVT (flow/eco_hold.tcl, trim_hold_cells). On
# r22's routed database a trial swapped 1,204 of the 1,334 RVT hold cells with
# a reserve of 15 ps and left at least 9.4 ps of hold through each: setup at
# TT went from +100.2 to +109.6 ps and at FF from +148.6 to +154.0 ps, while
# setup at SS and hold at SS, TT and FF kept r22's figures. A reserve of 25 ps
# swapped 1,087 cells and took setup at FF only to +149.9 ps, under release
# 1.0's +150.9 ps.
set eco_hold_trim_reserve 15

# Buffers and inverters on setup paths short of the swap margin go to SLVT as
# well. On the routed database of trial t24c (this grid), the top's worst
# path at SS (-6.6 ps, from u_ingress.seq_written[2]_reg to
# u_mapgen.request_line[2]_reg) was SLVT logic but for two LVT buffers, and
# swapping those two read +7.6 ps on the same wires. The top's SLVT share is
# about 9% against the limit of 25%.
set eco_swap_buffers_slvt 1

# Useful skew. A register whose setup at SS is still short of the margin
# after the threshold swaps, and whose own launches have slack to give, gets a
# delay cell on its clock pin, the smallest of the hold cells that meets the
# margin. In run r29 row 4's behind register in the map generator was clocked
# 90 ps before the window entry that launches its worst path (-35.6 ps at
# sign-off), while the paths that it launches kept 179 ps; one HB4xp67 on its
# clock pin read +15.3 ps at its D on the routed wires, with 5.1 ps of hold
# left at its scan input at FF. The cell goes in after the global router
# starts watching the database, so it is routed with the repair's cells. The
# setup repair is the stage's first repair_timing, so the cells are inserted
# on its entry, which keeps the stage script, and the partition's stamps, as
# they are.
set eco_skew_limit 20

proc eco_register_slacks {name} {
  set setup {}
  set launch {}
  set hold_data {}
  set hold_scan {}
  foreach mode {func mbist shift} {
    use_mode $mode
    if {$mode ne "shift"} {
      lappend setup [get_property [get_pins $name/D] slack_max]
    }
    lappend launch [get_property [get_pins $name/QN] slack_max]
    lappend hold_data [get_property [get_pins $name/D] slack_min]
    lappend hold_scan [get_property [get_pins $name/SI] slack_min] [get_property [get_pins $name/SE] slack_min]
  }
  lmap values [list $setup $launch $hold_data $hold_scan] {
    tcl::mathfunc::min {*}$values
  }
}

proc eco_clock_delays {command op} {
  global eco_mode eco_setup_margin eco_hold_margin eco_skew_limit hold_cells
  trace remove execution repair_timing enter eco_clock_delays
  set mode_kept $eco_mode

  # registers short of the margin at their data input
  set registers {}
  foreach mode {func mbist} {
    use_mode $mode
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin lib_pin_name] eq "D" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  puts "eco skew: [dict size $registers] registers below $eco_setup_margin ps of setup"
  if {[dict size $registers] > $eco_skew_limit} {
    puts "eco skew: more than $eco_skew_limit, left to the setup repair"
    use_mode $mode_kept
    return
  }

  # the placer's grid, which a buffer's insertion needs; every cell is legal
  # here, so none moves
  detailed_placement -incremental
  unset_dont_use [get_lib_cells $hold_cells]
  set count 0
  foreach name [lsort [dict keys $registers]] {
    lassign [eco_register_slacks $name] setup launch hold_data hold_scan
    set best {}
    set best_score [expr {min($setup, $launch - $eco_setup_margin)}]
    puts [format "eco skew: %s setup %.1f launch %.1f hold %.1f scan hold %.1f ps" $name $setup $launch $hold_data $hold_scan]
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lassign [$inst getLocation] x y
    set buffer {}
    foreach cell $hold_cells {
      if {$buffer eq {}} {
        insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $cell -buffer_name eco_skew -net_name eco_skew_clock \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set clock_net [get_nets -of_objects [get_pins $name/CLK]]
        set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]]
      } else {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells */$cell] 0]
      }
      lassign [eco_register_slacks $name] setup launch hold_data hold_scan
      puts [format "eco skew: %s with %s setup %.1f launch %.1f hold %.1f scan hold %.1f ps" $name $cell $setup $launch $hold_data $hold_scan]
      if {$hold_data < $eco_hold_margin} {
        break
      }
      set score [expr {min($setup, $launch - $eco_setup_margin)}]
      if {$score > $best_score} {
        set best $cell
        set best_score $score
      }
      if {$setup >= $eco_setup_margin} {
        break
      }
    }
    if {$best eq {}} {
      remove_buffers [list $buffer]
      puts "eco skew: $name keeps its clock"
      continue
    }
    replace_cell [get_cells $buffer] [lindex [get_lib_cells */$best] 0]
    incr count
    puts "eco skew: $name gets $best on its clock pin"
  }
  set_dont_use [get_lib_cells $hold_cells]
  puts "eco skew: $count delay cells on clock pins"
  use_mode $mode_kept
}

# Once the placer's grid is built, a buffer that the hold repair inserts is
# moved to a legal site but keeps its orientation. In run r34 one hold cell
# stood R0 on an MX row, which shorted VDD to VSS on M1, and the legalizer
# after the repair left it so. Each cell is turned to its row's orientation
# after the stage's legalization.
proc eco_orient_to_rows {args} {
  global block
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set turned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $orients $y]} {
      continue
    }
    set orient [$inst getOrient]
    set key [dict get $orients $y],$orient
    set turns {R0,MX R0 R0,R180 MY MX,R0 MX MX,MY R180}
    if {[dict exists $turns $key]} {
      set target [dict get $turns $key]
      set location [$inst getLocation]
      $inst setOrient $target
      $inst setLocation {*}$location
      lappend turned [$inst getName]
    }
  }
  puts "eco: [llength $turned] cells turned to their row's orientation: $turned"
}

set eco_mode {}
trace add execution detailed_placement leave eco_orient_to_rows
trace add execution use_mode enter {apply {{command op} {set ::eco_mode [lindex $command 1]}}}
trace add execution repair_timing enter eco_clock_delays
