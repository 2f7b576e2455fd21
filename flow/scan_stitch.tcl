source $::env(FLOW_DIR)/open.tcl

read_libraries SS
read_db $build/5_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_out_buffer BUFx2_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]

# the port behind a clock pin, through buffers, inverters and clock gates
set roots {}
proc clock_root {net} {
  global roots
  set start $net
  while {![dict exists $roots $net]} {
    if {[llength [$net getBTerms]] > 0} {
      dict set roots $net [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      dict set roots $net ""
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  set root [dict get $roots $net]
  dict set roots $start $root
  return $root
}

# the net that a port's signal travels on inside the block, past any port buffer
proc inner_net {port} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chain_clocks $root]} {
    error "[$inst getName] is clocked from '$root', which has no scan chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# chains in a serpentine through rows of 10 um, cut into equal runs
set band [expr {10 * $dbu}]
dict for {root flops} $domains {
  set ordered {}
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 0 [dict get $rows $row]] {
      lappend ordered [lindex $flop 2]
    }
  }
  set chains [dict get $scan_chain_clocks $root]
  set count [llength $chains]
  set total [llength $ordered]
  for {set c 0} {$c < $count} {incr c} {
    set chain [lindex $chains $c]
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set links [lrange $ordered $first $last]

    # falling-edge flops lead their chain, so that each shift moves one bit
    set falling {}
    set rising {}
    foreach link $links {
      if {[string match SDFL* [[$link getMaster] getName]]} {
        lappend falling $link
      } else {
        lappend rising $link
      }
    }
    set links [concat $falling $rising]

    # a chain never ends on a synchronizer's first stage
    if {[string match *_sync.stage1_reg [[lindex $links end] getName]]} {
      set links [linsert [lrange $links 0 end-1] end-1 [lindex $links end]]
    }

    set previous [inner_net scan_in\[$chain\]]
    foreach flop $links {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # the scan output takes over from the tie cell that held it low
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      [$driver_inst findITerm A] connect $previous
    } else {
      # the last flop's output may also feed logic, so the port gets a buffer
      # of its own, placed at the flop and legalized with the rest
      set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
      $buffer setLocation {*}[[lindex $links end] getLocation]
      $buffer setPlacementStatus PLACED
      set buffer_net [odb::dbNet_create $block scan_out_net_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $buffer_net
      [$block findBTerm scan_out\[$chain\]] connect $buffer_net
      # the tie net may hold other constant loads; it keeps them under a new
      # name, or the netlist would give the port a second driver
      if {[llength [$out_net getITerms]] > 0} {
        $out_net rename scan_out_tie_$chain
      }
    }
    puts "scan chain $chain: $root, [llength $links] flops"
  }
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# the scan output buffers join the supplies
global_connect

write_db $build/6_scan_stitch.odb
