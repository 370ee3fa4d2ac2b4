source [file join [file dirname [info script]] common.tcl]
load_design $build/place/place.odb {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The source port of a net reached up through buffers and inverters, or an empty string where a
# clock gate or other logic lies on the way.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || ![regexp {__(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# macro clock pins
# The tree builder clocks the SRAMs on a branch of their own, apart from the registers that capture
# their half-period reads. Their clock pins leave the clock before the tree is built and join its
# leaves after it, so that an SRAM is clocked with the registers around it.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_source $net] ni $clock_ports} {
      continue
    }
    lappend macro_clock_pins [list $iterm [clock_source $net]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clock_pins] SRAM clock pins taken off the clocks"

# clock trees
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -max_skew $clock_tree_skew
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] spares.tcl]
hold_spare_flops

# tree balance, a first time on the bare trees
source [file join [file dirname [info script]] balance.tcl]
set ::clock_tree_built 1
balance_clock_trees {estimate_parasitics -placement}

# leaves for the macros
# Each SRAM clock pin gets a buffer of its own, driven from the same net as the driver of an ungated
# leaf net of its clock and placed beside that driver, so that it sits at the depth of the
# registers. It is the strongest buffer, since its wire to the SRAM pin can be long. The read port
# takes the leaf of the registers that capture the read data, the write port the nearest leaf. A pin
# hung on a leaf net itself slowed the edges of that leaf's registers beyond the clock slew limit,
# and a buffer beside the pin lengthened the net above it.
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm GATE] ne "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"} {
    continue
  }
  if {![dict exists $leaves $net]} {
    dict set leaves $net [clock_source $net]
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return [[lindex [$net getBTerms] 0] getFirstPinLocation]
}

proc capture_leaf {macro} {
  set count [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {[[$load getMTerm] getName] eq "D" && $clock_pin ne "NULL"} {
        dict incr count [$clock_pin getNet]
      }
    }
  }
  if {![dict size $count]} {
    return NULL
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

set macro_buffers 0
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaf [capture_leaf $macro]
  if {[[$iterm getMTerm] getName] ne "clk1" || $leaf eq "NULL" || ![dict exists $leaves $leaf] ||
      [dict get $leaves $leaf] ne $port} {
    set leaf ""
    set best 0
    dict for {net source} $leaves {
      if {$source ne $port} {
        continue
      }
      lassign [driver_location $net] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$leaf eq "" || $distance < $best} {
        set leaf $net
        set best $distance
      }
    }
  }
  if {$leaf eq ""} {
    error "no ungated leaf of $port for [$macro getName]/[[$iterm getMTerm] getName]"
  }

  set driver ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_cell] "clock_macro_$macro_buffers"]
  set net [odb::dbNet_create $block "clock_macro_net_$macro_buffers"]
  $net setSigType [$leaf getSigType]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "clock tree: %s/%s on a buffer beside %s" [$macro getName] [[$iterm getMTerm] getName] [$driver getName]]
}

# constraints behind the tree
# Port budgets count from the mean clock arrival at the registers once the tree stands.
read_checked_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair
# Setup is repaired at the flow's period; hold at both corners, with a margin for the routing to come.
repair_design_rules
repair_timing -setup -setup_margin $timing_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement

# tree balance, again behind the repair, which moved and sized tree cells
balance_clock_trees {estimate_parasitics -placement}
detailed_placement
repair_timing -hold -hold_margin $hold_repair_margin
isolate_ports
detailed_placement
check_placement -verbose
global_connect

# report
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 10 -corner slow > $build/cts/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $build/cts/hold.rpt
report_clock_skew
report_design_area

check_constrained
write_stage cts
