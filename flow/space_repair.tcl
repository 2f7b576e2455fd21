source $::env(FLOW_DIR)/open.tcl

# Spacing repair on the routed database, a metal-only ECO. The ECO's detailed
# route is bounded (flow/route_eco.tcl), and what it leaves is judged here by
# the project's spacing check (scripts/metal_space.drc): the database is
# streamed as the final stage streams it (flow/gds.py), and every gap under
# 18 nm on M1, M2 or M3 names the signal nets with wires within 50 nm of it
# (marker_nets). Those nets lose their wires and the detailed router routes
# them again on their guides, round by round, until the check finds no gap
# or the rounds run out. The supply nets' wires and the cells' own shapes
# are not changed: a gap with no signal net near it is reported and left to
# the final check (make check-metal-space).
#
# On the database read back, the router's own check counts the clock nets'
# wider spacing rules against the rails at every cell pin (the ECO's
# markers, flow/pekan_sce/eco.tcl) and works on them in every iteration
# across the whole die. The rules are taken off the clock nets for this
# route, but for those that it routes, and put back after it.

read_db $build/10_detail_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scratch $build/space_repair
file mkdir $scratch
if {![info exists space_repair_rounds]} {
  set space_repair_rounds 3
}
if {![info exists space_repair_iterations]} {
  set space_repair_iterations 1
}

# judged markers of the spacing check on the database as it stands, as
# {layer x1 y1 x2 y2} in database units
proc space_markers {round} {
  global block dbu scratch design platform root
  write_def $scratch/round$round.def
  set gds $scratch/round$round.gds
  if {[catch {exec klayout -zz -r $::env(FLOW_DIR)/gds.py -rd tech=$platform/KLayout/asap7.lyt -rd top=$design \
      -rd def=$scratch/round$round.def -rd out=$gds -rd empty=fakeram.* \
      -rd lefs=$::env(SPACE_LEFS) -rd gds=$::env(SPACE_GDS) > $scratch/round${round}_gds.log 2>@1} message]} {
    error "space repair: the stream of round $round failed ($message), see $scratch/round${round}_gds.log"
  }
  file delete $scratch/round$round.def
  set markers_file $scratch/round$round.markers
  set status [catch {exec klayout -b -r $root/scripts/metal_space.drc -rd input=$gds -rd report=$scratch/round$round.rpt \
    -rd markers=$markers_file -rd threads=$::env(THREADS) > $scratch/round${round}_check.log 2>@1}]
  file delete $gds
  set log [read [set handle [open $scratch/round${round}_check.log]]]
  close $handle
  if {![regexp -line {^metal_space: (\d+) judged markers$} $log -> count]} {
    error "space repair: the check of round $round did not finish, see $scratch/round${round}_check.log"
  }
  if {$status && $count == 0} {
    error "space repair: the check of round $round failed without a marker, see $scratch/round${round}_check.log"
  }
  set markers {}
  set handle [open $markers_file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(M[123]) (\S+) (\S+) (\S+) (\S+)$} $line -> layer x1 y1 x2 y2]} {
      close $handle
      error "space repair: unread marker line '$line' in $markers_file"
    }
    lappend markers [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  close $handle
  if {[llength $markers] != $count} {
    error "space repair: $count markers counted, [llength $markers] written in round $round"
  }
  puts "space repair round $round: $count gaps under 18 nm"
  foreach marker [lrange $markers 0 19] {
    lassign $marker layer x1 y1 x2 y2
    puts [format "  %s %.3f %.3f %.3f %.3f um" $layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
  return $markers
}

# the signal nets with a wire shape, or a via with a cut or pad on the
# marker's layer, within the reach of a marker. The path iterator does not
# give the router's patches (RECT in the DEF), which stand beside a path's
# point: in run r35 a patch 15 nm from a supply via pad was the gap, 20 nm
# past its net's nearest path shape, so the reach is 50 nm.
if {![info exists space_repair_reach]} {
  set space_repair_reach 0.05
}
proc marker_nets {markers} {
  global block dbu space_repair_reach
  set reach [expr {round($space_repair_reach * $dbu)}]
  set markers [lmap marker $markers {
    lassign $marker layer x1 y1 x2 y2
    list $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]
  }]
  set touched {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach marker $markers {
          lassign $marker layer x1 y1 x2 y2
          if {$layer in $layers && [$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
  return $touched
}

# the clock nets' non-default rules, off for each route but on the nets that
# it routes, and back before the database is streamed or written (a wire that
# keeps its rule on a net without one is written to the DEF with TAPERRULE)
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
  }
}
proc set_rules {on {keep {}}} {
  global block rules
  dict for {name rule} $rules {
    if {$on || [dict exists $keep $name]} {
      [$block findNet $name] setNonDefaultRule $rule
    } else {
      [$block findNet $name] setNonDefaultRule NULL
    }
  }
}

set markers [space_markers 0]
for {set round 1} {[llength $markers] && $round <= $space_repair_rounds} {incr round} {
  set nets [marker_nets $markers]
  if {![dict size $nets]} {
    puts "space repair round $round: no signal net touches the [llength $markers] gaps; they are left"
    break
  }
  puts "space repair round $round: [dict size $nets] nets lose their wires: [lrange [dict keys $nets] 0 19]"
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  # a pin without an access point (DRT-1231) on a net left with its wires
  # takes that net's wires off too, and the route starts again, as in
  # flow/route_eco.tcl, whose copy stays inline there since that script is an
  # input of both levels' ECO stages
  set_rules 0 $nets
  puts "space repair round $round: the non-default rules of the other nets are off for the route"
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build/reports/11_space_drc_$round.rpt -verbose 1 -droute_end_iter $space_repair_iterations
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name term_name]} {
      error $message
    }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL" || [set net [[$inst findITerm $term_name] getNet]] eq "NULL" || [$net getWire] eq "NULL"} {
      error $message
    }
    puts "space repair: [$net getName] loses its wires after DRT-1231 at $inst_name/$term_name"
    odb::dbWire_destroy [$net getWire]
  }
  set_rules 1
  puts "space repair round $round: [drt::detailed_route_num_drvs] markers of the router's own check"
  set markers [space_markers $round]
}
if {[llength $markers]} {
  puts "space repair: [llength $markers] gaps under 18 nm are left for the final check"
}
puts "space repair: design routed: [design_is_routed -verbose]"

write_db $build/11_space_repair.odb
