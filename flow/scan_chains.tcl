# Scan chain procedures shared by the stitch after global placement and the
# reorder after the clock tree. Both expect $block and $scan_chain_clocks.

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

# scan flops by the port at the root of their clock, each as {x y inst}
proc scan_domains {} {
  global block scan_chain_clocks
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
  return $domains
}

# cuts a domain's flops, in chain order, into its chains' equal runs and
# connects each from its scan input to its scan output
proc stitch_chains {root ordered} {
  global block scan_chain_clocks scan_out_buffer
  set db [ord::get_db]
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
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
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
      set input [$driver_inst findITerm A]
      $input disconnect
      $input connect $previous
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

# after the clock tree: each domain's flops in the order of a walk through its
# tree, so that neighbours in a chain share as much of their clock path as
# they can; the 5% derates then act on little clock delay in a shift path.
# At each tree node the walk takes the nearest flop or subtree next.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

proc reorder_chains {} {
  global block
  set domains [scan_domains]
  dict for {root flops} $domains {
    # tree nodes (the driving cells above each flop), each with its flops and
    # child nodes, and the centre of the flops below it
    set sinks {}
    set children {}
    set below {}
    foreach flop $flops {
      lassign $flop x y inst
      set node [clock_driver [[$inst findITerm CLK] getNet]]
      dict lappend sinks $node $flop
      set child {}
      while {$node ne {}} {
        dict lappend below $node [list $x $y]
        if {$child ne {} && ![dict exists $children $node $child]} {
          dict set children $node $child 1
        }
        set child $node
        set input [expr {[string match ICG* [[$node getMaster] getName]] ? "CLK" : "A"}]
        set net [[$node findITerm $input] getNet]
        set node [clock_driver $net]
      }
      # the port's net is the walk's root, named by an empty node
      if {$child ne {}} {
        dict set children {} $child 1
      }
    }
    set centres {}
    dict for {node points} $below {
      set sx 0
      set sy 0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      dict set centres $node [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    set ::reorder_sinks $sinks
    set ::reorder_children $children
    set ::reorder_centres $centres
    set ::reorder_order {}
    # the walk starts at the first chain's scan input
    set chain [lindex [dict get $::scan_chain_clocks $root] 0]
    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    walk_tree {} [$box xMin] [$box yMin]
    stitch_chains $root $::reorder_order
  }
  remove_unloaded_buffers
}

# appends the flops below a node to ::reorder_order, starting nearest to x y,
# and returns where the walk ended
proc walk_tree {node x y} {
  set items {}
  if {[dict exists $::reorder_sinks $node]} {
    foreach flop [dict get $::reorder_sinks $node] {
      lappend items [list flop {*}$flop]
    }
  }
  if {[dict exists $::reorder_children $node]} {
    foreach child [dict keys [dict get $::reorder_children $node]] {
      lappend items [list node {*}[dict get $::reorder_centres $child] $child]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set i 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $items $best] kind item_x item_y object
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::reorder_order $object
      set x $item_x
      set y $item_y
    } else {
      lassign [walk_tree $object $x $y] x y
    }
  }
  return [list $x $y]
}

# buffers that drove only scan inputs before the reorder (repair's on long
# links) are left without a load: the resizer removes them, and any that fed
# only them, so that its own view of the netlist stays in step
proc remove_unloaded_buffers {} {
  global block
  set removed 0
  while 1 {
    set names {}
    foreach inst [$block getInsts] {
      # the tree builder's dummy loads have no load by design
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend names [$inst getName]
      }
    }
    # remove_buffers with no name would remove every buffer
    if {![llength $names]} {
      break
    }
    estimate_parasitics -placement
    remove_buffers {*}$names
    incr removed [llength $names]
  }
  puts "$removed buffers without a load removed"
}
