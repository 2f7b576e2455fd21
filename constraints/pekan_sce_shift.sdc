set period 10000
set tck_period 10000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# tap_tck
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]
set_clock_uncertainty -setup 28 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_tck [at_mean_arrival tap_tck]

# voxel input stream
set_input_delay {*}$outside -max 612 [get_ports {vox_in_valid vox_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {vox_in_valid vox_in_data[*]}]
set_output_delay {*}$outside -max 612 [get_ports vox_in_ready]
set_output_delay {*}$outside -min 0 [get_ports vox_in_ready]

# result stream
set_input_delay {*}$outside -max 425 [get_ports res_out_ready]
set_input_delay {*}$outside -min 0 [get_ports res_out_ready]
set_output_delay {*}$outside -max 425 [get_ports {res_out_valid res_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_out_valid res_out_data[*]}]

# test access port
set_input_delay {*}$outside_tck -max [expr {0.4 * $tck_period}] [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside_tck -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside_tck -max [expr {0.4 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$outside_tck -min 0 [get_ports tap_tdo]

# scan, chains 0 to 10 on clk and chain 11 on tap_tck
set clk_chains {0 1 2 3 4 5 6 7 8 9 10}
set scan_inputs [get_ports [concat scan_en scan_mode [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]]
set scan_outputs [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$outside_tck -max [expr {0.4 * $tck_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$outside_tck -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside_tck -max [expr {0.4 * $tck_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$outside_tck -min 0 [get_ports {scan_out[11]}]

# asynchronous resets
# rst_n and tap_trst_n reach only the first stages of their reset synchronizers,
# so each is bounded to one clk period and has no hold check
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n tap_trst_n}]
# the synchronizers take the release at any phase
set_false_path -hold -from [get_ports {rst_n tap_trst_n}]

# crossings between clk and tap_tck
# the BIST run request is a level, launched on the falling edge of tap_tck in
# Update-DR and synchronized into clk. The bound counts from that edge at the
# flop's clock pin
set_max_delay -ignore_clock_latency $period -from [get_cells u_tap.bist_run_reg] -to [get_cells u_bist.u_request.u_run_sync.stage1_reg]
# its synchronizer takes the request at any phase
set_false_path -hold -from [get_cells u_tap.bist_run_reg] -to [get_cells u_bist.u_request.u_run_sync.stage1_reg]
# the SRAM select is launched on the same falling edge as the request and
# changes only while the request is low, and clk samples it after the
# synchronized request
set_max_delay -ignore_clock_latency $period -from [get_cells u_tap.bist_sel*_reg] -to [get_clocks clk]
# the same qualification covers hold
set_false_path -hold -from [get_cells u_tap.bist_sel*_reg] -to [get_clocks clk]
# BIST done is a level, synchronized into tap_tck
set_max_delay -ignore_clock_latency $period -from [get_cells u_bist.done_reg] -to [get_cells u_tap.u_done_sync.stage1_reg]
# its synchronizer takes done at any phase
set_false_path -hold -from [get_cells u_bist.done_reg] -to [get_cells u_tap.u_done_sync.stage1_reg]
# the fail bits are final a clk cycle before done rises and are read only
# after the synchronized done. A core reset clears done but not the fail bits,
# so a done that the synchronizer still shows after the reset is read with the
# bits of its own run
set_max_delay -ignore_clock_latency $period -from [get_cells u_bist.fail*_reg] -to [get_clocks tap_tck]
# the same qualification covers hold
set_false_path -hold -from [get_cells u_bist.fail*_reg] -to [get_clocks tap_tck]
