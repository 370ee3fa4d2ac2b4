source [file join [file dirname [info script]] common.tcl]
load_design $build/floorplan/floorplan.odb

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on port scan_en"
}

# scan twins
# Every flop is replaced by its scan twin under the same name; the twin has the flop's pins and adds
# SCD and SCE. SCE joins scan_en now, SCD is stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[$inst findITerm GATE] ne "NULL"} {
      continue
    }
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# clock gates
# Each gate's test enable holds it open in shift.
set gates 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {[$inst findITerm GATE] eq "NULL" || $sce eq "NULL"} {
    continue
  }
  # through the buffers that synthesis put on scan_en
  set net [$sce getNet]
  for {set depth 0} {$net ne $scan_enable && $net ne "NULL" && $depth < 16} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    set net [[$buffer findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}
puts "scan: $gates clock gates, each open in shift"

global_connect
write_stage swap
