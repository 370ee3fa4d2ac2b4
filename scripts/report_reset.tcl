source [file join [file dirname [info script]] .. flow common.tcl]
set database $::env(RESET_DB)
set spef_dir $::env(RESET_SPEF_DIR)
set period $::env(RESET_PERIOD)
set report $::env(RESET_REPORT)

# design at the slow and fast corners, on the flow's own extraction
set_thread_count $::env(THREADS)
read_db $database
define_corners slow fast
foreach corner {slow fast} library [list $::env(STD_LIB) $::env(FAST_LIB)] {
  read_liberty -corner $corner $library
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $spef_dir/$corner.spef
}
set ::clk_period $period
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Levels of buffers from the synchronizer's output to each load.
proc reset_levels {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set nets [list [[[$block findInst [string range $pin 0 $split-1]] findITerm [string range $pin $split+1 end]] getNet]]
  set levels [dict create]
  set buffers 0
  set level 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal]} {
          continue
        }
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
          incr buffers
        } else {
          dict set levels [$inst getName]/[[$load getMTerm] getName] $level
        }
      }
    }
    set nets $next
    incr level
  }
  return [list $buffers $levels]
}

set channel [open $report w]
puts $channel [format "%-8s %-6s %8s %6s %6s %6s %10s %10s %10s %10s %10s %10s %10s" \
  reset corner buffers loads depth clears insert_min insert_max arrive_min arrive_max recovery removal \
  data_setup]
foreach {name pin} $reset_tree_roots {
  lassign [reset_levels $pin] buffers levels
  set depths [dict values $levels]
  set clears [llength [lsearch -all [dict keys $levels] */RESET_B]]

  foreach corner {slow fast} {
    # insertion from the synchronizer's output, and the worst check at each kind of end
    set insert {}
    set arrive {}
    set slacks [dict create recovery {} removal {} data_setup {}]
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -corner $corner -through [get_pins $pin] \
        -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "reset report: no $side paths through $pin at $corner"
      }
      foreach end $ends {
        set points [get_property $end points]
        set start ""
        foreach point $points {
          if {[get_full_name [get_property $point pin]] eq $pin} {
            set start [get_property $point arrival]
          }
        }
        set endpoint [get_full_name [get_property $end endpoint]]
        if {$start eq ""} {
          error "reset report: the path to $endpoint does not pass $pin"
        }
        if {[string match */RESET_B $endpoint]} {
          lappend insert [expr {[get_property [lindex $points end] arrival] - $start}]
          lappend arrive [get_property [lindex $points end] arrival]
        }
        set kind [expr {[string match */RESET_B $endpoint] ? ($side eq "max" ? "recovery" : "removal") :
                        ($side eq "max" ? "data_setup" : "")}]
        if {$kind ne ""} {
          dict lappend slacks $kind [get_property $end slack]
        }
      }
    }
    set worst [lmap kind {recovery removal data_setup} {
      set values [dict get $slacks $kind]
      expr {[llength $values] ? [format %.3f [tcl::mathfunc::min {*}$values]] : "none"}
    }]
    puts $channel [format "%-8s %-6s %8d %6d %6d %6d %10.3f %10.3f %10.3f %10.3f %10s %10s %10s" \
      $name $corner $buffers [dict size $levels] [tcl::mathfunc::max {*}$depths] $clears \
      [tcl::mathfunc::min {*}$insert] [tcl::mathfunc::max {*}$insert] \
      [tcl::mathfunc::min {*}$arrive] [tcl::mathfunc::max {*}$arrive] {*}$worst]
  }
}
close $channel
puts [read [set channel [open $report]]]
close $channel
