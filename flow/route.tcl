source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] balance.tcl]
set ::clock_tree_built 1
load_design $build/groute/groute.odb {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracts with the kit's rules at each corner, as sign-off does, and hands the result to the timer.
proc extract_corners {} {
  foreach {corner rules} $::extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $::build/route/$corner.spef
  }
  foreach {corner rules} $::extraction_rules {
    read_spef -corner $corner $::build/route/$corner.spef
  }
}

proc route_signals {} {
  detailed_route -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer \
    -output_drc $::build/route/drc.rpt -or_seed $::route_seed -verbose 1
}

# detailed routing
# Signals stay on met1 to met4; met5 carries only the supply straps.
route_signals

# tree balance on extracted wires
# The chain at the root of cfg_clk was set on estimated wires. The extracted gap between the trees
# corrects the estimate by a constant at each corner, the chain is set again on the corrected
# estimate, and its nets are routed again; trials move the chain's cells, so this runs even where the
# chain comes out the same. Sign-off's timer reads the core tree later than the flow's, by a share of
# its latency (clock_timer_bias), which the correction adds.
extract_corners
set core [lmap corner {slow fast} {mean_clock_arrival clk $corner}]
set measured [clock_gaps $core]
estimate_parasitics -placement
set estimated [clock_gaps [lmap corner {slow fast} {mean_clock_arrival clk $corner}]]
set offsets [lmap gap $measured estimate $estimated arrival $core {
  expr {$gap - $estimate + $clock_timer_bias * $arrival}
}]
puts [format "clock tree: extracted, clk less cfg_clk %+.3f ns slow, %+.3f ns fast" {*}$measured]
global_route -start_incremental
balance_clock_trees {estimate_parasitics -placement} $offsets
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach net [$block getNets] {
  set touched [expr {[$net getName] eq "cfg_clk" || [string match clock_delay_net_* [$net getName]]}]
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_signals
set violations [regexp -all {violation type} [read [set channel [open $build/route/drc.rpt]]]]
close $channel

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks
set antennas [check_antennas -report_file $build/route/antenna.rpt]
set wiring [check_wiring]
puts "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"
if {$violations || $antennas || $wiring} {
  error "the routed design has faults"
}

# report
extract_corners
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 10 -corner slow > $build/route/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $build/route/hold.rpt
report_design_area
puts [format "clock tree: extracted, clk less cfg_clk %+.3f ns slow, %+.3f ns fast" \
  {*}[clock_gaps [lmap corner {slow fast} {mean_clock_arrival clk $corner}]]]

check_constrained
write_stage route
write_verilog $build/route/$design.v
