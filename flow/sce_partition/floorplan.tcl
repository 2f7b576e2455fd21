source $::env(FLOW_DIR)/open.tcl

read_physical
read_libraries SS
read_verilog $build/synth.v
link_design $design
read_sdc $root/constraints/${design}_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# synthesized area, counting each flop at its scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the outline is fixed; content that no longer fits it at the planned
# utilization stops the run rather than moving the outline
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set needed [expr {($cell_area + $macro_area) / $utilization}]
puts [format "cells %.0f um2, macros %.0f um2, %.1f um2 needed at %.2f, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $cell_area $macro_area $needed $utilization $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
if {$needed > $core_width * $core_height + 1e-6} {
  error "the content needs [format %.1f $needed] um2 at utilization $utilization, more than the fixed core's [format %.1f [expr {$core_width * $core_height}]] um2"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# weight SRAMs in the north corners, pin edges facing the multipliers between them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [$inst getName]
  }
}
lassign [lsort -dictionary $srams] west_sram east_sram
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_y [expr {$core_margin + floor(($core_height - $sram_height) / $row_height) * $row_height}]
set east_x [expr {$core_margin + floor(($core_width - $sram_width) / $site_width) * $site_width}]
place_macro -macro_name $west_sram -location [list $core_margin $sram_y] -orientation MY
place_macro -macro_name $east_sram -location [list $east_x $sram_y] -orientation R0

# signal pins on the band side, packed toward the east end
set ports {}
foreach pattern {bcast_* clk rst_n bist_* part_res_* scan_*} {
  lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set x [expr {$core_margin + [lindex $pin_span 1] * $core_width - 2.0}]
foreach port $ports {
  place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.5} -force_to_die_boundary
  set x [expr {$x - $pin_pitch}]
}
if {$x < $core_margin + [lindex $pin_span 0] * $core_width} {
  error "[llength $ports] pins do not fit the east half of the south edge"
}

# taps, with rows cut around the SRAMs
tapcell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

report_design_area
write_db $build/2_floorplan.odb
