# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# the tree builder takes the clock gates for macros and by default groups them
# four at a time across the whole band (247 um), up to 80 ps on one leaf
set clock_tree_options {-sink_clustering_buffer BUFx16f_ASAP7_75t_L -macro_clustering_size 4 -macro_clustering_max_diameter 40}
set clock_port_buffer BUFx24_ASAP7_75t_L
set clock_block_buffer BUFx24_ASAP7_75t_L
set min_clock_layer M4
# flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 15
set setup_margin 15
# delay cells that hold repair may use, which placement and timing repair don't
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# registers this far (um) or further from their leaf buffer get a clock buffer
# of their own
set clock_sink_reach 45
# each SRAM clock pin gets a buffer of its own beside the macro
set sram_clock_buffer BUFx16f_ASAP7_75t_L
# scan chains cut again in the order of the clock tree
set scan_reorder 1
# port registers further than this from the mean arrival at either corner (ps)
# move to a leaf nearer it
set port_register_skew 10

# routing
# the map generator leaves some overflow on M4 that the router's extra
# iterations did not clear in 30 minutes (runs r11, r12): ten are run, and
# detailed routing takes the rest
set congestion_iterations 10
# run r13 routed 6 pins up to 15% over the slew limit after a repair at
# global route that kept 10% spare
set route_slew_margin 25
set route_options {-allow_congestion}
# M2 carries most pin access, so it keeps more room spare; M4 and M6 keep
# less, since the map generator's overflow lies on M4 (run r12: total overflow
# 4,243 with 0.25 on every layer, 826 with 0.1 on M4 and M6)
set route_adjustments {M2 0.35 M3 0.25 M4 0.1 M5 0.25 M6 0.1 M7 0.25}

# repair after routing
# on extracted wires the hold margin keeps only the few ps that flat timing
# reads worse than the block alone
set eco_hold_margin 5

# fill, one filler of each width in every threshold voltage
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
