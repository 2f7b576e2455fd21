# shift as constrained, with scan_en held at 1, which leaves every scan flop's
# SE pin and clock gate's test enable without a check
source [file dirname [info script]]/../../../../constraints/pekan_sce_shift.sdc
set_case_analysis 1 [get_ports scan_en]
