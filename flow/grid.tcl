# supplies
add_global_connection -net VDD -pin_pattern "^([join $power_pins |])\$" -power
add_global_connection -net VSS -pin_pattern "^([join $ground_pins |])\$" -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# Rails on met1 follow the rows, met4 straps run north to south and met5 straps west to east across
# the whole die, macros included, so that the supply pins sit on their ends at the west and east edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The met5 straps that cross an SRAM land on its met4 supply rails, which run along its short edges.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} \
  -cells [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# supply pins
# Each met5 strap gets a pin of supply_pin_length at both of its ends.
set pin_length [expr {round($supply_pin_length * $dbu)}]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      foreach edge {west east} {
        if {$edge eq "west" && [$wire xMin] == [$die xMin]} {
          set x0 [$wire xMin]
          set x1 [expr {$x0 + $pin_length}]
        } elseif {$edge eq "east" && [$wire xMax] == [$die xMax]} {
          set x1 [$wire xMax]
          set x0 [expr {$x1 - $pin_length}]
        } else {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "no met5 strap of $name reaches the west or east edge"
  }
  puts "supply $name: $pins pins on met5"
}

# supply checks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
