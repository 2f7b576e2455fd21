# pins that func or mbist time for hold: every register, SRAM and block input
# except the scan and clock pins, the clock gates' enables, and the outputs
# other than the scan outputs
proc functional_hold_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {![regexp {^(SI|SE|CLK|clk|scan_\w+)$} [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
    lappend pins $pin
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend pins $port
    }
  }
  return $pins
}

# hold in every mode, since a hold check does not depend on the period. Shift
# repairs only what the other modes leave untimed (the scan inputs and
# outputs): at its 10 ns period it would delay the functional paths that func
# keeps fast, and in run r16 its 81 hold buffers on the input ports took func
# setup to -125.6 ps at the clock tree. func is read last and stays loaded.
proc repair_hold {parasitics margin} {
  global hold_cells
  if {[llength $hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  foreach mode {func mbist shift func} {
    use_mode $mode
    if {$mode eq "shift"} {
      set functional [functional_hold_pins]
      set_false_path -hold -to $functional
    }
    estimate_parasitics $parasitics
    repair_timing -hold -hold_margin $margin
    # the resizer takes the delay cell with the most delay for its area, whose
    # 112 to 132 ps at SS no input path of the top can spare (run r16: 202
    # input endpoints left at -8.9 ps after global route), so the endpoints
    # left over get the smallest one
    if {[llength $hold_cells] > 1} {
      set_dont_use [get_lib_cells [lrange $hold_cells 1 end]]
      repair_timing -hold -hold_margin $margin
      unset_dont_use [get_lib_cells [lrange $hold_cells 1 end]]
    }
    puts [format "hold repair %s: worst hold %.1f ps, worst setup %.1f ps" $mode \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$mode eq "shift"} {
      unset_path_exceptions -hold -to $functional
    }
  }
  if {[llength $hold_cells]} {
    set_dont_use [get_lib_cells $hold_cells]
  }
}
