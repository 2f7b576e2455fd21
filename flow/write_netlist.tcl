source $::env(FLOW_DIR)/open.tcl

read_db $build/7_detail_place.odb
write_verilog $::env(NETLIST)
