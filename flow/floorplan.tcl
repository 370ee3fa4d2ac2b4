source [file join [file dirname [info script]] common.tcl]
load_design $build/synth/$design.v
set frozen [read_frozen_floorplan]
check_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# area entering placement
# Flops count at the area of the scan twins that replace them after this stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
# outline
# The die is release 1.1's, as given: the macro places and pins below are held to it, and the
# utilization entering placement follows the cell area.
lassign [dict get $frozen die] die_width die_height
set m $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width [expr {$core_y1 - $core_y0}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * ($core_y1 - $core_y0))}]]

# macros
# Each row entry names an SRAM wrapper instance; the macro is the block instance inside it.
proc find_macro {name} {
  set found {}
  foreach inst $::macros {
    if {[string match "*${name}.*" [$inst getName]] || [string match "*${name}/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro row entry $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Signal nets that leave the macro from the pins of one side, in the master's own orientation. The
# port 0 pins lie on its south and west edges, the port 1 pins on its north and east edges.
proc side_nets {inst side} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$nearest eq $side} {
      incr count
    }
  }
  return $count
}

# The macros' supply rails run along their short edges on met4, under the met5 straps, so they may
# only be mirrored, never turned.
set all_rows [list north $north_row $north_orientation south $south_row $south_orientation]
foreach {row names orientation} $all_rows {
  if {$orientation ni {R0 MX MY R180}} {
    error "the $row row is turned $orientation; its supply rails must run north to south"
  }
}
set outer_nets [dict create north 0 south 0]
foreach {row names orientation} $all_rows {
  foreach name $names {
    set inst [find_macro $name]
    dict set row_inst $row $name $inst
    dict set port0_nets $name [side_nets $inst south]
    dict set outer_nets $row [expr {max([dict get $outer_nets $row], [side_nets $inst south])}]
  }
}
if {[llength [dict keys $port0_nets]] != [llength $macros]} {
  error "the macro rows place [llength [dict keys $port0_nets]] of [llength $macros] macros"
}

# The outer channel carries each macro's port 0 nets along its long edge, half of them each way.
foreach row {north south} {
  set nets [dict get $outer_nets $row]
  dict set outer_height $row [expr {max($outer_channel_min, $nets / ($horizontal_tracks_per_um * $channel_track_share))}]
}

# The gap between two macros carries half the port 0 nets of each to the central channel.
proc gap_width {left right} {
  set nets [expr {([dict get $::port0_nets $left] + [dict get $::port0_nets $right]) / 2.0}]
  return [expr {max($::gap_min, $nets / ($::vertical_tracks_per_um * $::channel_track_share))}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

foreach {row names orientation} $all_rows {
  set widths {}
  foreach name $names {
    set master [[dict get $row_inst $row $name] getMaster]
    lappend widths [expr {[$master getWidth] / double($dbu)}]
  }
  set gaps {}
  foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
    lappend gaps [gap_width $left $right]
  }
  set used [expr {$edge_gap_min + [tcl::mathop::+ {*}$widths] + [tcl::mathop::+ {*}$gaps] + $east_corridor_min}]
  set spare [expr {$core_width - $used}]
  if {$spare < 0} {
    error [format "the $row row needs %.1f um of the %.1f um core width" $used $core_width]
  }

  # spare width goes to the gaps and the east corridor alike
  set share [expr {$spare / ([llength $gaps] + 1)}]
  set x [expr {$core_x0 + $edge_gap_min}]
  foreach name $names width $widths gap [concat $gaps 0] {
    set inst [dict get $row_inst $row $name]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$row eq "north"} {
      set top [expr {$core_y1 - [dict get $outer_height north]}]
      set top [expr {floor(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    } else {
      set top [expr {$core_y0 + [dict get $outer_height south] + $height}]
      set top [expr {ceil(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    }
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set y [snap [expr {$top - $height}] 0.005]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-14s %-36s %s at %.2f %.2f" $name [$inst getName] $orientation $x $y]
    set x [expr {$x + $width + $gap + ($gap > 0 ? $share : 0)}]
  }
}

# macro legality, and the places of release 1.1
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $frozen macro $name]} {
    error "$name has no frozen place"
  }
  lassign [dict get $frozen macro $name] orient x y
  set place [$inst getLocation]
  if {[$inst getOrient] ne [dict get {N R0 FS MX FN MY S R180} $orient] ||
      [lindex $place 0] != round($x * $dbu) || [lindex $place 1] != round($y * $dbu)} {
    error [format "%s lies at %.3f %.3f %s, not at the frozen %.3f %.3f %s" $name \
      [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] [$inst getOrient] $x $y $orient]
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "[$inst getName] is turned [$inst getOrient]; its supply rails must run north to south"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# channel mouths
# The placer would fill the gaps between macros, and global routing then overflows where they open
# into the central channel, so the gaps and their mouths get soft blockages.
foreach {row names orientation} $all_rows {
  foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
    set left_box [[dict get $row_inst $row $left] getBBox]
    set right_box [[dict get $row_inst $row $right] getBBox]
    set x0 [expr {[$left_box xMax] / double($dbu)}]
    set x1 [expr {[$right_box xMin] / double($dbu)}]
    if {$row eq "north"} {
      set y0 [expr {min([$left_box yMin], [$right_box yMin]) / double($dbu) - $mouth_depth}]
      set y1 [expr {max([$left_box yMax], [$right_box yMax]) / double($dbu)}]
    } else {
      set y0 [expr {min([$left_box yMin], [$right_box yMin]) / double($dbu)}]
      set y1 [expr {max([$left_box yMax], [$right_box yMax]) / double($dbu) + $mouth_depth}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# rows and taps
# Rows stop macro_halo short of every macro, so that no cell blocks a macro pin.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, as release 1.1 placed them
place_frozen_pins

# power grid
source [file join [file dirname [info script]] grid.tcl]

write_stage floorplan
