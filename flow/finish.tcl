source $::env(FLOW_DIR)/open.tcl

read_libraries SS
# the routed database: the ECO stage's, or at a level with the spacing repair
# that stage's (ROUTED_STAGE, from the Makefile)
read_db $build/$::env(ROUTED_STAGE).odb

# fillers carry the rails and wells only, so they go in after routing
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# hand-off parasitics; ASAP7 has one rule set for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_stable $build/final.spef
