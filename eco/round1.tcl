source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set out $::env(ECO_OUT)
file mkdir $out
set flow_period $eco_period
set ::clock_tree_built 1
load_design $build/route/route.odb {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# repair on the extracted wires
# Each side is repaired only where the start misses its margin: the repair otherwise also pads hold
# paths that already meet, which spends the cap on no miss.
remove_fillers
global_route -start_incremental
if {$setup_before < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_before < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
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

check_constrained
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/$design.v
