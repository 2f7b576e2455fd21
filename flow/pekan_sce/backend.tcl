# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# the tree builder takes the clock gates for macros and by default groups them
# four at a time across the whole band (247 um), up to 80 ps on one leaf
set clock_tree_options {-sink_clustering_buffer BUFx16f_ASAP7_75t_L -macro_clustering_size 4 -macro_clustering_max_diameter 40}
# Clock gates split by place (flow/gate_split.tcl). In run r40 (commit
# 5208da6) the tree builder clocked the registers behind the map generator's
# gates up to 76 ps after the free registers at the tree's estimate and up to
# 118 ps after them on the global routes, and the global route stage ended at
# -141.2 ps (run r39); with each gate of more than 20 registers split into
# copies amid groups of at most 20, most gated registers came 20 to 40 ps
# late, and the stage ended at -55.5 ps (runs/r40_clock_gates.rst).
set clock_gate_split 20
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
# Clock buffers off the rail stubs (flow/clock_rails.tcl). A cell between two
# M5 straps of a net lies at most half the strap pitch from the nearer one
# and draws from both; a clock buffer that one net feeds from one side only
# and from further than that is moved to where each net's nearest strap lies
# within a quarter of the pitch. In run r19 the three worst VSS drops of the
# top, 10.1 mV, were clock buffers 4.1 to 4.3 um from their only strap.
# Run r21 read the top's worst VSS drop at 9.59 mV with the move, against
# 10.12 mV without it; the setup and hold that the move cost are won back by
# the ECO's threshold swaps (flow/pekan_sce/eco.tcl).
lassign [dict get $straps M5] - - strap_pitch
set clock_rail_reach [expr {$strap_pitch / 2}]
set clock_rail_target [expr {$strap_pitch / 4}]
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
# The margin of 15 ps before routing (hold_margin) covers what routing took
# from hold in runs r13 to r15: the worst register endpoint went from +12.2 to
# +5.9 ps (r13), +12.2 to +5.3 ps (r14) and +8.6 to +5.8 ps (r15), at most
# 6.9 ps; one input port, vox_in_data[44], lost 15.9 ps (+15.0 to -0.9 ps),
# which this stage repairs. On extracted wires the flow's slack equals
# sign-off's (run r17's partition: hold 11.0 ps against 10.97 ps), and flat
# timing read the input ports' hold 1.0 ps worse than the top alone (run
# r16), so 2 ps of hold margin is kept. A larger margin puts delay cells on
# paths that pass and sends the routed database back to the detailed router.
set eco_hold_margin 2
# Setup is repaired to 0 for the same reason. In run r17 the repair with the
# 15 ps of the stages before took 55 endpoints between 0 and 15 ps and
# stopped on the first net whose global route reached one of its two pins
# (RSZ-0074), after the threshold swaps had met setup (+1.2 ps).
set eco_setup_margin 0
# On a routed database read back, the router's own check finds a few hundred
# markers that its route did not report and that sign-off's routing check does
# not find (263 on r17's partition), and it works on them at every iteration
# (163, 158, 158 and 122 in a trial on the partition, 4 to 11 min each). The
# ECO's detailed route ends with the iteration numbered 4 (-droute_end_iter;
# the router counts from 0), and sign-off's routing check judges the wires.
set eco_route_iterations 4

# fill, one filler of each width in every threshold voltage
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
