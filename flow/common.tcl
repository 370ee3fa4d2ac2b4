source $::env(SETTINGS)
set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set build $::env(BUILD)

# Loads the libraries and either the synthesized netlist or an earlier stage's database, then the
# functional constraints at the flow's period with scan_en left free, so that repair also sees the
# scan paths and buffers the enable. With the fast corner as well, the slow one stays first, and
# the SRAMs take their only, typical view at both.
proc load_design {source {corners slow}} {
  global design
  set_thread_count $::env(THREADS)
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
  if {$corners eq "slow"} {
    read_liberty $::env(STD_LIB)
    foreach lib $::env(MACRO_LIBS) {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners library [list $::env(STD_LIB) $::env(FAST_LIB)] {
      read_liberty -corner $corner $library
      foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {[file extension $source] ne ".odb"} {
    read_verilog $source
    link_design $design
  }

  set_dont_use [dict keys $::avoided_cells]

  set ::clk_period $::flow_period
  read_checked_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[file extension $source] eq ".odb"} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

# Reads constraints with every object query made strict: a pattern that matches nothing stops the
# stage, where the timer alone would only warn and drop the constraint.
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  namespace eval ::strict_query {}
  foreach query $queries {
    rename ::$query ::strict_query::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::strict_query::QUERY {*}$args]]
      if {"-quiet" in $args || "-of_objects" in $args || ![llength $args]} {
        return $found
      }
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [uplevel 1 [list ::strict_query::QUERY {*}$options [list $pattern]]]]} {
          error "QUERY: '$pattern' in [info script] matches nothing"
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_query::$query ::$query
  }
  if {$failed} {
    return -options $options $message
  }
}

# Stops the stage when timing has an endpoint that no constraint reaches. Once the input delays
# count from a register's clock pin, the timer lists the inputs that the design leaves unread as
# endpoints of their own; those are dropped here.
proc check_constrained {} {
  set report [file join $::build unconstrained.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set lines [split [string trim [read [set channel [open $report]]]] "\n"]
  close $channel
  set block [ord::get_db_block]
  set kept {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    set bterm [$block findBTerm [string trim $line]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [[$bterm getNet] getITermCount] == 0} {
      continue
    }
    lappend kept $line
  }
  if {[llength $kept] > 1 || ([llength $kept] == 1 && ![string match "Warning: There are * unconstrained endpoints." [lindex $kept 0]])} {
    puts [join $lines "\n"]
    error "unconstrained endpoints or unclocked registers, see $report"
  }
}

proc write_stage {stage} {
  global build design
  write_db $build/$stage/$stage.odb
  write_def $build/$stage/$stage.def
}

# The scan twin of a plain flop master (dfrtp_1 to sdfrtp_1), or an empty string.
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {__(e?)df} $name {__s\1df} twin]} {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL"} {
    return ""
  }
  return $found
}

# The floorplan that release 1.1 froze: die, macro places and signal pins, as a dict with the keys
# die {W H}, macro {INSTANCE {ORIENT X Y}} and pin {PORT {LAYER X0 Y0 X1 Y1}}, pins in their order.
proc read_frozen_floorplan {} {
  set file [file join $::flow_dir frozen_floorplan.txt]
  set channel [open $file]
  set frozen [dict create die {} macro {} pin {}]
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      "" - "#" {}
      die { dict set frozen die [lrange $words 1 2] }
      macro { dict set frozen macro [lindex $words 1] [lrange $words 2 4] }
      pin { dict set frozen pin [lindex $words 1] [lrange $words 2 6] }
      default { error "$file: unread line: $line" }
    }
  }
  close $channel
  if {[llength [dict get $frozen die]] != 2 || ![dict size [dict get $frozen pin]]} {
    error "$file holds no die or no pins"
  }
  return $frozen
}

# Places every signal port on its frozen shape, and stops on a port without one or a frozen pin
# without a port.
proc place_frozen_pins {} {
  set frozen [read_frozen_floorplan]
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$bterm getName]
  }
  foreach port $ports {
    if {![dict exists $frozen pin $port]} {
      error "port $port has no frozen pin"
    }
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  dict for {port shape} [dict get $frozen pin] {
    if {$port ni $ports} {
      error "frozen pin $port is no port of the design"
    }
    lassign $shape layer x0 y0 x1 y1
    set bterm [$block findBTerm $port]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
  }
  puts "pins: [llength $ports] placed as frozen"
}

# Gives each signal port a buffer as the only cell on its net where repair left other cells there, as
# it does with the reset pins that it moves next to the port.
proc isolate_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set cells [$net getITerms]
    if {![llength $cells]} {
      continue
    }
    set first [[lindex $cells 0] getInst]
    if {[llength $cells] == 1 && [regexp {__(buf|clkbuf)_} [[$first getMaster] getName]]} {
      continue
    }
    set inner [odb::dbNet_create $block "port_net_$added"]
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    foreach iterm $cells {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "ports: $added buffers added next to ports"
}

# Repairs slew, capacitance and fanout with test_mode free. Under its case analysis the timer holds
# the nets behind the port constant and leaves their slew alone, while sign-off judges it.
proc repair_design_rules {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

# Writes every endpoint's worst setup slack at the slow corner and hold slack at the fast one,
# where under the bound, as lines of side, endpoint and slack.
proc write_endpoint_slacks {file bound} {
  set channel [open $file w]
  foreach {side corner} {max slow min fast} {
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $bound]
    foreach end $ends {
      puts $channel [format "%s\t%s\t%.4f" [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
  }
  close $channel
}
