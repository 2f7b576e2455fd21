source $::env(FLOW_DIR)/open.tcl

# only the partition's view is read, for the units of set_layer_rc: with the
# cells' Liberty loaded, analyze_power_grid adds the STA's own vectorless
# power (2.9 W here) to every figure given by set_pdnsim_inst_power
read_liberty $build/../sce_partition/sce_partition_tt.lib
read_db $build/7_detail_place.odb
set_parasitics
set sta_power [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$sta_power != 0.0} {
  error [format "the STA sees %.3f W of its own, which would add to the load" $sta_power]
}

# straps only: the layers below M8 made ideal, to size M8 and M9 alone
if {[info exists ::env(IR_STRAPS_ONLY)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set_layer_rc -layer $layer -resistance 1e-7
  }
  foreach via {V1 V2 V3 V4 V5 V6} {
    set_layer_rc -via $via -resistance 1e-7
  }
}

set variant [expr {[info exists ::env(IR_VARIANT)] ? $::env(IR_VARIANT) : "base"}]
set ir_dir $build/ir/$variant
file mkdir $ir_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# load at 1.25 times the power virus, in mW
set supply_voltage 0.7
set load_scale 1.25
set virus_power 110.0
set sram_power {fakeram7_64x256 4.0 fakeram_256x128 3.0 fakeram7_256x32 1.5}
set point_step 2.0

# optional grid variant: straps of settings.tcl replaced, as in
# IR_STRAPS="M7 {0.544 2.156 5.4 2.7}", and the grid of pdn.tcl built again
if {[info exists ::env(IR_STRAPS)]} {
  set straps [dict merge $straps $::env(IR_STRAPS)]
  pdngen -ripup
  set grid_variant $variant
  source $::env(FLOW_DIR)/$design/pdn.tcl
}

# standard-cell area of one partition, from its placed DEF
set partition_area 0.0
set def [open $build/../sce_partition/7_detail_place.def]
set in_components 0
while {[gets $def line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master getType] eq "CORE"} {
      set partition_area [expr {$partition_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
close $def

# top cells and macros
set top_cells {}
set top_area 0.0
set top_sram_total 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $sram_power $name]} {
    set top_sram_total [expr {$top_sram_total + [dict get $sram_power $name]}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_power $name] * $load_scale * 1e-3}]
  } elseif {$name eq "sce_partition"} {
    lappend partitions [$inst getName]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend top_cells [$inst getName] $area
    set top_area [expr {$top_area + $area}]
  }
}

# split what the SRAMs leave by standard-cell area
set partition_sram [expr {2 * [dict get $sram_power fakeram7_64x256]}]
set sram_total [expr {$top_sram_total + [llength $partitions] * $partition_sram}]
set logic_total [expr {$virus_power - $sram_total}]
set logic_area [expr {$top_area + [llength $partitions] * $partition_area}]
set logic_density [expr {$logic_total / $logic_area}]
set partition_power [expr {$partition_sram + $partition_area * $logic_density}]
foreach partition $partitions {
  set_pdnsim_inst_power -inst $partition -power [expr {$partition_power * $load_scale * 1e-3}]
}
foreach {name area} $top_cells {
  set_pdnsim_inst_power -inst $name -power [expr {$area * $logic_density * $load_scale * 1e-3}]
}

set load [open $ir_dir/load.txt w]
puts $load [format "power virus %.1f mW, scaled by %.2f" $virus_power $load_scale]
puts $load [format "top SRAMs %.2f mW" [expr {$top_sram_total * $load_scale}]]
puts $load [format "top cells %d, %.1f um2, %.2f mW" [expr {[llength $top_cells] / 2}] $top_area \
  [expr {$top_area * $logic_density * $load_scale}]]
puts $load [format "partition cells %.1f um2, %.2f mW each of which SRAMs %.2f mW" $partition_area \
  [expr {$partition_power * $load_scale}] [expr {$partition_sram * $load_scale}]]
puts $load [format "logic density %.4f mW/um2 at the virus load" $logic_density]
puts $load [format "total %.2f mW, %.2f mA at %.2f V" [expr {$virus_power * $load_scale}] \
  [expr {$virus_power * $load_scale / $supply_voltage}] $supply_voltage]
close $load
puts [exec cat $ir_dir/load.txt]

# bumps: 50 um checkerboard centred on the die, VDD where the indices sum even
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# place a source every 2 um along each M9 strap under a pad, because one
# point a bump crowds the bump's whole current into a single node
foreach net {VDD VSS} voltage [list $supply_voltage 0.0] parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {[$box getDX] / double($dbu)}]]
      }
    }
  }
  set vsrc [open $ir_dir/$net.vsrc w]
  set bumps 0
  set points 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} {
        continue
      }
      incr bumps
      set x [expr {$x0 + $i * $bump_pitch}]
      set y [expr {$y0 + $j * $bump_pitch}]
      foreach strap $straps {
        lassign $strap strap_x strap_bottom strap_top strap_width
        if {abs($strap_x - $x) > $pad_size / 2.0 - $strap_width / 2.0} {
          continue
        }
        for {set point_y [expr {$y - $pad_size / 2.0 + $point_step / 2.0}]} {$point_y < $y + $pad_size / 2.0} {set point_y [expr {$point_y + $point_step}]} {
          if {$point_y > $strap_bottom && $point_y < $strap_top} {
            puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $strap_x $point_y $strap_width $voltage]
            incr points
          }
        }
      }
    }
  }
  close $vsrc
  puts "$net: $bumps bumps, $points source points"
}

# static drop on each rail
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -error_file $ir_dir/$net.errors.txt \
    -voltage_file $ir_dir/$net.voltage.csv
}

# worst instance on each rail
foreach net {VDD VSS} reference [list $supply_voltage 0.0] {
  set worst_drop -1.0
  set voltages [open $ir_dir/$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {abs($reference - $voltage)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $name $x $y]
    }
  }
  close $voltages
  puts [format "%s worst instance %s at (%s, %s): %.1f mV, %.2f%% of %.2f V" $net {*}$worst \
    [expr {$worst_drop * 1e3}] [expr {100.0 * $worst_drop / $supply_voltage}] $supply_voltage]
}
