source $::env(FLOW_DIR)/open.tcl

# routed timing on extracted wires, setup at the slow corner and hold at the fast
read_libraries SS FF
read_db $build/final.odb
set ::clock_tree_built 1
# the wires are read before the constraints, whose port budgets start from
# the register nearest the mean clock arrival at that moment
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_sdc $root/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

report_stage final
puts [format "final: worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_clock_skew -digits 1
report_power -corner slow
