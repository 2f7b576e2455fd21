source $::env(FLOW_DIR)/open.tcl

set corner $::env(CORNER)
set view [string tolower $corner]
read_libraries $corner
read_db $build/final.odb

# write_timing_model counts a port's driving cell into every arc, so the view is
# written from the func constraints without them; the top adds its own drivers
set file [open $root/constraints/${design}_func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $build/abstract_$view.sdc w]
puts $file $text
close $file

# the arcs include the partition's own clock tree, on extracted wires
set ::clock_tree_built 1
read_sdc $build/abstract_$view.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view $build/${design}_$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
