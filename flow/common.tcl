source $::env(SETTINGS)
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

# Pins by edge: ingress west and egress east, both beside the central channel between the macro
# rows; configuration, clocks and resets north; test south.
proc place_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set north_bottom [[$block getCoreArea] yMax]
  set south_top [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  }
  set central "[expr {$south_top / double($dbu) + 10}]-[expr {$north_bottom / double($dbu) - 10}]"
  set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:$central
  set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:$central
  set_io_pin_constraint -pin_names [get_ports {s_axil_* clk cfg_clk rst_n cfg_rst_n}] -region top:*
  set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:*
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical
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
