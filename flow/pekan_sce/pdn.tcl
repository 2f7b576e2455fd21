# early_ir.tcl sources this file to build a variant grid on a placed database
if {![info exists grid_variant]} {
  source $::env(FLOW_DIR)/open.tcl
  read_db $build/3_scan.odb
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps in the band and channels, M7 to M9 over the whole die;
# every 16 um pad covers at least two straps of each net on M8 and M9
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -macro -cells sce_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps of their own, set from the macro's edge, because a core
# strap across the end of the M4 rails gets no vias there and pdngen only
# warns (PDN-0110 or PDN-0195, 110 vias on key banks 2 and 3)
define_pdn_grid -name sram -macro -cells $macros
lassign [dict get $straps M5] width spacing pitch
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# first pass: the grid of release 1.2. pdngen writes the report only when a
# via fails
set suffix [expr {[info exists grid_variant] ? "_$grid_variant" : ""}]
set via_report $build/reports/4_pdn_failed_vias$suffix.rpt
file delete $via_report
pdngen -failed_via_report $via_report

# every SRAM rail keeps its vias (the partition pins' vias of this pass go
# with the core's M7 over the partitions, below)
set lost 0
if {[file exists $via_report]} {
  set report [open $via_report]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: \w+ - sram - \S+ - M4 -> M5$} $line]} {
      incr lost
    }
  }
  close $report
}
if {$lost > 0} {
  error "$lost vias to SRAM rails failed, listed in $via_report"
}

# second pass: the partitions' own M7 (partition_grid.tcl says why). The
# first pass stays as it was: a one-pass grid that leaves the core's M7 off
# the partitions trims the core's M5 and M6 and moved the channels' M6
# straps into the west partitions (run r24).
source $::env(FLOW_DIR)/pekan_sce/partition_grid.tcl
set block [ord::get_db_block]
puts "partition grid: [partition_grid_cut $block 500] core M7 shapes and vias removed over the partitions"
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name existing -existing
define_pdn_grid -name partition -macro -cells sce_partition
# 0.288 um is the widest M7 that the kit's full-width V6 serves
# (V6.M7.AUX.2); the pitch puts a strap of each net every 1.35 um
lassign [dict get $partition_straps M7] width spacing pitch offset
add_pdn_stripe -grid partition -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
# In this pass pdngen reports as "Overlapping" the vias that it finds already
# in place, and as "Obstructed" 52 V7 where an M8 strap overlaps the end of a
# partition's M7 strap in part (run r25's record counts them). Its report is
# kept but does not decide: partition_grid_require checks every crossing.
set via_report $build/reports/4_pdn_failed_vias_partition$suffix.rpt
file delete $via_report
pdngen -failed_via_report $via_report
partition_grid_require $block

if {![info exists grid_variant]} {
  write_db $build/4_pdn.odb
}
