source [file join [file dirname [info script]] .. flow common.tcl]

# Every setup endpoint of a routed database under a slack bound, at a given period, on the flow's
# own extraction at the slow corner: endpoint, startpoint, slack, launching and capturing clocks.
# Written as a table for scripts/path_classes.py.
foreach name {PATHS_DB PATHS_SPEF_DIR PATHS_PERIOD PATHS_FILE PATHS_BOUND} {
  if {![info exists ::env($name)]} { error "failing paths: $name is not set" }
}
# A placed database has no extraction, so its wires are estimated from placement, with ideal clocks
# since the tree is not built yet.
set placed [expr {[info exists ::env(PATHS_PLACED)] && $::env(PATHS_PLACED)}]
set spef $::env(PATHS_SPEF_DIR)/slow.spef
if {!$placed && ![file exists $spef]} { error "failing paths: no parasitics $spef beside the database" }
set_thread_count $::env(THREADS)
read_db $::env(PATHS_DB)
read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
set ::clk_period $::env(PATHS_PERIOD)
if {$placed} {
  read_checked_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  estimate_parasitics -placement
} else {
  read_spef $spef
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}

proc clock_name {clock} {
  if {$clock eq ""} { return "-" }
  return [get_name $clock]
}
set channel [open $::env(PATHS_FILE) w]
puts $channel "endpoint\tstartpoint\tslack\tlaunch\tcapture"
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(PATHS_BOUND)] {
  set start [get_property $end startpoint]
  puts $channel [format "%s\t%s\t%.4f\t%s\t%s" [get_full_name [get_property $end endpoint]] \
    [get_full_name $start] [get_property $end slack] [clock_name [get_property $end startpoint_clock]] \
    [clock_name [get_property $end endpoint_clock]]]
  incr count
}
close $channel
puts "failing paths: $count endpoints under $::env(PATHS_BOUND) ns at $::env(PATHS_PERIOD) ns"
