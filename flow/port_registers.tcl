# Port registers near the mean clock arrival.
#
# The port budgets count from the mean arrival of a clock's registers, so a
# register behind a data input or ahead of a data output that the tree clocks
# far from that mean loses the difference: in run r12 an ingress register
# clocked 34 ps late at FF missed hold by 18 ps from its input port, with no
# setup to spare for a hold buffer. Each such register moves to the leaf of
# its own tree (the same clock gate) near it whose registers are clocked
# nearest the mean. Needs driver_of and tree_root, and a timed session with
# propagated clocks.

proc instance_of {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq {}} {
    return {}
  }
  return [$term getInst]
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"}
}

# registers that a net reaches through at most depth cells of logic
proc registers_after {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_logic $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# registers that drive a net through at most depth cells of logic
proc registers_before {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_logic $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# skew: the most that a port register may sit from the mean at any corner (ps);
# distance: how far its new leaf's driver may be (um); skip: ports left out
proc balance_port_registers {clock skew distance skip} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # registers behind data inputs and ahead of outputs, through up to four
  # levels of logic
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [registers_after $net 4]
    } else {
      set found [registers_before $net 4]
    }
    foreach inst $found {
      dict set registers [$inst getName] $inst
    }
  }

  # every register's latency at each corner, by instance and by leaf net
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set pins [dict get $all $clock]
  set latency {}
  set leaf_times {}
  dict for {pin corners} $pins {
    set inst [instance_of $pin]
    if {$inst eq {}} {
      continue
    }
    dict set latency [$inst getName] $corners
    set net [[$inst findITerm CLK] getNet]
    dict for {corner time} $corners {
      dict lappend leaf_times [$net getName] $corner $time
    }
  }
  set means {}
  foreach corner [dict keys [dict get [lindex [dict values $pins] 0]]] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners $corner]
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  # a leaf's distance from the mean: the worst corner of its registers' average
  set leaf_off {}
  dict for {name list} $leaf_times {
    set by_corner {}
    foreach {corner time} $list {
      dict lappend by_corner $corner $time
    }
    set off 0
    dict for {corner values} $by_corner {
      set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set off [expr {max($off, abs($average - [dict get $means $corner]))}]
    }
    dict set leaf_off $name $off
  }

  set moved 0
  set added {}
  dict for {name inst} $registers {
    if {![dict exists $latency $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $latency $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    if {$off * 1e12 <= $skew} {
      continue
    }
    set term [$inst findITerm CLK]
    set root [tree_root [$term getNet]]
    lassign [$inst getLocation] x y
    set best {}
    dict for {leaf leaf_distance} $leaf_off {
      set net [$block findNet $leaf]
      set driver [driver_of $net]
      if {$driver eq {} || ![is_buffer $driver] || [tree_root $net] ne $root} {
        continue
      }
      lassign [$driver getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $distance * $units} {
        continue
      }
      if {$best eq {} || $leaf_distance < $best_off} {
        set best $net
        set best_off $leaf_distance
      }
    }
    # a leaf takes a few more registers at most, and only for a real gain:
    # the ingress registers, all on late leaves, once crowded one leaf to 99 ps
    # of clock slew
    if {$best eq {} || $best_off > $off - 5e-12 || $best eq [$term getNet]
        || ([dict exists $added [$best getName]] && [dict get $added [$best getName]] >= 4)} {
      puts [format "%s: %.1f ps from the mean, no nearer leaf within %g um" $name [expr {$off * 1e12}] $distance]
      continue
    }
    $term disconnect
    $term connect $best
    dict incr added [$best getName]
    puts [format "%s: %.1f ps from the mean, moved to %s (%.1f ps)" $name [expr {$off * 1e12}] \
      [$best getName] [expr {$best_off * 1e12}]]
    incr moved
  }
  puts "$moved of [dict size $registers] port registers moved nearer the mean arrival"
}
