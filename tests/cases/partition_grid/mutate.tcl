# Bad input for the via check of the top's M7 over the partitions
# (flow/pekan_sce/partition_grid.tcl): three faults put into the grid stage's
# database. The check must report each of them; `make check-partition-grid-case`
# runs it and compares the faults with expected.txt.
source $::env(FLOW_DIR)/pekan_sce/partition_grid.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set p0 [[$block findInst u_partition0] getBBox]
set p2 [[$block findInst u_partition2] getBBox]
set p3 [[$block findInst u_partition3] getBBox]
proc inside {box bb} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$cx > [$bb xMin] + 20000 && $cx < [$bb xMax] - 20000 && $cy > [$bb yMin] + 20000 && $cy < [$bb yMax] - 20000}
}
set done {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      # 1: a V6 from a pin of u_partition2 to its M7 (VDD)
      if {$name eq "VDD" && "v6" ni $done && [$box isVia] && [partition_grid_via_pair $box] eq "M6 M7" && [inside $box $p2]} {
        odb::dbSBox_destroy $box; lappend done v6; continue
      }
      # 2: a V7 from u_partition0's M7 to M8 (VDD)
      if {$name eq "VDD" && "v7" ni $done && [$box isVia] && [partition_grid_via_pair $box] eq "M7 M8" && [inside $box $p0]} {
        odb::dbSBox_destroy $box; lappend done v7; continue
      }
      # 3: an M7 strap of u_partition3 (VSS); its vias are left without M7
      if {$name eq "VSS" && "m7" ni $done && ![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [inside $box $p3]} {
        odb::dbSBox_destroy $box; lappend done m7; continue
      }
    }
  }
}
if {[llength $done] != 3} { error "mutation: only $done made" }
set result [partition_grid_check $block]
foreach fault [dict get $result faults] { puts "fault: $fault" }
