set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set root [file dirname $::env(FLOW_DIR)]
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

# one corner, or several as named scenes (slow SS, fast FF)
proc read_libraries {args} {
  global platform build vts macros blocks
  set lib_dir $platform/lib/NLDM
  set names [dict create SS slow FF fast TT typical]
  if {[llength $args] > 1} {
    define_corners {*}[lmap corner $args {dict get $names $corner}]
  }
  foreach corner $args {
    set option {}
    if {[llength $args] > 1} {
      set option [list -corner [dict get $names $corner]]
    }
    foreach vt $vts {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}$option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
      }
    }
    foreach macro $macros {
      read_liberty {*}$option $lib_dir/$macro.lib
    }
    foreach block $blocks {
      read_liberty {*}$option $build/../$block/${block}_[string tolower $corner].lib
    }
  }
}

proc read_physical {} {
  global platform build vts macros blocks
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef $build/../$block/$block.lef
  }
}

proc set_parasitics {} {
  global platform layer_resistance
  source $platform/setRC.tcl
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc report_stage {name} {
  global build
  set report $build/reports/$name.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_design_area
}

# a mode's constraints; read_sdc adds to what is loaded, so the case analysis
# on the BIST flag and on scan_en and the exceptions to outputs, which only some
# modes set, are taken back first
proc use_mode {mode} {
  global root design
  foreach pin [get_pins -quiet {u_bist.bist_en_reg/QN u_bist.running_reg/QN}] {
    unset_case_analysis $pin
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_path_exceptions -to [all_outputs]
  read_sdc $root/constraints/${design}_$mode.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# SPEF without its date line, so that an extraction of the same wires gives
# the same file
proc write_spef_stable {file} {
  write_spef $file.tmp
  set in [open $file.tmp r]
  set out [open $file w]
  while {[gets $in line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line {*DATE ""}
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $file.tmp
}
