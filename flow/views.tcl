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
} else {
  error "unknown step '$step'"
}
