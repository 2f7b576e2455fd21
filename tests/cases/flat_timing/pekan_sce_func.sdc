# the mode as constrained, with 600 ps more setup uncertainty on clk, which no
# design at 941 ps meets
source [file dirname [info script]]/../../../constraints/pekan_sce_func.sdc
set_clock_uncertainty -setup 628 [get_clocks clk]
