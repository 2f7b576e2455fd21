# synthesis
set clock_period 941
set synth_options {-booth -arith_tree}
set adder_maps {kogge-stone}
set abc_script abc_speed.script
set mapping_vts {LVT SLVT}
set flop_vt LVT
# SLVT goes to logic only: ABC buffers in SLVT would push its share past a quarter
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* BUF*_ASAP7_75t_SL}
set macros {fakeram7_64x256}
set block_macros {}
set blackboxes {}

# floorplan
set vts {LVT RVT SLVT}
set blocks {}
# outline (um), fixed at RTL freeze
set die_size {123.714 89.640}
set utilization 0.53
set utilization_band {0.50 0.56}
set core_margin 1.08
set macro_halo 2.16
set macro_orientations {R0 MY}
set pin_edge south
set pin_layer M5
set pin_pitch 0.288
set pin_span {0.5 1.0}
set tap_distance 25

# scan
set scan_chain_clocks {clk {0 1}}
set scan_input_buffer BUFx2_ASAP7_75t_R

# power grid
set supply_layers {M1 M2 M5 M6}
set supply_pin_layer M6
set layer_resistance {}

# placement
# SLVT cells stay where synthesis put them, to hold their share under a quarter
set place_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set place_density 0.65

# routing
set min_routing_layer M2
set max_routing_layer M6
