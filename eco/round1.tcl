source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set out $::env(ECO_OUT)
file mkdir $out
set flow_period $eco_period
set ::clock_tree_built 1
load_design $build/route/route.odb {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract_corners {} {
  foreach {corner rules} $::extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $::out/$corner.spef
  }
  foreach {corner rules} $::extraction_rules {
    read_spef -corner $corner $::out/$corner.spef
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $text match slack]} {
      error "no worst slack in '$text'"
    }
    lappend slacks $slack
  }
  return $slacks
}

# fill and taps are neither counted nor compared: fill is placed again after the edits
proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *__fill_* $master] || $master eq $::tap_cell}]
}

# start
extract_corners
lassign [worst_slacks] setup_before hold_before
puts [format "eco: start at %.1f ns, setup %+.3f ns, hold %+.3f ns" $eco_period $setup_before $hold_before]
set base {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# endpoints under the margins
write_endpoint_slacks $out/start.tsv 1.0
set setup_ends {}
set hold_ends {}
foreach line [split [string trim [read [set channel [open $out/start.tsv]]]] "\n"] {
  lassign [split $line "\t"] side endpoint slack
  if {$side eq "setup" && $slack < $eco_setup_margin} {
    lappend setup_ends [list $endpoint $slack]
  } elseif {$side eq "hold" && $slack < $eco_hold_margin} {
    lappend hold_ends [list $endpoint $slack]
  }
}
close $channel
puts "eco: [llength $setup_ends] endpoints under the setup margin, [llength $hold_ends] under the hold margin"

proc hold_slack {pin} {
  return [get_property [get_pins $pin] slack_min]
}
proc setup_slack {pin} {
  return [get_property [get_pins $pin] slack_max]
}

# Takes a delay cell out again and joins its load to the net that fed it.
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# setup, on the failing paths alone
remove_fillers
global_route -start_incremental
if {[llength $setup_ends]} {
  repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning
}

# hold, by endpoint
# Each endpoint under the margin gets the smallest delay cell ahead of its pin that lifts it to the
# margin without taking its setup slack under the setup margin, and a second one in series where
# the largest alone falls short. The new wires are short and are timed without parasitics here;
# the extraction at the end judges them.
set repairs {}
set delay_index 0
foreach entry $hold_ends {
  lassign $entry endpoint start
  set added {}
  set pin $endpoint
  while {[hold_slack $endpoint] < $eco_hold_margin} {
    if {[llength $added] == $eco_hold_cells_per_endpoint} {
      error "eco: $endpoint stays at [format %+.3f [hold_slack $endpoint]] ns with [llength $added] delay cells"
    }
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 $split-1]] findITerm [string range $pin $split+1 end]]
    set location [lrange [$iterm getAvgXY] 1 2]
    set chosen ""
    foreach cell $eco_delay_cells {
      set name eco_hold_[incr delay_index]_
      set inst [insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins [get_pins $pin] \
        -location [lmap value $location {expr {$value / double($dbu)}}] -buffer_name $name -net_name ${name}net]
      set inst [$block findInst [get_full_name $inst]]
      if {[setup_slack $endpoint] < $eco_setup_margin} {
        remove_delay_cell $inst
        break
      }
      set chosen $inst
      if {[hold_slack $endpoint] >= $eco_hold_margin || $cell eq [lindex $eco_delay_cells end]} {
        break
      }
      remove_delay_cell $inst
      set chosen ""
    }
    if {$chosen eq ""} {
      error "eco: no delay cell ahead of $endpoint keeps its setup slack over $eco_setup_margin ns"
    }
    lappend added [list [$chosen getName] [[$chosen getMaster] getName]]
    set pin [$chosen getName]/A
  }
  lappend repairs [list $endpoint $start [hold_slack $endpoint] [setup_slack $endpoint] $added]
  puts [format "eco: %s from %+.3f to %+.3f ns with %s" $endpoint $start [hold_slack $endpoint] \
    [join [lmap cell $added {lindex $cell 1}] ", "]]
}

# legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name] && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# count against the cap
set added 0
set resized 0
set moved 0
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    continue
  }
  if {![dict exists $base $name]} {
    incr added
  } else {
    lassign [dict get $base $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set removed [llength [lmap name [dict keys $base] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
set touched [expr {$added + $resized + $moved + $removed}]
set cap [expr {int($eco_instance_cap * [dict size $base])}]
puts "eco: $added added, $resized resized, $moved moved, $removed removed, $touched of $cap allowed"
if {$touched > $cap} {
  error "the round touches $touched instances, over the cap of $cap"
}

# routing of the touched nets
if {[dict size $touched_nets]} {
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $out/drc.rpt -or_seed $route_seed -verbose 1
  set violations [regexp -all {violation type} [read [set channel [open $out/drc.rpt]]]]
  close $channel
} else {
  global_route -end_incremental
  set violations 0
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks
set antennas [check_antennas -report_file $out/antenna.rpt]
set wiring [check_wiring]
puts "eco: $violations router violations, $antennas antenna violations, $wiring wiring faults"
if {$violations || $antennas || $wiring} {
  error "the routed design has faults after the round"
}

# end
extract_corners
lassign [worst_slacks] setup_after hold_after
puts [format "eco: end at %.1f ns, setup %+.3f ns, hold %+.3f ns" $eco_period $setup_after $hold_after]
report_checks -path_delay max -group_path_count 10 -corner slow > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $out/hold.rpt
set channel [open $out/summary.txt w]
puts $channel [format "period %.1f\nsetup_before %.3f\nhold_before %.3f\nsetup_after %.3f\nhold_after %.3f" \
  $eco_period $setup_before $hold_before $setup_after $hold_after]
puts $channel "added $added\nresized $resized\nmoved $moved\nremoved $removed\ntouched $touched\ncap $cap"
close $channel

# each repaired endpoint, before and after, in the round's timing on the new extraction
set channel [open $out/endpoints.txt w]
foreach repair $repairs {
  lassign $repair endpoint start estimate setup cells
  puts $channel [format "%s\t%+.3f\t%+.3f\t%+.3f\t%s" $endpoint $start [hold_slack $endpoint] \
    [setup_slack $endpoint] [join [lmap cell $cells {join $cell " "}] ", "]]
}
close $channel
write_endpoint_slacks $out/end.tsv 1.0
foreach line [split [string trim [read [set channel [open $out/end.tsv]]]] "\n"] {
  lassign [split $line "\t"] side endpoint slack
  if {($side eq "setup" && $slack < $eco_setup_margin) || ($side eq "hold" && $slack < $eco_hold_margin)} {
    error "eco: $endpoint ends at $slack ns of $side slack, under the round's margin"
  }
}
close $channel

check_constrained
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/$design.v
