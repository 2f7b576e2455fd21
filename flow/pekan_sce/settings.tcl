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
# register arrays as flops word by word, each flop named after its element; the
# partition, signed off with the wide mapping, keeps it
set array_flops 1

# floorplan
set vts {LVT RVT SLVT}
set blocks {sce_partition}
set partition_orientations {u_partition0 R0 u_partition1 MY u_partition2 MX u_partition3 R180}
# the band at 53% of its synthesized area placed at 81% once scan, repair and
# the tree were in, and global routing then did not converge: it was sized at
# 43%, for about 65% after routing. The map generator's sparse-list mend
# (commit ee72546) added 2.2% of cell area, which needs a band of 128.1 um at
# 43% in the fixed 125.280 um, and its registered seek find 125.362 um at 44%:
# the fixed outline is planned at 45%
# outline (um), fixed at RTL freeze
set die_size {260.388 306.720}
set utilization 0.45
set utilization_band {0.30 0.56}
set core_margin 1.08
set channel_width 10.8
set max_channel_width 12.0
set macro_halo 2.16
set macro_orientations {R0 MY}
set pin_sides {vox_in_* west clk west rst_n west res_out_* east tap_* south scan_* south}
set side_layers {west M4 east M4 south M5}
set pin_pitch 0.384
set tap_distance 25

# scan
set scan_chain_clocks {clk {8 9 10} tap_tck {11}}
set scan_input_buffer BUFx2_ASAP7_75t_R

# power grid
set supply_layers {M1 M2 M5 M6 M7 M8 M9}
# straps of each layer in um: width, gap from the VDD to the VSS strap, pitch
# of one net, offset of the first VDD strap from the core's corner
set straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.288 2.412 5.4 2.7}
  M8 {1.8 1.0 5.6 1.6}
  M9 {1.8 1.4 6.4 1.6}
}
# M8 at 5.6 um a net (6.4 um up to release 1.2) gives the partitions' M7
# more V7 on the way to M9; the
# partitions' own M7, laid in a second pass over the partitions (width,
# gap, pitch of one net, offset of the first strap from the partition's edge)
set partition_straps {M7 {0.288 0.387 1.35 1.4445}}
set bump_pitch 50.0
set pad_size 16.0
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
# the clock gates of the RTL are RVT; in LVT, like the flops, their enable
# setup at SS is 15 ps shorter, and the enables are the top's worst paths
set clock_gate_cell ICGx1_ASAP7_75t_L
# SLVT cells stay where synthesis put them, to hold their share under a quarter
set place_dont_use [concat $dont_use {*_ASAP7_75t_SL}]
set place_density 0.55

# routing
set min_routing_layer M2
set max_routing_layer M7
