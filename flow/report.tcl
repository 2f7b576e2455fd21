source $::env(FLOW_DIR)/open.tcl

# routed timing on the hand-off SPEF, setup at the slow corner and hold at the fast
read_libraries SS FF
read_db $build/final.odb
set ::clock_tree_built 1
# the wires are read before the constraints, whose port budgets start from
# the register nearest the mean clock arrival at that moment
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

foreach mode {shift mbist func} {
  use_mode $mode
  puts [format "final %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay max -digits 1 > $build/reports/final_$mode.rpt
  report_checks -path_delay min -digits 1 >> $build/reports/final_$mode.rpt
}
report_stage final
report_clock_skew -digits 1
report_power -corner slow
