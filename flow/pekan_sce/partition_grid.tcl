# The top's M7 over the partitions. pdn.tcl sources this file; so does the
# via check's bad-input case (tests/cases/partition_grid).
#
# The core grid's M7 straps run at 5.4 um a net over the whole die, so each
# partition M6 supply pin meets an M7 strap of its net only every 5.4 um, and
# the partition's current crosses up to 2.7 um of 0.288 um M6 on its way up.
# partition_grid_cut takes the core's M7 and its V6 and V7 out over the
# partitions (the part in the band between the partition rows stays), so that
# a second pdngen pass can lay the partitions' own, denser M7 there without
# touching the core's M5 and M6.

# bounding boxes of the partition instances
proc partition_grid_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_partition"} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} {
    error "partition grid: no sce_partition instance"
  }
  return $boxes
}

proc partition_grid_via_name {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    return [[$box getBlockVia] getName]
  }
  return [$via getName]
}

# the cut layer pair of a supply via, or "" for other vias
proc partition_grid_via_pair {box} {
  set name [partition_grid_via_name $box]
  if {[string match "via6_7*" $name]} { return "M6 M7" }
  if {[string match "via7_8*" $name]} { return "M7 M8" }
  return ""
}

# Removes the core's M7 shapes, V6 and V7 over the partitions. An M7 strap
# that crosses a partition keeps only its part in the band, which ends
# $margin dbu inside the band: at the band's edge the partitions' own straps
# of the other net start, and a kept end that reached the edge came 0.072 um
# from one of them. Returns the number of shapes removed.
proc partition_grid_cut {block margin} {
  set boxes [partition_grid_boxes $block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set lo {}
  set hi {}
  foreach bb $boxes {
    if {[$bb yMax] < $middle} {
      lappend lo [$bb yMax]
    } else {
      lappend hi [$bb yMin]
    }
  }
  if {![llength $lo] || ![llength $hi]} {
    error "partition grid: partitions not in two rows"
  }
  set band_lo [expr {[tcl::mathfunc::max {*}$lo] + $margin}]
  set band_hi [expr {[tcl::mathfunc::min {*}$hi] - $margin}]
  set cut 0
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          if {[partition_grid_via_pair $box] eq ""} continue
          set cx [expr {([$box xMin] + [$box xMax]) / 2}]
          set cy [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach bb $boxes {
            if {$cx >= [$bb xMin] && $cx <= [$bb xMax] && $cy >= [$bb yMin] && $cy <= [$bb yMax]} {
              odb::dbSBox_destroy $box
              incr cut
              break
            }
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "M7"} continue
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        set over 0
        foreach bb $boxes {
          if {$x0 >= [$bb xMin] && $x1 <= [$bb xMax] && $y1 > [$bb yMin] && $y0 < [$bb yMax]} {
            set over 1
          }
        }
        if {!$over} continue
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr cut
        if {$y1 > $band_lo && $y0 < $band_hi} {
          odb::dbSBox_create $wire $layer $x0 [expr {max($y0, $band_lo)}] $x1 [expr {min($y1, $band_hi)}] $type
        }
      }
    }
  }
  return $cut
}

# The partitions' M6 supply pins of one net in the top's coordinates.
proc partition_grid_pins {inst net_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bb [$inst getBBox]
  set bx [$bb xMin]
  set by [$bb yMin]
  set orient [$inst getOrient]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach geom [$mpin getGeometry] {
        if {[[$geom getTechLayer] getName] ne "M6"} continue
        set x0 [$geom xMin]; set x1 [$geom xMax]; set y0 [$geom yMin]; set y1 [$geom yMax]
        switch $orient {
          R0   { lappend pins [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
          MY   { lappend pins [list [expr {$bx + $width - $x1}] [expr {$by + $y0}] [expr {$bx + $width - $x0}] [expr {$by + $y1}]] }
          MX   { lappend pins [list [expr {$bx + $x0}] [expr {$by + $height - $y1}] [expr {$bx + $x1}] [expr {$by + $height - $y0}]] }
          R180 { lappend pins [list [expr {$bx + $width - $x1}] [expr {$by + $height - $y1}] [expr {$bx + $width - $x0}] [expr {$by + $height - $y0}]] }
          default { error "partition grid: [$inst getName] has orientation $orient" }
        }
      }
    }
  }
  if {![llength $pins]} {
    error "partition grid: [$inst getName] has no M6 pin of $net_name"
  }
  return $pins
}

