source [file join [file dirname [info script]] .. flow common.tcl]
set database $::env(TRACE_DB)
set spef_dir $::env(TRACE_SPEF_DIR)
set period $::env(TRACE_PERIOD)
set from $::env(TRACE_FROM)
set to $::env(TRACE_TO)
set report $::env(TRACE_REPORT)

# design at the slow and fast corners, on the flow's own extraction
foreach corner {slow fast} {
  if {![file exists $spef_dir/$corner.spef]} {
    error "path trace: no parasitics $spef_dir/$corner.spef beside the database"
  }
}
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

# ends of the path
set port [get_ports -quiet $from]
if {[llength $port] != 1} {
  error "path trace: '$from' names [llength $port] ports"
}
set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $to]]
if {[llength $endpoint] != 1} {
  error "path trace: '$to' names [llength $endpoint] pins"
}
set endpoint_name [get_full_name $endpoint]
set endpoint_cell [string range $endpoint_name 0 [string last / $endpoint_name]-1]

# The timer's own report of the path, read back line by line: the clock path to the pin that the
# input delay counts from, the data path with each pin's slew and delay and each driver's load and
# fanout, and the capture side.
proc trace_path {name} {
  global port endpoint endpoint_cell period report
  set ends [find_timing_paths -from $port -to $endpoint -corner slow -path_delay max]
  if {![llength $ends]} {
    error "path trace: no path from [get_full_name $port] to [get_full_name $endpoint] at the slow corner"
  }
  set file [file rootname $report].$name.txt
  report_checks -from $port -to $endpoint -corner slow -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 4 > $file
  set text [read [set channel [open $file]]]
  close $channel
  file delete $file

  set path [dict create text $text slack [get_property [lindex $ends 0] slack] stages {}]
  set side launch
  set last_clock_pin ""
  set stage {}
  foreach line [split $text "\n"] {
    if {$side eq "launch" && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?input external delay} $line -> delay time]} {
      if {$last_clock_pin eq ""} {
        error "path trace: the input delay of [get_full_name $port] counts from no register clock pin"
      }
      dict set path reference [lindex $last_clock_pin 0]
      dict set path reference_latency [lindex $last_clock_pin 1]
      dict set path input_delay $delay
      dict set path launch $time
      set side data
    } elseif {$side eq "data" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set path arrival $time
      dict lappend path stages $stage
      set side capture
    } elseif {$side eq "capture" && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> value]} {
      dict set path uncertainty [expr {-$value}]
      if {[lindex $last_clock_pin 0] ne "$endpoint_cell/CLK"} {
        error "path trace: the capture clock reaches [lindex $last_clock_pin 0], not $endpoint_cell/CLK"
      }
      dict set path capture_latency [expr {[lindex $last_clock_pin 1] - $period}]
    } elseif {$side eq "capture" && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> value]} {
      dict set path pessimism $value
    } elseif {$side eq "capture" && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> value]} {
      dict set path setup [expr {-$value}]
    } elseif {$side eq "capture" && [regexp {^\s+(-?[0-9.]+)\s+data required time} $line -> time]} {
      dict set path required $time
      set side done
    } elseif {[regexp {^\s+([0-9]+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line \
                 -> fanout load slew delay time pin master]} {
      if {$side eq "data"} {
        if {![llength $stage]} {
          set stage {"" - 0.0}
        }
        lappend stage $pin $master $delay $slew $fanout $load
        dict lappend path stages $stage
        set stage {}
      }
    } elseif {[regexp {^\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> slew delay time pin master]} {
      set last_clock_pin [list $pin $time]
      if {$side eq "data"} {
        set stage [list $pin $slew $delay]
      }
    }
  }
  foreach key {reference arrival uncertainty capture_latency setup required} {
    if {![dict exists $path $key]} {
      error "path trace: no $key in the timer's report of the path\n$text"
    }
  }
  if {![dict exists $path pessimism]} {
    dict set path pessimism 0.0
  }
  if {[llength [dict get $path stages]] < 2} {
    error "path trace: the timer's report of the path has no stages\n$text"
  }
  return $path
}

set path [trace_path derated]

# The data path counted from the port, and the time left for it once the input delay, the clock
# uncertainty, the setup time and the skew from the reference register are taken off the period.
set data_path [expr {[dict get $path arrival] - [dict get $path launch]}]
set skew [expr {[dict get $path reference_latency] - [dict get $path capture_latency] - [dict get $path pessimism]}]
set allowed [expr {$period - [dict get $path input_delay] - [dict get $path uncertainty] - [dict get $path setup] - $skew}]
set slack [dict get $path slack]
if {abs($allowed - $data_path - $slack) > 0.002} {
  error "path trace: the parts of the path add to [format %.4f [expr {$allowed - $data_path}]], the timer gives $slack"
}

# pins and wires from the database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc micron {value} {
  global dbu
  format %.1f [expr {$value / $dbu}]
}

