source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_design $build/groute/groute.odb {slow fast}
set_propagated_clock [all_clocks]

# detailed routing
# Signals stay on met1 to met4; met5 carries only the supply straps.
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $build/route/drc.rpt -or_seed $route_seed -verbose 1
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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 10 -corner slow > $build/route/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $build/route/hold.rpt
report_design_area
source [file join [file dirname [info script]] balance.tcl]
puts [format "clock tree: clk less cfg_clk %+.3f ns slow, %+.3f ns fast" \
  {*}[clock_gaps [lmap corner {slow fast} {mean_clock_arrival clk $corner}]]]

check_constrained
write_stage route
write_verilog $build/route/$design.v
