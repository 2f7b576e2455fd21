source $::env(FLOW_DIR)/open.tcl

# hold at the fast corner on the routed, extracted database, for each register
# endpoint whose worst path starts at a register; the guides read back from
# the global route's database miss pins (EST-0026 on over a thousand), and a
# new global route is not the stage's own, so the global side of the
# comparison is the floor that the stage's hold repair logged
read_libraries FF
set ::clock_tree_built 1
read_db $build/10_routed.odb
read_spef $build/10_routed.spef

set out [open $build/reports/hold_routed.txt w]
foreach mode {func mbist shift} {
  use_mode $mode
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 50 -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
    puts $out [format "%s %s %.2f" $mode [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr count
  }
  if {$count == 0} {
    error "hold_moved: no register paths in $mode"
  }
  puts "hold_moved: $mode $count endpoints"
}
close $out
