# tree balance
# The configuration tree is far shallower than the core tree, and the constraints allow the two
# clocks only clock_pair_skew apart. Buffers chained at the root of cfg_clk, beside its port, delay
# its tree. The chain grows or shrinks by one buffer at a time, of the sizes in clock_delay_cells,
# while that brings the mean arrivals at the registers of the two trees closer at the corner where
# they lie further apart.
# clk less cfg_clk at the slow and the fast corner, each with an offset that corrects the estimate
proc clock_gaps {core {offsets {0 0}}} {
  set gaps {}
  foreach corner {slow fast} arrival $core offset $offsets {
    lappend gaps [expr {$arrival - [mean_clock_arrival cfg_clk $corner] + $offset}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc add_delay_buffer {master} {
  set block [ord::get_db_block]
  set port [$block findBTerm cfg_clk]
  set port_net [$port getNet]
  set index 0
  while {[$block findInst "clock_delay_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_delay_$index"]
  set net [odb::dbNet_create $block "clock_delay_net_$index"]
  $net setSigType [$port_net getSigType]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  lassign [$port getFirstPinLocation] found x y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation $x [expr {$y - round((4 + $index / 4) * $row_height)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes out the buffer next to the port and returns its master, or an empty string where the chain
# is empty.
proc remove_delay_buffer {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm cfg_clk] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match clock_delay_* [$buffer getName]]} {
      continue
    }
    set net [[$buffer findITerm X] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $port_net
    }
    set master [[$buffer getMaster] getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return $master
  }
  return ""
}

proc chain_length {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc balance_clock_trees {estimate {offsets {0 0}}} {
  {*}$estimate
  set core [lmap corner {slow fast} {mean_clock_arrival clk $corner}]
  set gaps [clock_gaps $core $offsets]

  # a first length from the buffer of the middle size, then single steps of every size
  set middle [lindex $::clock_delay_cells [expr {[llength $::clock_delay_cells] / 2}]]
  while {[lindex $gaps 0] > 0} {
    add_delay_buffer $middle
    {*}$estimate
    set next [clock_gaps $core $offsets]
    if {[lindex $next 0] <= 0} {
      remove_delay_buffer
      {*}$estimate
      break
    }
    set gaps $next
  }
  while 1 {
    set best [worst_gap $gaps]
    set move ""
    set removed [remove_delay_buffer]
    if {$removed ne ""} {
      {*}$estimate
      set trial [clock_gaps $core $offsets]
      if {[worst_gap $trial] < $best - 0.001} {
        set best [worst_gap $trial]
        set move remove
      }
      add_delay_buffer $removed
    }
    foreach master $::clock_delay_cells {
      add_delay_buffer $master
      {*}$estimate
      set trial [clock_gaps $core $offsets]
      if {[worst_gap $trial] < $best - 0.001} {
        set best [worst_gap $trial]
        set move $master
      }
      remove_delay_buffer
    }
    if {$move eq ""} {
      break
    }
    if {$move eq "remove"} {
      remove_delay_buffer
    } else {
      add_delay_buffer $move
    }
    {*}$estimate
    set gaps [clock_gaps $core $offsets]
  }
  {*}$estimate
  set gaps [clock_gaps $core $offsets]
  puts [format "clock tree: %d buffers at the root of cfg_clk; clk less cfg_clk %+.3f ns slow, %+.3f ns fast" \
    [chain_length] {*}$gaps]
  return $gaps
}
