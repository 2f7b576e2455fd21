# Clock gates split by place, ahead of the tree.
#
# A gate's enable is timed at the gate's clock pin, which the tree reaches
# before the registers behind the gate by the gate's own delay and the
# subtree that it drives: the more registers behind one gate, the deeper that
# subtree and the shorter the enable's cycle. In run r40 (commit 5208da6),
# on global routes with no repair, the enable of the gather unit's broadcast
# register gate, with 144 registers behind it, missed setup by 198.3 ps, and
# the registers behind the map generator's gates came up to 118 ps after the
# free registers (runs/r40_clock_gates.rst).
#
# split_gates gives each gate with more than max_sinks registers behind it
# copies of itself, one for each group of at most max_sinks registers, the
# groups cut by halving the registers' spread along its longer side. Each
# copy shares the gate's clock, enable and test enable, and stands amid its
# registers. Each group then needs one leaf buffer at most, and the tree
# balances the copies' clock pins with the rest.

proc gs_center {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
}

# groups of at most max terms, by halving along the longer side
proc gs_groups {terms max} {
  if {[llength $terms] <= $max} {
    return [list $terms]
  }
  set xs [lmap term $terms {lindex [[$term getInst] getLocation] 0}]
  set ys [lmap term $terms {lindex [[$term getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap term $terms {list [lindex [[$term getInst] getLocation] $axis] $term}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  # halves whose sizes stay multiples of max where they can, so that no
  # group is left far below it
  set count [llength $sorted]
  set parts [expr {($count + $max - 1) / $max}]
  set left [expr {($parts / 2) * $max}]
  if {$left >= $count} {
    set left [expr {$count / 2}]
  }
  concat [gs_groups [lrange $sorted 0 [expr {$left - 1}]] $max] [gs_groups [lrange $sorted $left end] $max]
}

proc split_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set sinks {}
    foreach term [$out getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks $term
      }
    }
    if {[llength $sinks] <= $max_sinks} {
      continue
    }
    set groups [gs_groups $sinks $max_sinks]
    # the gate keeps the first group and moves amid it
    lassign [gs_center [lindex $groups 0]] x y
    $gate setLocation $x $y
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      set name "[$gate getName]_split$number"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      lassign [gs_center $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      set net [odb::dbNet_create $block "[$out getName]_split$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach term $group {
        $term disconnect
        $term connect $net
      }
      incr copies
    }
    puts "split_gates: [$gate getName], [llength $sinks] registers, [llength $groups] groups"
  }
  puts "split_gates: $copies gate copies added"
  return $copies
}
