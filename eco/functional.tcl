source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] functional_settings.tcl]
set out $::env(FECO_OUT)
file mkdir $out
set flow_period $eco_period
set ::clock_tree_built 1
load_design $build/eco/eco.odb {slow fast}
set_propagated_clock [all_clocks]
set db [ord::get_db]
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

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $text match slack]} {
    error "no worst slack in '$text'"
  }
  return $slack
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# registers by their RTL names, as synthesis left them with a suffix for the flop's kind
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] match register]} {
    dict lappend registers $register $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "change: no single register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "change: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "change: net [$net getName] has no driver"
}

# The inside net of a port: the output of an input's port buffer, the input of an output's.
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  if {[$net getITermCount] != 1} {
    error "change: port $port does not reach exactly one port buffer"
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  return [pin_net $buffer [expr {[[$::block findBTerm $port] getIoType] eq "INPUT" ? "X" : "A"}]]
}

proc drive {inst} {
  regexp {_([0-9]+)$} [[$inst getMaster] getName] match strength
  return $strength
}

# The copy of a net, through buffers and inverter pairs, whose driver lies nearest a point. A new
# load may lengthen the wire a good deal, so copies with a driver of the smallest size are passed
# over.
proc nearest_copy {net point} {
  set best $net
  set best_distance [expr {[drive [driver $net]] > 1 ? [distance [location [driver $net]] $point] : 1e12}]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName] match kind]} {
        continue
      }
      set copy [pin_net $inst [expr {[string match *inv $kind] ? "Y" : "X"}]]
      set parity [expr {$inverted ^ [string match *inv $kind]}]
      lappend queue [list $copy $parity]
      if {!$parity && [drive $inst] > 1 && [distance [location $inst] $point] < $best_distance} {
        set best $copy
        set best_distance [distance [location $inst] $point]
      }
    }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "change: net $name exists"
  }
  return $net
}

# The reset tree's nets are held against repair; a new load joins one all the same.
proc connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
}