proc db_pin {pin} {
  global block
  set split [string last / $pin]
  if {$split < 0} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "path trace: no port $pin in the database"
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "path trace: port $pin has no placed pin"
    }
    return [list [$bterm getNet] $x $y]
  }
  set inst [$block findInst [string range $pin 0 $split-1]]
  if {$inst eq "NULL"} {
    error "path trace: no instance for $pin in the database"
  }
  set iterm [$inst findITerm [string range $pin $split+1 end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "path trace: no connected pin $pin in the database"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [$iterm getNet] $x $y]
}

proc cell_middle {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "path trace: no instance $name in the database"
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stages
# Each stage is a driver, its net and the next pin on the path. The port's own stage stands for the
# driving cell of the constraints.
lassign [db_pin [get_full_name $port]] port_net port_x port_y
set rows {}
set span 0
set wire_total 0
set cell_delay 0.0
set wire_delay 0.0
set stages [dict get $path stages]
for {set index 0} {$index < [llength $stages] - 1} {incr index} {
  lassign [lindex $stages $index] input input_slew input_delay output master delay slew fanout load
  lassign [lindex $stages $index+1] next
  lassign [db_pin $output] net x y
  lassign [db_pin $next] next_net next_x next_y
  if {$net ne $next_net} {
    error "path trace: $output and $next are not on one net in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "path trace: net [$net getName] from $output has no routed wire"
  }
  set length [$wire getLength]
  set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
  set span [expr {$span + $step}]
  set wire_total [expr {$wire_total + $length}]
  set cell_delay [expr {$cell_delay + $delay}]
  set wire_delay [expr {$wire_delay + $input_delay}]
  if {$input ne ""} {
    set cell [string range $output 0 [string last / $output]-1]
    lassign [cell_middle $cell] cell_x cell_y
  } else {
    set cell $output
    set input_slew -
    set cell_x $x
    set cell_y $y
  }
  set drive [expr {[regexp {_([0-9]+)$} $master -> strength] ? $strength : "-"}]
  lappend rows [list $cell [regsub {^sky130_fd_sc_hd__} $master ""] $drive $input_slew $delay $slew $fanout \
    [format %.2f [expr {$load * 1000}]] [micron $length] [micron $step] [micron $cell_x] [micron $cell_y] \
    [micron [expr {abs($cell_x - $port_x) + abs($cell_y - $port_y)}]] [$net getName]]
}
lassign [lindex $stages end] input input_slew input_delay
set wire_delay [expr {$wire_delay + $input_delay}]
if {abs($cell_delay + $wire_delay - $data_path) > 0.002} {
  error "path trace: the stages add to [format %.4f [expr {$cell_delay + $wire_delay}]] ns, the data path is $data_path ns"
}
lassign [cell_middle $endpoint_cell] end_x end_y
set cells [lmap row [lrange $rows 1 end] {lindex $row 0}]
set xs [lmap row $rows {lindex $row 10}]
set ys [lmap row $rows {lindex $row 11}]
set farthest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 12}]]

# worst setup of the endpoint from any start, and the worst hold from the port at the fast corner
set worst_end [lindex [find_timing_paths -to $endpoint -corner slow -path_delay max] 0]
set hold_ends [find_timing_paths -from $port -corner fast -path_delay min -group_path_count 1]
if {$worst_end eq "" || ![llength $hold_ends]} {
  error "path trace: no worst setup path to $endpoint_name or no hold path from [get_full_name $port]"
}
set hold_end [lindex $hold_ends 0]
set hold_cells {}
foreach point [get_property $hold_end points] {
  set pin [get_full_name [get_property $point pin]]
  if {[regexp {^(.*)/[A-Z_0-9]+$} $pin -> cell] && [set inst [$block findInst $cell]] ne "NULL" &&
      [lsearch -exact [lmap item $hold_cells {lindex $item 0}] $cell] < 0} {
    lappend hold_cells [list $cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]]
  }
}

