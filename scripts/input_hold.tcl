# Worst hold slack from the input ports (clk and tap_tck left out) in func at
# FF, with FF alone loaded, on a level's final database and SPEF. A report,
# not a check: it prints the figure and the path's ends, and stops when it
# finds no path from an input port.
#
#   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 THREADS=4 FLOW_DIR=$PWD/flow \
#     DESIGN=pekan_sce BUILD_DIR=$PWD/build/pekan_sce \
#     openroad -exit -no_init scripts/input_hold.tcl
source $::env(FLOW_DIR)/open.tcl
read_libraries FF
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
use_mode func
set worst 1e9
set where ""
foreach port [all_inputs] {
  set name [get_name $port]
  if {[lsearch -exact {clk tap_tck} $name] >= 0} continue
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  foreach p $paths {
    set s [get_property $p slack]
    if {$s < $worst} { set worst $s; set where "$name -> [get_full_name [get_property $p endpoint]]" }
  }
}
if {$where eq ""} {
  error "no hold path from an input port"
}
puts [format "input-port hold at FF: %.1f ps, %s" $worst $where]
