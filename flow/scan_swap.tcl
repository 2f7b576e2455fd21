source $::env(FLOW_DIR)/open.tcl

read_libraries SS
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# each plain flop becomes the scan flop of the same edge, drive and Vt
# odb swaps masters only between cells with the same pins, so the scan flop is
# created beside the old one, takes over its nets and then its name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan flops: $swapped swapped, $plain flops left without scan"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $build/3_scan.odb