# The clock latencies again without the derates, to part the skew into the trees' own difference
# and the on-chip variation that the derates put on two paths with no common part.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [trace_path nominal]

# report
set channel [open $report w]
puts $channel "path from [get_full_name $port] to $endpoint_name at $period ns, slow corner"
puts $channel "database $database"
puts $channel "parasitics [file join $spef_dir slow.spef]"
puts $channel ""
puts $channel "budget                                    ns"
foreach {label value} [list \
    "period" $period \
    "input delay" [dict get $path input_delay] \
    "clock uncertainty" [dict get $path uncertainty] \
    "setup time of the endpoint" [dict get $path setup] \
    "reference clock latency (late)" [dict get $path reference_latency] \
    "endpoint clock latency (early)" [dict get $path capture_latency] \
    "clock reconvergence credit" [dict get $path pessimism] \
    "skew from the reference" $skew \
    "time for the data path" $allowed \
    "data path from the port" $data_path \
    "  in cells and the port's drive" $cell_delay \
    "  in wire delay to the pins" $wire_delay \
    "slack" $slack] {
  puts $channel [format "%-36s %9.3f" $label $value]
}
puts $channel [format "%-36s %s" "reference register clock pin" [dict get $path reference]]
puts $channel [format "%-36s %9.3f" "reference clock latency, no derate" [dict get $nominal reference_latency]]
puts $channel [format "%-36s %9.3f" "endpoint clock latency, no derate" [dict get $nominal capture_latency]]
puts $channel [format "%-36s %9.3f" "skew from the derates" \
  [expr {$skew - [dict get $nominal reference_latency] + [dict get $nominal capture_latency] + [dict get $nominal pessimism]}]]
puts $channel [format "%-36s %9.3f from %s" "worst setup slack of the endpoint" [get_property $worst_end slack] \
  [get_full_name [get_property $worst_end startpoint]]]
puts $channel [format "%-36s %9.3f at %s" "worst hold slack from the port (fast)" [get_property $hold_end slack] \
  [get_full_name [get_property $hold_end endpoint]]]
puts $channel "cells on that hold path: [join [lmap item $hold_cells {join $item " "}] {, }]"
puts $channel ""
puts $channel "stages (slew and delay in ns, load in fF, lengths and places in um; the wire is the routed length of the net)"
puts $channel [format "%-36s %-14s %5s %8s %8s %8s %6s %8s %8s %8s %8s %8s %8s  %s" \
  cell type drive in_slew delay out_slew fanout load wire to_next x y from_port net]
foreach row $rows {
  puts $channel [format "%-36s %-14s %5s %8s %8.4f %8.4f %6d %8s %8s %8s %8s %8s %8s  %s" {*}$row]
}
puts $channel [format "%-36s %-14s %5s %8.4f %8.4f" $endpoint_cell [regsub {^sky130_fd_sc_hd__} \
  [[[$block findInst $endpoint_cell] getMaster] getName] ""] - $input_slew $input_delay]
puts $channel ""
puts $channel "placement"
puts $channel [format "%-36s %8s %8s" "port pin" [micron $port_x] [micron $port_y]]
puts $channel [format "%-36s %8s %8s %8s from the port" "endpoint $endpoint_cell" [micron $end_x] [micron $end_y] \
  [micron [expr {abs($end_x - $port_x) + abs($end_y - $port_y)}]]]
puts $channel [format "%-36s %8s" "cells on the path" [llength $cells]]
puts $channel [format "%-36s %8s to %s, %s to %s" "path spans x, y (port included)" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
puts $channel [format "%-36s %8s" "farthest cell from the port" $farthest]
puts $channel [format "%-36s %8s" "pin to pin, summed over stages" [micron $span]]
puts $channel [format "%-36s %8s" "routed wire of the path's nets" [micron $wire_total]]
puts $channel ""
puts $channel "timer report"
puts $channel [dict get $path text]
close $channel
puts [format "path trace: %s to %s at %s ns, slack %+.3f, data path %.3f of %.3f ns, report %s" \
  [get_full_name $port] $endpoint_name $period $slack $data_path $allowed $report]
