# usage: openroad -exit scripts/report_timing.tcl, with TIMING_DEF, TIMING_CORNERS ("NAME LIBERTY" pairs),
# TIMING_SPEF_DIR holding NAME.spef for each corner, TIMING_PERIOD in ns and TIMING_OUT, a folder.
# Writes the worst setup and hold paths of the functional mode at each corner, with a summary line each
# and the total negative slack over all corners.
foreach name {TIMING_DEF TIMING_CORNERS TIMING_SPEF_DIR TIMING_PERIOD TIMING_OUT SDC_FUNC TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "TIMING FAIL: $name is not set"
    exit 1
  }
}

# design at every corner
set corners [dict keys $::env(TIMING_CORNERS)]
define_corners {*}$corners
dict for {corner library} $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $library
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
foreach corner $corners {
  read_spef -corner $corner [file join $::env(TIMING_SPEF_DIR) $corner.spef]
}

# functional mode at the period asked
set ::clock_tree_built 1
set ::clk_period $::env(TIMING_PERIOD)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# paths and summary
proc worst {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end]
  set values [lmap {match value} [regexp -all -inline -- {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set value}]
  if {![llength $values]} {
    puts $text
    error "no $side paths at $corner"
  }
  return [tcl::mathfunc::min {*}$values]
}

file mkdir $::env(TIMING_OUT)
foreach corner $corners {
  puts [format "period %s %-14s setup %+.3f ns, hold %+.3f ns" $::env(TIMING_PERIOD) $corner \
    [worst $corner max] [worst $corner min]]
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} \
    > [file join $::env(TIMING_OUT) $corner.setup.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} \
    > [file join $::env(TIMING_OUT) $corner.hold.rpt]
}
report_tns -max
report_tns -min