# Slew over the SDC's limit on any pin but the SRAMs' address and mask pins, whose own limit no cell
# meets, stops the stage.
proc check_slew {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set over [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report]
  set pins [lmap {line pin} $over {expr {[string match *u_macro/* $pin] ? [continue] : $pin}}]
  if {[llength $pins]} {
    error "change: slew over the limit at [join $pins {, }]"
  }
}

# endpoints of the change, as setup and hold slack
proc change_slacks {} {
  set figures {}
  foreach name $::change_pins {
    foreach pin {D SCD} {
      set found [get_pins -quiet $name/$pin]
      if {[llength $found]} {
        lappend figures $name/$pin [get_property $found slack_max] [get_property $found slack_min]
      }
    }
  }
  return $figures
}

# start
extract_corners
set start_figures [list [worst_slack max] [worst_slack min]]
puts [format "change: start at %.1f ns, setup %+.3f ns, hold %+.3f ns" $eco_period {*}$start_figures]
write_endpoint_slacks $out/start.tsv 1.0

# objects of the change
set errors_flop [register {u_back.u_egress.cnt_errors[0]}]
set errors_point [location $errors_flop]
set sent [nearest_copy [pin_net [register u_back.u_egress.sent] Q] $errors_point]
set codes [lmap bit {0 1 2} {nearest_copy [pin_net [register "u_back.u_egress.sent_code\[$bit\]"] Q] $errors_point}]
set clear_seen [pin_net [register u_back.u_egress.clear_seen] Q]
set clear_counters [pin_net [register u_regs.cfg_clear_counters] Q]
set core_reset [nearest_copy [pin_net [$block findInst u_core_reset.u_bypass] X] $errors_point]
set data_flops [lmap bit {0 1 2} {register "u_regs.s_axil_rdata\[$bit\]"}]
set data_nets [lmap flop $data_flops {pin_net $flop D}]
set address [lmap bit {2 3 4 5 6 7 8 9 10 11} {port_net "s_axil_araddr\[$bit\]"}]
set read_valid [port_net s_axil_arvalid]
set read_ready [port_net s_axil_arready]
foreach {label net} [list sent $sent clear_seen $clear_seen clear_counters $clear_counters core_reset $core_reset \
    arvalid $read_valid arready $read_ready] {
  puts "change: $label from net [$net getName]"
}
puts "change: sent_code from nets [join [lmap net $codes {$net getName}] ", "]"
set flop_name {u_back.u_egress.error_seen$_SDFFE_PP0P_}
set change_pins [concat [lmap flop $data_flops {$flop getName}] [list $flop_name [$errors_flop getName]]]
set start_change [change_slacks]

# error_seen
# It sits on the clock leaf and the scan chain of ERRORS' lowest bit, ahead of that flop in the
# chain, and takes the core reset from the nearest net of the reset tree.
global_route -start_incremental
set cells {}
set flop [odb::dbInst_create $block [$db findMaster $change_flop_cell] $flop_name]
foreach {role master} $change_cells {
  dict set cells $role [odb::dbInst_create $block [$db findMaster $master] change_$role]
}
set error_seen [new_net u_back.u_egress.error_seen]
foreach role [dict keys $cells] {
  dict set outputs $role [new_net change_${role}_net]
}
proc output {role} {
  return [dict get $::outputs $role]
}
connect [dict get $cells set] [list A1 [lindex $codes 0] A2 [lindex $codes 1] A3 [lindex $codes 2] B1 $sent X [output set]]
connect [dict get $cells clear] [list A $clear_seen B_N $clear_counters X [output clear]]
connect [dict get $cells hold] [list A $error_seen B [output clear] X [output hold]]
connect [dict get $cells next] [list A1 [output set] A2 [output hold] B1 $core_reset X [output next]]
set chain_net [pin_net $errors_flop SCD]
connect $flop [list D [output next] CLK [pin_net $errors_flop CLK] SCE [pin_net $errors_flop SCE] SCD $chain_net \
  Q $error_seen]
connect $errors_flop [list SCD $error_seen]

# reads of ID and STATUS
connect [dict get $cells upper_low] [list A [lindex $address 2] B [lindex $address 3] C [lindex $address 4] \
  D [lindex $address 5] Y [output upper_low]]
connect [dict get $cells upper_high] [list A [lindex $address 6] B [lindex $address 7] C [lindex $address 8] \
  D [lindex $address 9] Y [output upper_high]]
connect [dict get $cells upper] [list A [output upper_low] B [output upper_high] C $read_valid X [output upper]]
connect [dict get $cells read_id] [list A_N [lindex $address 0] B_N [lindex $address 1] C $read_ready \
  D [output upper] X [output read_id]]
connect [dict get $cells read_status] [list A [lindex $address 0] B [lindex $address 1] C $read_ready \
  D [output upper] X [output read_status]]
connect [dict get $cells id_bit0] [list A_N [output read_id] B [lindex $data_nets 0] X [output id_bit0]]
connect [dict get $cells id_bit1] [list A [output read_id] B [lindex $data_nets 1] X [output id_bit1]]
connect [dict get $cells status_bit2] [list A1 [output read_status] A2 $error_seen B1 [lindex $data_nets 2] \
  X [output status_bit2]]
connect [lindex $data_flops 0] [list D [output id_bit0]]
connect [lindex $data_flops 1] [list D [output id_bit1]]
connect [lindex $data_flops 2] [list D [output status_bit2]]
write_db $out/edit.odb

# placement on fill
# Fill cells by row, each run of touching fill cells a place for a new cell. Only the fill cells
# under a new cell are taken out; the rest of each run is filled again after routing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill {}
foreach inst [$block getInsts] {
  if {[string match *__fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y cells_in_row} $fill {
  dict set fill $y [lsort -integer -index 0 $cells_in_row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_on_fill {inst target} {
  global fill rows row_height site_width change_search_rows
  set width [[$inst getMaster] getWidth]
  lassign $target target_x target_y
  set best ""
  foreach y [dict keys $fill] {
    if {abs($y + $row_height / 2 - $target_y) > $change_search_rows * $row_height} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach entry [concat [dict get $fill $y] {{{} 0 {}}}] {
      lassign $entry x w
      if {$x ne "" && $x == $run_end} {
        set run_end [expr {$x + $w}]
        continue
      }
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        set place [expr {min(max($target_x - $width / 2, $run_start), $run_end - $width)}]
        set place [expr {$run_start + (($place - $run_start) / $site_width) * $site_width}]
        set cost [expr {abs($place + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $place $y]
        }
      }
      set run_start $x
      set run_end [expr {$x eq "" ? "" : $x + $w}]
    }
  }
  if {$best eq ""} {
    error "change: no fill wide enough for [$inst getName] near $target"
  }
  lassign $best cost x y
  set kept {}
  foreach entry [dict get $fill $y] {
    lassign $entry fill_x fill_width fill_inst
    if {$fill_x < $x + $width && $fill_x + $fill_width > $x} {
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $entry
    }
  }
  dict set fill $y $kept
  $inst setOrient [dict get $rows $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The target of a new cell is the mean place of the cells that drive its inputs and of those that
# its output drives, among those already placed. Clock and reset tree buffers do not count.
proc target {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced] || [$iterm isOutputSignal] == [$other isOutputSignal]} {
        continue
      }
      lappend points [location $peer]
    }
  }
  if {![llength $points]} {
    error "change: [$inst getName] joins no placed cell"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

set placed {}
place_on_fill $flop $errors_point
lappend placed $flop
foreach role {set clear hold next upper_low upper_high upper read_id read_status id_bit0 id_bit1 status_bit2} {
  set inst [dict get $cells $role]
  place_on_fill $inst [target $inst]
  lappend placed $inst
}
# drive by wire length
# Each new cell takes the size for the span of its output net as placed, and is placed again if
# that size is wider.
foreach inst $placed {
  set points [lmap iterm [[pin_net $inst [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]] getITerms] {location [$iterm getInst]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set size [lindex [lmap {limit size} $change_sizes {expr {$span <= $limit ? $size : [continue]}}] 0]
  regsub {_[0-9]+$} [[$inst getMaster] getName] _$size sized
  puts [format "change: %s drives %.0f um, size %s" [$inst getName] $span $size]
  if {$sized ne [[$inst getMaster] getName]} {
    set target [location $inst]
    $inst swapMaster [$db findMaster $sized]
    place_on_fill $inst $target
  }
}
foreach inst $placed {
  lassign [location $inst] x y
  puts [format "change: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect
write_db $out/place.odb

# routing of every net that a new cell joins
proc route_touched {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer \
    -output_drc $::out/drc.rpt -or_seed $::route_seed -verbose 1
  set violations [regexp -all {violation type} [read [set channel [open $::out/drc.rpt]]]]
  close $channel
  if {$violations} {
    error "change: $violations router violations, see $::out/drc.rpt"
  }
  return [dict keys $nets]
}
set rerouted [route_touched $placed]
puts "change: [llength $rerouted] nets rerouted: [join [lsort $rerouted] {, }]"
write_db $out/route.odb

# timing of the change
extract_corners
write_endpoint_slacks $out/routed.tsv 1.0
check_slew
set routed_change [change_slacks]

# repair at endpoints under the margins
proc remove_delay_cell {inst} {
  set input [pin_net $inst A]
  set output [pin_net $inst X]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
# Hold is mended by endpoint, with the smallest delay cell that lifts it over the margin without
# taking its setup under the setup margin. A setup miss stops the stage.
set repairs {}
foreach line [split [string trim [read [set channel [open $out/routed.tsv]]]] "\n"] {
  lassign [split $line "\t"] side endpoint slack
  if {$side eq "setup" && $slack < $eco_setup_margin} {
    error "change: $endpoint at $slack ns of setup slack, under the margin of $eco_setup_margin ns"
  }
  if {$side eq "hold" && $slack < $eco_hold_margin} {
    lappend repairs [list $endpoint $slack]
  }
}
close $channel
puts "change: [llength $repairs] endpoints under the hold margin"
if {[llength $repairs]} {
  global_route -start_incremental
  set delay_cells {}
  foreach entry $repairs {
    lassign $entry endpoint slack
    set chosen ""
    foreach cell $eco_delay_cells {
      set name change_hold_[llength $delay_cells]_
      set buffer [insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins [get_pins $endpoint] \
        -buffer_name $name -net_name ${name}net]
      set inst [$block findInst [get_full_name $buffer]]
      set loads [lmap iterm [[pin_net $inst X] getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : [$iterm getInst]}}]
      place_on_fill $inst [location [lindex $loads 0]]
      if {[get_property [get_pins $endpoint] slack_max] < $eco_setup_margin} {
        error "change: a delay cell ahead of $endpoint breaks its setup"
      }
      set chosen $inst
      if {[get_property [get_pins $endpoint] slack_min] >= $eco_hold_margin || $cell eq [lindex $eco_delay_cells end]} {
        break
      }
      remove_delay_cell $inst
    }
    lappend delay_cells $chosen
    puts "change: $endpoint from $slack ns of hold with [[$chosen getMaster] getName]"
  }
  global_connect
  lappend rerouted {*}[route_touched $delay_cells]
  set rerouted [lsort -unique $rerouted]
  extract_corners
  write_db $out/repair.odb
}

# fill and checks
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out/antenna.rpt]
set wiring [check_wiring]
puts "change: $antennas antenna violations, $wiring wiring faults"
if {$antennas || $wiring} {
  error "change: the routed design has faults"
}

# end
check_slew
set end_figures [list [worst_slack max] [worst_slack min]]
puts [format "change: end at %.1f ns, setup %+.3f ns, hold %+.3f ns" $eco_period {*}$end_figures]
write_endpoint_slacks $out/end.tsv 1.0
foreach line [split [string trim [read [set channel [open $out/end.tsv]]]] "\n"] {
  lassign [split $line "\t"] side endpoint slack
  if {($side eq "setup" && $slack < $eco_setup_margin) || ($side eq "hold" && $slack < $eco_hold_margin)} {
    error "change: $endpoint ends at $slack ns of $side slack, under the margin"
  }
}
close $channel
set channel [open $out/summary.txt w]
puts $channel [format "period %.1f\nsetup_before %.3f\nhold_before %.3f\nsetup_after %.3f\nhold_after %.3f" \
  $eco_period {*}$start_figures {*}$end_figures]
puts $channel "cells_added [expr {[llength $placed] + [llength $repairs]}]\nnets_rerouted [llength $rerouted]"
foreach {pin setup hold} $start_change {
  puts $channel [format "start %s setup %+.3f hold %+.3f" $pin $setup $hold]
}
foreach {pin setup hold} $routed_change {
  puts $channel [format "routed %s setup %+.3f hold %+.3f" $pin $setup $hold]
}
foreach {pin setup hold} [change_slacks] {
  puts $channel [format "endpoint %s setup %+.3f hold %+.3f" $pin $setup $hold]
}
foreach inst $placed {
  lassign [$inst getLocation] x y
  puts $channel [format "cell %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $channel "rerouted [join [lsort $rerouted] { }]"
close $channel
report_checks -path_delay max -group_path_count 10 -corner slow > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $out/hold.rpt

check_constrained
write_db $out/feco.odb
write_def $out/feco.def
write_verilog $out/$design.v
