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

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# band area: the top's cells at their scan size and its SRAMs
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sce_partition"} {
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    dict lappend srams [$master getName] [$inst getName]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die: a 2x2 array of partitions around the band, with one channel between columns
set partition [$db findMaster sce_partition]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
# the outline is fixed; content that no longer fits the band at the planned
# utilization stops the run rather than moving the outline
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set band_height [expr {$core_height - 2 * $partition_height}]
set band_for_area [expr {($cell_area + $sram_area) / $utilization / $core_width}]
set feature_height [microns [[$db findMaster fakeram_256x128] getHeight]]
set key_height [microns [[$db findMaster fakeram7_256x32] getHeight]]
set stack_height [expr {max($feature_height, 2 * $key_height + $macro_halo)}]
set band_for_srams [expr {$stack_height + 2 * $macro_halo + 4 * $row_height}]
puts [format "top cells %.0f um2, SRAMs %.0f um2, band %.3f um (needed: area %.1f, SRAMs %.1f), die %.3f x %.3f um" \
  $cell_area $sram_area $band_height $band_for_area $band_for_srams $die_width $die_height]
if {abs($core_width - (2 * $partition_width + $channel_width)) > 1e-6} {
  error "two partitions of [format %.3f $partition_width] um and a [format %.3f $channel_width] um channel do not fill the fixed core width of [format %.3f $core_width] um"
}
if {$band_for_area > $band_height + 1e-6 || $band_for_srams > $band_height + 1e-6} {
  error "the band needs [format %.3f [expr {max($band_for_area, $band_for_srams)}]] um at utilization $utilization, more than the fixed [format %.3f $band_height] um"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# partitions: band-side edge and pin corner toward the die centre
set west_x $core_margin
set east_x [expr {$core_margin + $partition_width + $channel_width}]
set south_y $core_margin
set band_y [expr {$core_margin + $partition_height}]
set north_y [expr {$band_y + $band_height}]
dict for {name orientation} $partition_orientations {
  set x [expr {$orientation in {R0 MX} ? $west_x : $east_x}]
  set y [expr {$orientation in {R0 MY} ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# band SRAMs in a row across the middle: the coordinate banks in the centre,
# stacked two high in a facing pair, and a facing pair of feature banks on
# each side, so that the gather and its broadcast sit at the die's centre
set sram_y [expr {$band_y + $macro_halo + 2 * $row_height}]
set read_gap 14.04
set back_gap 10.8
# the row is set 10.8 um east of centre: centred exactly, the placer took the
# gather's configuration entries to the ingress, and the gather's centre to
# 82.4 um, in the band's west third
set row_offset 10.8

proc snap {value} {
  global site_width core_margin
  return [expr {$core_margin + round(($value - $core_margin) / $site_width) * $site_width}]
}

lassign [lsort -dictionary [dict get $srams fakeram_256x128]] feature0 feature1 feature2 feature3
lassign [lsort -dictionary [dict get $srams fakeram7_256x32]] key0 key1 key2 key3

# west to east: banks of a column from the bottom up, orientation, gap to the next
set columns [list \
  [list $feature0] MY $read_gap \
  [list $feature1] R0 $back_gap \
  [list $key0 $key1] MY [expr {2 * $read_gap}] \
  [list $key2 $key3] R0 $back_gap \
  [list $feature2] MY $read_gap \
  [list $feature3] R0 0.0]

set row_width 0.0
foreach {banks orientation gap} $columns {
  set master [[$block findInst [lindex $banks 0]] getMaster]
  set row_width [expr {$row_width + [microns [$master getWidth]] + $gap}]
}

set x [expr {$die_width / 2 + $row_offset - $row_width / 2}]
foreach {banks orientation gap} $columns {
  set master [[$block findInst [lindex $banks 0]] getMaster]
  set y $sram_y
  foreach bank $banks {
    place_macro -macro_name $bank -location [list [snap $x] $y] -orientation $orientation
    set y [expr {$y + ceil(([microns [$master getHeight]] + $macro_halo) / $row_height) * $row_height}]
  }
  set x [expr {$x + [microns [$master getWidth]] + $gap}]
}

# ports: streams on the band's ends, test access at the foot of the lower channel
set sides {west {} east {} south {}}
dict for {pattern side} $pin_sides {
  dict lappend sides $side {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set band_middle [expr {$band_y + $band_height / 2}]
foreach side {west east} {
  set names [dict get $sides $side]
  set x [expr {$side eq "west" ? 0 : $die_width}]
  set y [expr {$band_middle + ([llength $names] - 1) * $pin_pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer [dict get $side_layers $side] -location [list $x $y] -pin_size {0.5 0.024} -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
}
set names [dict get $sides south]
set channel_middle [expr {$core_margin + $partition_width + $channel_width / 2}]
set x [expr {$channel_middle - ([llength $names] - 1) * 0.288 / 2}]
foreach name $names {
  place_pin -pin_name $name -layer [dict get $side_layers south] -location [list $x 0] -pin_size {0.024 0.5} -force_to_die_boundary
  set x [expr {$x + 0.288}]
}

# the channels between partitions carry wires and repeaters only
foreach y [list $south_y $north_y] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_margin + $partition_width) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($core_margin + $partition_width + $channel_width) * $dbu)}] [expr {round(($y + $partition_height) * $dbu)}]]
  $blockage setSoft
}

# rows out of every macro's keep-out: tapcell's own cut leaves row pieces that
# fall between two keep-outs, such as those above a partition beside an SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# taps
tapcell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

report_design_area
write_db $build/2_floorplan.odb
