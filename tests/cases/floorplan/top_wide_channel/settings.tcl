# synthesis
set clock_period 941
set synth_options {-booth -arith_tree}
set adder_maps {kogge-stone}
set abc_script abc_speed.script
set mapping_vts {LVT SLVT}
set flop_vt LVT
# SLVT goes to logic only: ABC buffers in SLVT would push its share past a quarter
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* BUF*_ASAP7_75t_SL}
set macros {fakeram_256x128 fakeram7_256x32}
set block_macros {fakeram7_64x256}
set blackboxes {sce_partition}

# floorplan
set vts {LVT RVT SLVT}
set blocks {sce_partition}
set partition_orientations {u_partition0 R0 u_partition1 MY u_partition2 MX u_partition3 R180}
# outline (um), fixed at RTL freeze
set die_size {260.388 306.720}
set utilization 0.45
set utilization_band {0.30 0.56}
set core_margin 1.08
set channel_width 20.0
set max_channel_width 12.0
set macro_halo 2.16
set macro_orientations {R0 MY}
set pin_sides {vox_in_* west clk west rst_n west res_out_* east tap_* south scan_* south}
set side_layers {west M4 east M4 south M5}
set pin_pitch 0.384
set tap_distance 25

# scan
set scan_chain_clocks {clk {8 9 10} tap_tck {11}}

# power grid
set supply_layers {M1 M2 M5 M6 M7 M8 M9}
set bump_pitch 50.0
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
# SLVT cells stay where synthesis put them, to hold their share under a quarter
set place_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set place_density 0.55

# routing
set min_routing_layer M2
set max_routing_layer M7
