# flat timing of the top with its four partitions, one mode and corner a session
set root $::env(ROOT)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set top_build $root/build/pekan_sce
set partition_build $root/build/sce_partition
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

# libraries of the corner; the SRAMs have a typical view only
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $partition_build/final.v
read_verilog $top_build/final.v
link_design pekan_sce

# the top's constraints, then each partition's own mode settings
set ::clock_tree_built 1
source $::env(SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
foreach partition $partitions {
  # BIST access follows the mode, as in the partition's own constraints
  switch $mode {
    func { set_case_analysis 1 [get_pins $partition/u_bist.running_reg/QN] }
    mbist { set_case_analysis 0 [get_pins $partition/u_bist.running_reg/QN] }
  }
}
set_propagated_clock [all_clocks]

read_spef $top_build/final.spef
foreach partition $partitions {
  read_spef -path $partition $partition_build/final.spef
}

# every net must carry extracted wires; the report is printed, so it is
# captured. The tree builder's dummy loads (clkload*) drive no net and have no
# wires to annotate, so their outputs are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FLAT TIMING FAIL: the annotation report cannot be read"
  exit 1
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
  puts "FLAT TIMING FAIL: $listed unannotated drivers reported, [expr {$dummies + $unannotated}] read"
  exit 1
}
puts "unannotated drivers: $unannotated, and $dummies dummy loads of the clock trees"

report_checks -path_delay max -group_path_count 3 -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -digits 1 -format full_clock_expanded
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "RESULT %s %s setup %.1f hold %.1f unannotated %d" $mode $corner $setup $hold $unannotated]
