source $::env(FLOW_DIR)/open.tcl

read_libraries SS
read_db $build/$::env(STAGE).odb
set_parasitics

set mode $::env(MODE)
set failures {}

# constraints: no unmatched object, no unconstrained endpoint
utl::teeStringBegin
read_sdc $root/constraints/${design}_$mode.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {STA-0\d\d\d} $line]} {
    lappend failures "$mode: $line"
  }
}
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
if {[string trim $report] ne ""} {
  lappend failures "$mode: [string trim $report]"
}
puts "$mode: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
puts "$mode: constraints clean"
