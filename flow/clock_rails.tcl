# Clock buffers off the rail stubs, once the clock tree stage has legalized them.
#
# Where a row piece ends at a macro's keep-out, the M1 and M2 rails between
# the row's end and the first M5 strap of their net are fed from that strap
# alone. A cell there draws its current along up to a whole strap pitch of
# 0.018 um rails, where a cell between two straps of its net draws it from
# both sides. Run r19's top read its worst VSS drop, 10.12 mV, at the clock
# buffers delaybuf_27_clk, clkbuf_leaf_6_clk_regs and clkbuf_leaf_4_clk on
# such stubs between feature bank 1 and key banks 0 and 1, 4.5 to 5 um west
# of the only VSS strap of their row pieces, where the strap itself read
# 4.6 mV.
#
# A clock buffer (clkbuf_*, delaybuf_*) is moved when, on either supply net,
# no strap of that net crosses its row piece on one side of the cell's
# centre and the nearest strap of the net lies further than clock_rail_reach
# from that centre. It goes to the free sites nearest to it, in its own row
# or up to clock_rail_rows rows above or below and clock_rail_span along the
# rows, where each net either feeds it from both sides or has a strap within
# clock_rail_target of its centre; no other cell moves.
#
# The move was first tried in the ECO stage on run r19's routed top (trial
# t1): 47 buffers moved and 85 nets lost their wires. The ECO's repair,
# timing those nets on global routes, left hold at +4.1 ps or more, and
# after detailed routing hold missed by 5.2 ps at FF at
# u_gather.bcast_data[91]_reg. The move is therefore made before the clock
# tree stage's repairs, and global route repairs hold to its usual floor.
#
# Sourced by flow/clock_tree.tcl when the level sets clock_rail_reach.

if {![info exists clock_rail_rows]} {
  set clock_rail_rows 4
}
# and up to this far (um) along a row
if {![info exists clock_rail_span]} {
  set clock_rail_span 12.0
}

proc clock_rails_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# vertical M5 straps of a net: list of {x_centre y_min y_max}
proc clock_rails_straps {block net_name} {
  set straps {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock rails: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box getDY] <= [$box getDX]} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    error "clock rails: net $net_name has no M5 straps"
  }
  return $straps
}

# the x centres of a net's straps that cross a row piece
proc clock_rails_crossing {straps row_box} {
  set xs {}
  foreach strap $straps {
    lassign $strap sx sy0 sy1
    if {$sx >= [$row_box xMin] && $sx <= [$row_box xMax] && $sy0 <= [$row_box yMin] && $sy1 >= [$row_box yMax]} {
      lappend xs $sx
    }
  }
  return $xs
}

# distance (dbu) from x to the nearest of the straps crossing a row piece, or
# 0 when they cross it on both sides of x
proc clock_rails_feed {xs x} {
  set left {}
  set right {}
  foreach sx $xs {
    if {$sx <= $x} {
      lappend left [expr {$x - $sx}]
    }
    if {$sx >= $x} {
      lappend right [expr {$sx - $x}]
    }
  }
  if {[llength $left] && [llength $right]} {
    return 0
  }
  if {![llength $left] && ![llength $right]} {
    return 1000000000
  }
  return [tcl::mathfunc::min {*}$left {*}$right]
}

