# flat timing of the top with its four partitions, one mode and corner a session
set root $::env(ROOT)
set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set top_build $root/build/pekan_sce
set partition_build $root/build/sce_partition
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# libraries of the corner; the SRAMs have a typical view only
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $partition_build/final.v
read_verilog $top_build/final.v
link_design pekan_sce

# wires
# read before the constraints, as in sign-off, since the port budgets start
# from the register nearest the mean clock arrival at that moment
read_spef $top_build/final.spef
foreach partition $partitions {
  read_spef -path $partition $partition_build/final.spef
}

# the top's constraints
# while they are read, the register list that sign-off's procedure averages
# holds the top's own registers only: sign-off sees the partitions and SRAMs
# as macros and leaves them out, and here the partitions are flat
proc own_register {pin} {
  set instance [$pin instance]
  expr {[$instance parent] eq [sta::top_instance] && [[$instance cell] name] ni $::macros}
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set own {}
  foreach pin $found {
    if {[::own_register $pin]} {
      lappend own $pin
    }
  }
  return $own
}
set ::clock_tree_built 1

# setup-only false paths from ports, checked below
set setup_false_ports {}
rename set_false_path set_false_path_sdc
proc set_false_path {args} {
  set from [lsearch -exact $args -from]
  if {"-setup" in $args && $from >= 0} {
    foreach object [lindex $args $from+1] {
      lappend ::setup_false_ports [get_full_name $object]
    }
  }
  uplevel 1 [linsert $args 0 set_false_path_sdc]
}
source $::env(SDC)
rename set_false_path {}
rename set_false_path_sdc set_false_path

# reference registers
set own_pins [sta::all_registers -clock_pins]
if {![llength $own_pins]} {
  fail "the top has no register of its own to take the mean clock arrival from"
}
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  fail "the constraints took no reference register, so the port budgets count from the ideal clock edge"
}
# An ICG whose enable is held at 1 passes no rising edge in sta, so a case
# that holds scan_en can leave a reference register unclocked. That fails
# below, after the checks of the case itself.
set unclocked_references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set pin $::clock_arrival::chosen($key)
  if {![own_register $pin]} {
    fail "the reference register of $clock, $label, is not one of the top's own"
  }
  lassign [::clock_arrival::measure $clock] name sinks means
  set reference_arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $reference_arrivals $clock]} {
    lappend unclocked_references "$clock, $label"
    puts "REFERENCE $clock $label takes no rising edge of $clock in this mode"
    continue
  }
  set arrival [dict get $reference_arrivals $clock]
  puts [format "REFERENCE %s %s at %.1f ps, mean %.1f ps over the top's %d registers" $clock $label \
    [sta::time_sta_ui [lindex [dict values $arrival] 0]] [sta::time_sta_ui [lindex [dict values $means] 0]] [dict size $sinks]]
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# partition modes and macro derates
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
foreach partition $partitions {
  # BIST access is held off in func, as in the partition's own constraints,
  # and left free in mbist and shift
  if {$mode eq "func"} {
    set_case_analysis 1 [get_pins $partition/u_bist.running_reg/QN]
  }
}
set_propagated_clock [all_clocks]

# every net must carry extracted wires; the report is printed, so it is
# captured. The tree builder's dummy loads (clkload*) drive no net and have no
# wires to annotate, so their outputs are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "the annotation report cannot be read"
}
set dummies 0
set unannotated 0
foreach line [split [lindex [regexp -inline {Found \d+ unannotated drivers\.\n(.*?)\nFound \d+ partially} $annotation] 1] \n] {
  set pin [string trim $line]
  if {$pin eq {}} {
    continue
  }
  if {[regexp {(^|/)clkload\d+/Y$} $pin]} {
    incr dummies
  } else {
    incr unannotated
  }
}
if {$dummies + $unannotated != $listed} {
  fail "$listed unannotated drivers reported, [expr {$dummies + $unannotated}] read"
}
puts "unannotated drivers: $unannotated, and $dummies dummy loads of the clock trees"

report_checks -path_delay max -group_path_count 3 -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -digits 1 -format full_clock_expanded
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# scan enable in shift
# every scan flop's SE pin and every clock gate's test enable, at the top and
# in the partitions, must have a setup and a hold check from the port
if {$mode eq "shift"} {
  set enables {}
  foreach pattern {SDF* ICG*} {
    set cells [get_cells -hierarchical * -filter "ref_name =~ $pattern"]
    foreach pin [get_pins -of_objects $cells -filter "lib_pin_name == SE"] {
      dict set enables [get_full_name $pin] 1
    }
  }
  if {![dict size $enables]} {
    fail "no scan flop or clock gate found"
  }
  set line "SCAN_EN $mode $corner [dict size $enables] enables"
  foreach {check delay} {setup max hold min} {
    set timed {}
    set worst {}
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count [expr {2 * [dict size $enables]}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $end endpoint]]
      if {[dict exists $enables $pin]} {
        dict set timed $pin 1
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    if {[dict size $timed] != [dict size $enables]} {
      fail "scan_en has a $check check at [dict size $timed] of [dict size $enables] scan and clock gate enables"
    }
    append line [format " %s %.1f ps" $check $worst]
  }
  puts $line
}

