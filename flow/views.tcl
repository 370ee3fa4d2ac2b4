source [file join [file dirname [info script]] common.tcl]
set database $::env(HANDOFF_DB)
set period $::env(HANDOFF_PERIOD)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
if {![string is double -strict $period]} {
  error "no period for the revision: '$period'"
}

# corners: cell library and extraction rules
# The kit's nominal rules have no entry in the flow settings, which extract at two corners only.
set nominal_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set corners [dict create \
  ss_100C_1v60 [list $::env(STD_LIB) [dict get $extraction_rules slow]] \
  tt_025C_1v80 [list $::env(TYPICAL_LIB) $nominal_rules] \
  ff_n40C_1v95 [list $::env(FAST_LIB) [dict get $extraction_rules fast]]]
set modes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set_thread_count $::env(THREADS)

# Reads a mode's committed constraints at the revision's period, on the built clock trees.
# Reads a timing model's text: for each output, the least first entry of the cell_rise tables of
# its arcs from a rising clock edge, in ns.
proc clock_to_output {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set delays [dict create]
  set pin ""
  set output 0
  set edge 0
  set rise 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set output 0
    } elseif {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
      set output 1
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set edge 0
      set rise 0
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
      set edge 1
    } elseif {[regexp {^\s*cell_rise\s*\(} $line]} {
      set rise 1
    } elseif {$rise} {
      set rise 0
      if {!$output || !$edge} {
        continue
      }
      if {![regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)\s*,} $line -> delay]} {
        error "check: unread cell_rise table of $pin in $file: '[string trim $line]'"
      }
      if {![dict exists $delays $pin] || $delay < [dict get $delays $pin]} {
        dict set delays $pin $delay
      }
    }
  }
  return $delays
}

proc read_mode {mode} {
  set ::clk_period $::period
  set ::clock_tree_built 1
  read_checked_sdc [dict get $::modes $mode]
  set_propagated_clock [all_clocks]
}

if {$step eq "layout"} {
  read_db $database

  # netlists
  write_verilog $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_power.v

  # supplies
  # The top level connects to the met5 straps anywhere along them and routes on met5 between them.
  # Each strap becomes a pin in place of its 10 um ends, and the straps and their vias to met4 leave
  # the supply wiring of this session, so that met5 is the one layer that the abstract leaves open.
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getTopLayer] getName] eq "met5"} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "met5"} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        odb::dbSBox_destroy $box
        incr straps
      }
    }
    puts "abstract: [$bterm getName] has $straps met5 straps as pins"
  }

  # abstract
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

} elseif {[regexp {^([a-z]+)_(.+)$} $step -> mode corner]} {
  lassign [dict get $corners $corner] library rules
  read_db $database
  read_liberty $library
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }

  # parasitics
  if {$mode eq "func"} {
    extract_parasitics -ext_model_file $rules
    write_spef $out/${design}_$corner.spef
  }
  read_spef $out/${design}_$corner.spef

  # constraints
  # Sign-off reads each mode at each corner in a session of its own, where the port delays count
  # from the register nearest that corner's mean clock arrival; the written file names that register.
  read_mode $mode
  write_sdc $out/${design}_${mode}_$corner.sdc

  # timing model of the mode, and flat timing beside it
  # The SDC's driving cells stay, since the model's tables came out the same without them.
  write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib
  if {$mode eq "func"} {
    report_checks -path_delay min_max -format end -group_path_count 1
    report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] \
      -format full_clock_expanded -fields {slew capacitance} -digits 4 > $out/$step/inputs.rpt
    report_checks -path_delay max -to [all_outputs] \
      -format full_clock_expanded -fields {slew capacitance} -digits 4 > $out/$step/outputs.rpt
  }

} elseif {$step eq "check"} {
  read_db $database
  read_liberty $::env(STD_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }

  # constraints
  # Every object that the written constraints name must exist with one corner's cells, and the
  # functional clock keeps the revision's period.
  foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
      set_mode ${mode}_$corner
      read_checked_sdc $out/${design}_${mode}_$corner.sdc
      set written [get_property [get_clocks clk] period]
      if {$mode eq "func" && abs($written - $period) > 1e-6} {
        error "check: clk has a period of $written ns in the $mode constraints at $corner, not $period ns"
      }
      puts "check: $mode constraints at $corner read, clk at $written ns"
    }
  }

  # abstract
  read_lef $out/$design.lef
  set master [[ord::get_db] findMaster $design]
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  if {$pins ne [lsort $ports]} {
    error "check: the abstract's signal pins differ from the design's ports"
  }
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "met5"} {
      error "check: the abstract blocks met5"
    }
  }
  if {![llength $supplies]} {
    error "check: the abstract has no supply pins"
  }
  foreach name $supplies {
    set layers {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {"met5" ni $layers} {
      error "check: the abstract's $name has no pin on met5"
    }
  }
  puts "check: abstract has [llength $pins] signal pins and the supplies [lsort $supplies] on met5"

  # timing models
  foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
      set library ${design}_${mode}_$corner
      read_liberty $out/$library.lib
      set model [lsort [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]]
      if {$model ne $pins} {
        error "check: the $mode model's pins at $corner differ from the abstract's"
      }
      set arcs [regexp -all {timing\s*\(\s*\)} [read [set channel [open $out/$library.lib]]]]
      close $channel
      if {!$arcs} {
        error "check: the $mode model at $corner has no timing arcs"
      }
      puts "check: $mode model at $corner has [llength $model] pins and $arcs timing groups"
    }
  }

  # corners of the timing models
  # Each model is written in a session that loads its corner alone. With several corners loaded,
  # a fast model can take the slow corner's delays and hide hold misses at the top, so every
  # output's clock-to-output must rise from the fast model through the typical to the slow one.
  foreach mode [dict keys $modes] {
    set delays [dict create]
    foreach corner [dict keys $corners] {
      dict set delays $corner [clock_to_output $out/${design}_${mode}_$corner.lib]
    }
    lassign [dict keys $corners] slow typical fast
    set compared 0
    dict for {pin late} [dict get $delays $slow] {
      if {![dict exists [dict get $delays $typical] $pin] || ![dict exists [dict get $delays $fast] $pin]} {
        error "check: the $mode models do not all have a clock-to-output arc at $pin"
      }
      set middle [dict get $delays $typical $pin]
      set early [dict get $delays $fast $pin]
      if {!($early < $middle && $middle < $late)} {
        error "check: $pin's clock-to-output in the $mode models is $early, $middle and $late ns\
          at $fast, $typical and $slow, not rising from the fast corner to the slow one"
      }
      incr compared
    }
    if {!$compared} {
      error "check: the $mode models have no clock-to-output arc to compare"
    }
    puts "check: $mode models' clock-to-output rises from $fast through $typical to $slow at $compared outputs"
  }
} else {
  error "unknown step '$step'"
}
