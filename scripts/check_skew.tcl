# usage: openroad -exit scripts/check_skew.tcl, with SKEW_DEF, SKEW_CORNERS ("NAME LIBERTY" pairs),
# SKEW_ALLOWANCE in ns, and SKEW_SPEF_DIR holding NAME.spef for each corner; without it, wires are
# estimated from the placement by the platform's layer values. Fails where the mean clock arrivals at the registers of clk and cfg_clk lie
# further apart than the allowance at any corner.
proc fail {message} {
  puts "SKEW FAIL: $message"
  exit 1
}

foreach name {SKEW_DEF SKEW_CORNERS SKEW_ALLOWANCE SDC_FUNC TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set allowance $::env(SKEW_ALLOWANCE)
set spef_dir [expr {[info exists ::env(SKEW_SPEF_DIR)] ? $::env(SKEW_SPEF_DIR) : ""}]

# design at every corner
set corners [dict keys $::env(SKEW_CORNERS)]
define_corners {*}$corners
dict for {corner library} $::env(SKEW_CORNERS) {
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
if {![file exists $::env(SKEW_DEF)]} {
  fail "no layout $::env(SKEW_DEF)"
}
read_def $::env(SKEW_DEF)

# parasitics
if {$spef_dir ne ""} {
  foreach corner $corners {
    set spef [file join $spef_dir $corner.spef]
    if {![file exists $spef]} {
      fail "no parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# mean arrivals
set failed 0
foreach corner $corners {
  set core [mean_clock_arrival clk $corner]
  set config [mean_clock_arrival cfg_clk $corner]
  if {$core == 0.0 || $config == 0.0} {
    fail "no clock tree reaches the registers of clk or cfg_clk"
  }
  set gap [expr {$config - $core}]
  set verdict [expr {abs($gap) <= $allowance ? "ok" : "over"}]
  puts [format "%-14s clk %.3f ns, cfg_clk %.3f ns, apart %+.3f ns (allowance %.3f) %s" \
    $corner $core $config $gap $allowance $verdict]
  if {$verdict ne "ok"} {
    set failed 1
  }
}
if {$failed} {
  fail "the trees of clk and cfg_clk lie further apart than $allowance ns"
}
puts "SKEW PASS"
