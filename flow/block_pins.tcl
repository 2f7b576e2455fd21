# Buffers beside the pins of hardened blocks.
#
# A net that joins the pins of two blocks on the same row of the die gets a
# Steiner segment along the pins' own row, just inside the blocks, where global
# routing has no horizontal track: in run r12 the block clock net, scan_mode
# and a broadcast valid made most of the top's overflow that way. A buffer in
# front of each block pin gives every pin a net of its own, from the band
# straight into the pin.

# a point in microns beside a block pin, outside the block's nearest edge
proc outside_pin {iterm distance} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set outline [[$iterm getInst] getBBox]
  set edges [list \
    [expr {$x - [$outline xMin] / $units}] [list [expr {[$outline xMin] / $units - $distance}] $y] \
    [expr {[$outline xMax] / $units - $x}] [list [expr {[$outline xMax] / $units + $distance}] $y] \
    [expr {$y - [$outline yMin] / $units}] [list $x [expr {[$outline yMin] / $units - $distance}]] \
    [expr {[$outline yMax] / $units - $y}] [list $x [expr {[$outline yMax] / $units + $distance}]]]
  set best {}
  foreach {gap point} $edges {
    if {$best eq {} || $gap < $best} {
      set best $gap
      set location $point
    }
  }
  return $location
}

# each block input whose net reaches another block's input gets a buffer of
# its own beside the pin; the clock pins named in skip are left to the tree
proc buffer_block_inputs {blocks cell skip} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $blocks [[[$iterm getInst] getMaster] getName]] >= 0} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] < 2 || [[[lindex $pins 0] getMTerm] getName] in $skip} {
      continue
    }
    foreach iterm $pins {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      insert_buffer -load_pins [get_pins $name] -buffer_cell $cell -location [outside_pin $iterm 1.0] \
        -buffer_name block_input_buffer_$count -net_name block_input_net_$count
      incr count
    }
  }
  puts "$count block inputs buffered beside their pins"
}
