set period 10000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_mode is held, and scan_en is left free so that its budget is timed to
# every scan flop's SE pin and clock gate's test enable; the functional paths
# that it opens are timed at the shift period
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast from the band repeater
set_input_delay {*}$outside -max 376 [get_ports bcast_*]
set_input_delay {*}$outside -min 0 [get_ports bcast_*]

# results across the band to sce_result
set_output_delay {*}$outside -max 565 [get_ports part_res_*]
set_output_delay {*}$outside -min 0 [get_ports part_res_*]

# reset and BIST handshake, registered on both sides
set_input_delay {*}$outside -max 470 [get_ports {rst_n bist_start bist_sel[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_start bist_sel[*]}]
set_output_delay {*}$outside -max 470 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail[*]}]

# scan
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
