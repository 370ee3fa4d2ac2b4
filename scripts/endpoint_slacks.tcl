source [file join [file dirname [info script]] .. flow common.tcl]

# a routed database on the flow's own extraction, at a given period
set_thread_count $::env(THREADS)
read_db $::env(SLACK_DB)
define_corners slow fast
foreach corner {slow fast} library [list $::env(STD_LIB) $::env(FAST_LIB)] {
  read_liberty -corner $corner $library
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(SLACK_SPEF_DIR)/$corner.spef
}
set ::clk_period $::env(SLACK_PERIOD)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_endpoint_slacks $::env(SLACK_FILE) $::env(SLACK_BOUND)
