# scan chains
# Chains are stitched by location after global placement: each clock domain is cut into vertical strips
# of equal flop count, one chain a strip, which runs north along the strip's west half and back south
# along its east half, so that both of its ends lie near the test pins on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# flops by domain
set config_chains $scan_config_chains
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $config_chains} {
    lappend core_chains $chain
  }
}
set domain_chains [dict create clk $core_chains cfg_clk $config_chains]
set domain_flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set port [clock_port $clock_pin]
  if {![dict exists $domain_flops $port]} {
    error "[$inst getName] is clocked from '$port', which has no scan chain"
  }
  dict lappend domain_flops $port $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain's order: north through the west half in bands, south through the east half.
proc chain_order {flops} {
  set band [expr {round(40 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed [lmap entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      list $inst [expr {$direction * $row}] [expr {$direction * $along}]
    }]
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set chain_members [dict create]
dict for {domain flops} $domain_flops {
  set chains [dict get $domain_chains $domain]
  if {![llength $flops]} {
    error "clock domain $domain has no flops for chains $chains"
  }

  # strips of equal count, west to east
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set count [llength $by_x]
  foreach chain $chains index [lsearch -all $chains *] {
    set first [expr {$index * $count / [llength $chains]}]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set strip [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
    dict set chain_members $chain [chain_order $strip]
  }
}

# synchronizer stages
# A reset synchronizer's first stage is followed in its chain by its second stage, so that no chain
# ends on it and its output feeds only that flop.
foreach first [$block getInsts] {
  if {[$first findITerm SCD] eq "NULL"} {
    continue
  }
  set matched 0
  foreach pattern $scan_sync_first_stages {
    if {[string match $pattern [$first getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set second ""
  foreach iterm [[q_net $first] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    error "synchronizer stage [$first getName] feeds no second stage"
  }
  dict for {chain members} $chain_members {
    dict set chain_members $chain [lsearch -all -inline -not -exact $members $second]
  }
  dict for {chain members} $chain_members {
    set at [lsearch -exact $members $first]
    if {$at >= 0} {
      dict set chain_members $chain [linsert $members [expr {$at + 1}] $second]
    }
  }
  puts "scan: [$second getName] follows [$first getName]"
}

# falling-edge flops shift first
dict for {chain members} $chain_members {
  set falling [lmap inst $members {expr {[$inst findITerm CLK_N] ne "NULL" ? $inst : [continue]}}]
  set rising [lmap inst $members {expr {[$inst findITerm CLK_N] eq "NULL" ? $inst : [continue]}}]
  dict set chain_members $chain [concat $falling $rising]
}

# stitching
dict for {chain members} $chain_members {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # The scan output leaves its constant for the last flop's output; a tie cell left idle goes. Where
  # the constant also feeds other pins, its net keeps the port's name from synthesis, which would read
  # as the port's own net in a netlist written from the layout, so it is renamed.
  set tie [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tie ne "NULL" && [$tie getName] eq [$out_port getName]} {
    $tie rename "scan_tie_$chain"
  }
  if {$tie ne "NULL" && [$tie getBTermCount] == 0 && [$tie getITermCount] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    set used 0
    foreach pin [$driver getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  puts [format "scan: chain %2d, %s, %d flops" $chain [expr {$chain in $config_chains ? "cfg_clk" : "clk"}] [llength $members]]
}
