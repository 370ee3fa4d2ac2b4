source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_design $build/cts/cts.odb {slow fast}
set_propagated_clock [all_clocks]

# global routing
# The adjustments keep room on met1 and met2 for pin access in detailed routing. They are set here
# alone, since the placer would read them as crowding and spread the cells.
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/groute/congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
report_checks -path_delay min_max -corner slow -format end -group_path_count 1
global_route -start_incremental
set_placement_padding -masters $tie_cell -left 1 -right 1
isolate_ports
repair_design_rules
repair_timing -setup -setup_margin $timing_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/groute/congestion_repaired.rpt

# antennas
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect

# report
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 10 -corner slow > $build/groute/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $build/groute/hold.rpt
report_design_area
source [file join [file dirname [info script]] balance.tcl]
puts [format "clock tree: clk less cfg_clk %+.3f ns slow, %+.3f ns fast" \
  {*}[clock_gaps [lmap corner {slow fast} {mean_clock_arrival clk $corner}]]]

check_constrained
write_stage groute