# Checks the grid over the partitions, independently of pdngen's report:
# - every crossing of a partition's M6 supply pin with an M7 strap of the
#   same net over that partition has a V6 of that net inside it;
# - every full crossing of such an M7 strap with an M8 strap of the same net
#   has a V7 of that net inside it (a crossing is full where the M8 strap's
#   whole width lies on the M7 strap; at the partitions' edges an M8 strap
#   can overlap the end of an M7 strap only in part, and gets no via there);
# - every V6 and V7 of the supply nets stands on M7 of its net.
# Returns a dict: counts of crossings and vias, and a list of faults.
proc partition_grid_check {block} {
  set boxes [partition_grid_boxes $block]
  set faults {}
  set counts [dict create v6_crossings 0 v7_crossings 0 v7_partial 0 vias 0]
  foreach name {VDD VSS} {
    set m7 {}
    set m8 {}
    array unset vias
    array set vias {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        set r [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set pair [partition_grid_via_pair $box]
          if {$pair eq ""} continue
          lappend vias($pair) $r
          continue
        }
        switch [[$box getTechLayer] getName] {
          M7 { lappend m7 $r }
          M8 { lappend m8 $r }
        }
      }
    }
    # the vertical M7 straps by 1 um column
    set columns [dict create]
    foreach s $m7 {
      lassign $s a b c d
      for {set i [expr {$a / 1000}]} {$i <= $c / 1000} {incr i} {
        dict lappend columns $i $s
      }
    }
    # a via lies inside a crossing when its centre does
    foreach pair {"M6 M7" "M7 M8"} {
      set index($pair) [dict create]
      if {![info exists vias($pair)]} continue
      foreach r $vias($pair) {
        lassign $r a b c d
        set cx [expr {($a + $c) / 2}]
        set cy [expr {($b + $d) / 2}]
        dict lappend index($pair) [expr {$cx / 1000}],[expr {$cy / 1000}] [list $cx $cy]
        dict incr counts vias
        set on 0
        set column {}
        if {[dict exists $columns [expr {$cx / 1000}]]} {
          set column [dict get $columns [expr {$cx / 1000}]]
        }
        foreach s $column {
          lassign $s p q u v
          if {$cx >= $p && $cx <= $u && $cy >= $q && $cy <= $v} { set on 1; break }
        }
        if {!$on} {
          lappend faults "$name [lindex $pair 0]-[lindex $pair 1] via at ($cx, $cy) not on M7 of its net"
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sce_partition"} continue
      set bb [$inst getBBox]
      set own {}
      foreach s $m7 {
        lassign $s a b c d
        if {$a >= [$bb xMin] && $c <= [$bb xMax] && $b >= [$bb yMin] && $d <= [$bb yMax]} {
          lappend own $s
        }
      }
      if {![llength $own]} {
        lappend faults "$name [$inst getName]: no M7 strap over the partition"
        continue
      }
      set crossings {}
      foreach pin [partition_grid_pins $inst $name] {
        lassign $pin a b c d
        foreach s $own {
          lassign $s p q u v
          if {$p < $c && $u > $a && $q < $d && $v > $b} {
            lappend crossings [list "M6 M7" [expr {max($a, $p)}] [expr {max($b, $q)}] [expr {min($c, $u)}] [expr {min($d, $v)}]]
            dict incr counts v6_crossings
          }
        }
      }
      foreach s $own {
        lassign $s p q u v
        foreach m $m8 {
          lassign $m a b c d
          if {!($p < $c && $u > $a && $q < $d && $v > $b)} continue
          if {$b < $q || $d > $v} {
            dict incr counts v7_partial
            continue
          }
          lappend crossings [list "M7 M8" [expr {max($a, $p)}] $b [expr {min($c, $u)}] $d]
          dict incr counts v7_crossings
        }
      }
      foreach crossing $crossings {
        lassign $crossing pair a b c d
        set found 0
        for {set i [expr {$a / 1000}]} {$i <= $c / 1000 && !$found} {incr i} {
          for {set j [expr {$b / 1000}]} {$j <= $d / 1000 && !$found} {incr j} {
            if {![dict exists $index($pair) $i,$j]} continue
            foreach centre [dict get $index($pair) $i,$j] {
              lassign $centre cx cy
              if {$cx >= $a && $cx <= $c && $cy >= $b && $cy <= $d} { set found 1; break }
            }
          }
        }
        if {!$found} {
          lappend faults "$name [$inst getName]: no [lindex $pair 0]-[lindex $pair 1] via in the crossing ($a, $b) - ($c, $d)"
        }
      }
    }
  }
  dict set counts faults $faults
  return $counts
}

# Stops the flow on any fault, after listing the first ones.
proc partition_grid_require {block} {
  set result [partition_grid_check $block]
  set faults [dict get $result faults]
  puts "partition grid: [dict get $result v6_crossings] pin-to-M7 crossings,\
    [dict get $result v7_crossings] full M7-to-M8 crossings\
    ([dict get $result v7_partial] partial, at the partitions' edges),\
    [dict get $result vias] V6 and V7 checked, [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults]} {
    error "partition grid: [llength $faults] faults"
  }
}
