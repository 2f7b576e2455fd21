# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# the top's buffers, gate clustering and port buffer took this block from
# 1,022 to 1,290 hold buffers, so it keeps the tree builder's own choices
set clock_tree_options {}
set clock_port_buffer {}
set min_clock_layer M4
# flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 15
set setup_margin 15
# delay cells that hold repair may use, which placement and timing repair don't
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# scan chains cut again in the order of the clock tree
set scan_reorder 1

# routing
# M2 carries most pin access, so it keeps more room spare
set route_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# repair after routing
# on extracted wires the hold margin keeps only the few ps that flat timing
# reads worse than the block alone
set eco_hold_margin 5
# a routed database read back gives the router a few hundred markers of its
# own check that sign-off's routing check does not find (263 on run r17's
# partition), and it works on them at every iteration: the ECO's detailed
# route ends with the iteration numbered 4 (-droute_end_iter; the router
# counts from 0), and sign-off's routing check judges the wires
set eco_route_iterations 4

# fill, one filler of each width in every threshold voltage
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
