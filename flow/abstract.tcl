source $::env(FLOW_DIR)/open.tcl

# one corner a session, since with several loaded the fast view takes the slow
# corner's delays and hides hold misses. read_libraries links a level's blocks
# to their own view of the same corner.
set corner $::env(CORNER)
set view [string tolower $corner]
read_libraries $corner
read_db $build/final.odb

# write_timing_model counts a port's driving cell into every arc, so the view is
# written from the func constraints without them; the level above adds its own
# drivers
set file [open $root/constraints/${design}_func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
# scan_en is left free, so that the views carry its setup and hold at the scan
# flops and clock gates, which the level above times in shift
if {![regsub -line {^set_case_analysis 0 \[get_ports \{scan_en scan_mode\}\]$} $text \
  {set_case_analysis 0 [get_ports scan_mode]} text]} {
  error "the func constraints hold no scan_en to release"
}
set file [open $build/abstract_$view.sdc w]
puts $file $text
close $file

# the arcs include the level's own clock tree, on the hand-off parasitics;
# extraction alone leaves the timer without them (the partition's views of run
# r12 were written on cell delays only, about 220 ps short of flat timing on the
# chain-0 end to scan_out[0] at SS)
set ::clock_tree_built 1
read_sdc $build/abstract_$view.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set_clock_latency -source 0 [all_clocks]

# every driver with a load must carry extracted wires. The tree's dummy loads
# (clkload*), unread inputs and outputs that nothing reads have no wires and are
# left out: they are all 92 of the partition's and 579 of the top's in runs r12
# and r15, against 19,036 unannotated in the partition with no SPEF read.
set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $text -> total listed]} {
  error "no parasitic annotation report: $text"
}
set block [ord::get_db_block]
set missing {}
foreach line [split $listed \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set slash [string last / $name]
  if {$slash < 0} {
    set driver [$block findBTerm $name]
  } else {
    set driver NULL
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set driver [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
  }
  if {$driver eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lsearch -all -inline -not -exact [$net getITerms] $driver]]
  foreach bterm [$net getBTerms] {
    if {$bterm ne $driver && [$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend missing $name
  }
}
puts "$total drivers without extracted wires, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
  error "the view would be written with loaded drivers that have no extracted wires: [lrange $missing 0 19]"
}
write_timing_model -library_name ${design}_$view $build/${design}_$view.lib

# a level with no supply pins (the top, fed from bumps) shows the straps of its
# top supply layer as pins; without them the abstract lists every strap, rail
# and via of the grid. The database is not written back.
if {$corner eq "SS"} {
  set layer [[ord::get_db_tech] findLayer [lindex $supply_layers end]]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