proc clock_rails_move {} {
  global clock_rail_reach clock_rail_target clock_rail_rows clock_rail_span
  set block [ord::get_db_block]
  set reach [clock_rails_dbu $clock_rail_reach]
  set target [clock_rails_dbu $clock_rail_target]
  set span [clock_rails_dbu $clock_rail_span]
  set straps [dict create]
  foreach net_name {VDD VSS} {
    dict set straps $net_name [clock_rails_straps $block $net_name]
  }

  # row pieces by their lower edge, and the cells placed on each
  set rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set row_ys [lsort -integer [dict keys $rows]]

  proc row_at {rows x y} {
    if {![dict exists $rows $y]} {
      return NULL
    }
    foreach row [dict get $rows $y] {
      set box [$row getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        return $row
      }
    }
    return NULL
  }

  # each row piece's crossing straps, and the worse feed of the two nets at
  # a cell centre on it
  set crossing [dict create]
  foreach y $row_ys {
    foreach row [dict get $rows $y] {
      foreach net_name {VDD VSS} {
        dict set crossing $row $net_name [clock_rails_crossing [dict get $straps $net_name] [$row getBBox]]
      }
    }
  }
  proc worst_feed {crossing row x} {
    set worst 0
    foreach net_name {VDD VSS} {
      set worst [expr {max($worst, [clock_rails_feed [dict get $crossing $row $net_name] $x])}]
    }
    return $worst
  }

  set checked 0
  set moved 0
  set stuck {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    set width [$box getDX]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set row [row_at $rows $x0 $y0]
    if {$row eq "NULL"} {
      error "clock rails: [$inst getName] lies on no row"
    }
    set feed [worst_feed $crossing $row [expr {$x0 + $width / 2}]]
    if {$feed <= $reach} {
      continue
    }

    # the nearest free, well-fed sites within the rows allowed
    set index [lsearch -exact -integer $row_ys $y0]
    set best {}
    for {set step [expr {-$clock_rail_rows}]} {$step <= $clock_rail_rows} {incr step} {
      set i [expr {$index + $step}]
      if {$i < 0 || $i >= [llength $row_ys]} {
        continue
      }
      set y [lindex $row_ys $i]
      set others {}
      if {[dict exists $taken $y]} {
        foreach interval [dict get $taken $y] {
          if {[lindex $interval 2] ne [$inst getName]} {
            lappend others $interval
          }
        }
      }
      foreach candidate [dict get $rows $y] {
        set rbox [$candidate getBBox]
        set site [[$candidate getSite] getWidth]
        # sites within clock_rail_span of the cell's place
        set first [expr {max([$rbox xMin], $x0 - $span)}]
        set first [expr {[$rbox xMin] + (($first - [$rbox xMin] + $site - 1) / $site) * $site}]
        for {set x $first} {$x + $width <= min([$rbox xMax], $x0 + $width + $span)} {incr x $site} {
          set cost [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best ne {} && $cost >= [lindex $best 0]} {
            continue
          }
          if {[worst_feed $crossing $candidate [expr {$x + $width / 2}]] > $target} {
            continue
          }
          set free 1
          foreach interval $others {
            lassign $interval ox0 ox1
            if {$ox0 < $x + $width && $x < $ox1} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $cost $x $y [$candidate getOrient]]
          }
        }
      }
    }
    if {$best eq {}} {
      lappend stuck [$inst getName]
      puts [format "clock rails: %s (%s) at (%.3f, %.3f) um, %.2f um from its feed, finds no free site within %d rows" \
        [$inst getName] [[$inst getMaster] getName] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$feed / 1000.0}] $clock_rail_rows]
      continue
    }
    lassign $best cost x y orient
    # its old place is free again, its new one taken
    set kept {}
    foreach interval [dict get $taken $y0] {
      if {[lindex $interval 2] ne [$inst getName]} {
        lappend kept $interval
      }
    }
    dict set taken $y0 $kept
    dict lappend taken $y [list $x [expr {$x + $width}] [$inst getName]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    set row [row_at $rows $x $y]
    puts [format "clock rails: %s (%s) from (%.3f, %.3f) to (%.3f, %.3f) um, feed %.2f to %.2f um" \
      [$inst getName] [[$inst getMaster] getName] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$feed / 1000.0}] \
      [expr {[worst_feed $crossing $row [expr {$x + $width / 2}]] / 1000.0}]]
  }
  puts "clock rails: $checked clock buffers, $moved moved off rail stubs, [llength $stuck] left where they are"
  return $moved
}