# a port that the constraints free from setup must reach only the scan input
# of scan flops, which take it only with scan_en at 1; its hold paths, which
# stay timed, give the pins it reaches
foreach port $setup_false_ports {
  set ends {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $end endpoint]
  }
  if {![llength $ends]} {
    fail "$port, free from setup, reaches no register"
  }
  foreach pin $ends {
    if {[catch {list [get_property $pin lib_pin_name] [get_property [get_cells -of_objects $pin] ref_name]} found]
        || [lindex $found 0] ne "SI" || ![string match SDF* [lindex $found 1]]} {
      fail "$port, free from setup, reaches [get_full_name $pin], which is not a scan flop's scan input"
    }
  }
  puts "SETUP_FREE $mode $corner $port reaches [llength $ends] pin(s), each a scan flop's scan input"
}

# partition port budgets
# the partition's constraints run in a bare interpreter where every command
# but the port delays does nothing, so the budgets are the file's own
proc port_budgets {file} {
  set reader [interp create]
  $reader eval {
    proc unknown {args} {}
    proc source {args} {}
    proc at_mean_arrival {clock} {}
    proc get_ports {patterns} { return $patterns }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
    proc record {direction arguments} {
      set at [lsearch -exact $arguments -max]
      if {$at >= 0} {
        foreach pattern [lindex $arguments end] {
          lappend ::budgets [list $direction [string map {[ \\[ ] \\]} $pattern] [lindex $arguments $at+1]]
        }
      }
    }
    set budgets {}
  }
  set channel [open $file]
  $reader eval [read $channel]
  close $channel
  set budgets [$reader eval {set budgets}]
  interp delete $reader
  return $budgets
}
set budgets [port_budgets $root/constraints/sce_partition_$mode.sdc]

# boundary groups
set groups {
  broadcast input {bcast_*}
  results output {part_res_*}
  handshake input {rst_n bist_start bist_sel*}
  handshake output {bist_done bist_fail*}
  scan input {scan_in* scan_en scan_mode}
  scan output {scan_out*}
}
proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set crossings {}
foreach {group direction patterns} $groups {
  set pins {}
  set values {}
  foreach pin [get_pins [lindex $partitions 0]/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[sta::pin_direction $pin] ne $direction || ![matches $patterns $port]} {
      continue
    }
    foreach budget $budgets {
      lassign $budget budget_direction pattern value
      if {$budget_direction eq $direction && [string match $pattern $port]} {
        lappend values $value
      }
    }
    foreach partition $partitions {
      lappend pins [get_pins $partition/$port]
    }
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    fail "the $direction ports of $group have the budgets {$values} in the partition's $mode constraints"
  }
  lappend crossings $group $direction $pins [lindex $values 0]
}

# mean clock arrival of each partition
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
  set partition [lindex [split [get_full_name $pin] /] 0]
  if {$partition in $partitions} {
    dict lappend arrivals $partition [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
set partition_mean [dict map {partition values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
dict for {partition mean} $partition_mean {
  puts [format "PARTITION %s mean clock arrival %.1f ps" $partition $mean]
}
set period [sta::time_sta_ui [[sta::find_clock clk] period]]

# paths across the boundary
# each path is split where it enters or leaves a partition, and the net that
# crosses counts to the top; the top side of an input is its arrival at the
# partition's first cell after the partition's mean clock arrival, that of an
# output the next edge at that mean less the required time at the partition's
# driver, so it holds the capture's setup and the uncertainty
proc side {check direction partition arrival slack} {
  set mean [dict get $::partition_mean $partition]
  switch $check,$direction {
    setup,input { expr {$arrival - $mean} }
    setup,output { expr {$mean + $::period - $arrival - $slack} }
    hold,input { expr {$arrival - $mean} }
    hold,output { expr {$mean - $arrival + $slack} }
  }
}
proc partition_of {pin} {
  set top [lindex [split [get_full_name $pin] /] 0]
  expr {$top in $::partitions ? $top : {}}
}
foreach {check delay} {setup max hold min} {
  foreach {group direction pins budget} $crossings {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst_slack {}
    set worst_side {}
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set points [get_property $end points]
      set crossing {}
      set previous [partition_of [get_property [lindex $points 0] pin]]
      set last_arrival [get_property [lindex $points 0] arrival]
      foreach point [lrange $points 1 end] {
        set partition [partition_of [get_property $point pin]]
        if {$direction eq "input" && $partition ne {} && $previous eq {}} {
          set crossing [list $partition [get_property $point arrival]]
          break
        }
        if {$direction eq "output" && $partition eq {} && $previous ne {}} {
          set crossing [list $previous $last_arrival]
          break
        }
        set previous $partition
        set last_arrival [get_property $point arrival]
      }
      if {$crossing eq {}} {
        fail "a path through the $group ports does not cross the partition boundary"
      }
      set top [side $check $direction {*}$crossing $slack]
      if {$worst_slack eq {} || $slack < $worst_slack} {
        set worst_slack $slack
      }
      if {$worst_side eq {} || ($check eq "setup" ? $top > $worst_side : $top < $worst_side)} {
        set worst_side $top
      }
    }
    if {$check eq "hold"} {
      set budget 0
    }
    if {![llength $ends]} {
      puts [format "BOUNDARY %s %s %s %s %s 0 %.1f - - -" $mode $corner $check $group $direction $budget]
      continue
    }
    set margin [expr {$check eq "setup" ? $budget - $worst_side : $worst_side - $budget}]
    puts [format "BOUNDARY %s %s %s %s %s %d %.1f %.1f %.1f %.1f" $mode $corner $check $group $direction \
      [llength $ends] $budget $worst_side $margin $worst_slack]
  }
}

if {[llength $unclocked_references]} {
  fail "the reference registers of [join $unclocked_references { and }] take no clock edge"
}

puts [format "RESULT %s %s setup %.1f hold %.1f unannotated %d" $mode $corner $setup $hold $unannotated]
