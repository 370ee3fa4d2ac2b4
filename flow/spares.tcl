# row segments by their lower edge, each as {x0 x1 orientation}
proc spare_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# The orientation of the row segment that holds x0 to x1 at the lower edge y, or an empty string.
proc spare_row_at {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment left right orientation
    if {$left <= $x0 && $x1 <= $right} {
      return $orientation
    }
  }
  return ""
}

# The cells of one cluster as lines of {kind index master} of about equal width, with the tie cell
# in the middle of the first line so that its nets stay short.
proc spare_lines {count} {
  set db [ord::get_db]
  set cells {}
  set total 0
  foreach {kind master number} $::spare_mix {
    for {set index 0} {$index < $number} {incr index} {
      lappend cells [list $kind $index [$db findMaster $master]]
      incr total [[$db findMaster $master] getWidth]
    }
  }
  set target [expr {$total / double($count)}]
  set lines {}
  set line {}
  set width 0
  foreach cell $cells {
    set cell_width [[lindex $cell 2] getWidth]
    if {[llength $lines] < $count - 1 && [llength $line] && $width + $cell_width / 2.0 > $target} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $cell
    incr width $cell_width
  }
  lappend lines $line
  set first [lindex $lines 0]
  lset lines 0 [linsert $first [expr {[llength $first] / 2}] [list tie 0 [$db findMaster $::tie_cell]]]
  return $lines
}

# The unit of an instance, the first level of its name, or top.
proc spare_unit {name} {
  return [expr {[regexp {^([^./]+)[./]} $name -> unit] ? $unit : "top"}]
}

# The reach of a unit from the first pattern of spare_reach that matches it.
proc spare_reach_of {unit} {
  foreach {pattern reach} $::spare_reach {
    if {[string match $pattern $unit]} {
      return $reach
    }
  }
  error "spares: no reach for unit $unit"
}

# Clock domain of every flip-flop as a dict of instance and clock port, followed from each clock
# port through buffers and clock gates, and the root net of each port, the last net before the
# first cell other than a buffer.
proc spare_clock_domains {} {
  set block [ord::get_db_block]
  set domains [dict create]
  set roots [dict create]
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set net [[$block findBTerm $port] getNet]
    while {[llength [set loads [$net getITerms]]] == 1 &&
           [regexp {__(buf|clkbuf)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    dict set roots $port $net
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {__(buf|clkbuf)_} $master]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {$pin in {CLK CLK_N} && [[$inst getMaster] isSequential]} {
          dict set domains [$inst getName] $port
        }
      }
    }
  }
  return [list $domains $roots]
}

# Offsets up to a distance, nearest first, as {distance dx dy}.
proc spare_offsets {search row step} {
  set offsets {}
  for {set dy [expr {-$search / $row * $row}]} {$dy <= $search} {incr dy $row} {
    for {set dx [expr {-$search / $step * $step}]} {$dx <= $search} {incr dx $step} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  return [lsort -integer -index 0 $offsets]
}

# The free footprint nearest a point as {x0 y0 x1 y1 orientations}, or an empty string. A
# footprint is free on rows, clear of hard blockages and a footprint away from other clusters.
proc spare_spot {layout clusters target_x target_y offsets} {
  dict with layout {}
  foreach offset $offsets {
    lassign $offset distance dx dy
    set x [expr {$core_x + ($target_x + $dx - $width / 2 - $core_x) / $site * $site}]
    set y [expr {$core_y + ($target_y + $dy - $height / 2 - $core_y) / $row * $row}]
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    set orientations {}
    for {set line 0} {$line < $lines} {incr line} {
      lappend orientations [spare_row_at $rows [expr {$y + $line * $row}] $x $x1]
    }
    if {"" in $orientations} {
      continue
    }
    set free 1
    foreach box $blockages {
      lassign $box left bottom right top
      if {$x < $right && $left < $x1 && $y < $top && $bottom < $y1} {
        set free 0
        break
      }
    }
    foreach cluster $clusters {
      lassign $cluster left bottom right top
      if {$x < $right + $width && $left < $x1 + $width && $y < $top + $row && $bottom < $y1 + $row} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x $y $x1 $y1 $orientations]
    }
  }
  return ""
}

# Clusters of spare cells for metal-only changes, placed by a greedy cover of the placed cells, the
# port buffers and the rows. The cells are placed side by side and legalized later with the rest.
proc place_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set rows [spare_rows $block]

  # Soft blockages keep global placement out of the macro channels, where repair still puts cells.
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # footprint, with a free site on each side for the tie cell's padding
  set lines [spare_lines $::spare_cluster_lines]
  set footprint_width 0
  foreach line $lines {
    set width [expr {2 * $site_width}]
    foreach cell $line {
      incr width [[lindex $cell 2] getWidth]
    }
    set footprint_width [expr {max($footprint_width, $width)}]
  }
  set footprint_height [expr {[llength $lines] * $row_height}]

  # Spare flops are clocked from the start, so that a metal change touches no clock net. They go on
  # the root net of their clock, and the tree builder hangs them on an ungated leaf. A unit whose
  # flops are all on one clock needs spare flops of that clock. Other units and the top level,
  # which the flow's own buffers fill, take either, and clusters that serve only them take the
  # clock of most flops.
  lassign [spare_clock_domains] domains roots
  set clocks [dict keys $roots]
  set unit_clocks [dict create]
  set flop_counts [dict create]
  dict for {name port} $domains {
    dict set unit_clocks [spare_unit $name] $port 1
    dict incr flop_counts $port
  }
  set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
  set needs [dict create]
  dict for {unit ports} $unit_clocks {
    if {$unit ne "top" && [dict size $ports] == 1} {
      dict set needs $unit [dict keys $ports]
    }
  }

  # cells to reach, merged into bins of 10 um by the clock they need, at the tightest reach
  # Global placement leaves some cells on the macros. Each is taken at the nearest edge of the
  # macro's halo, where legalization will put it.
  set halo [expr {round($::macro_halo * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  set reaches [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $::tap_cell} {
      continue
    }
    set box [$inst getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      lassign $macro left bottom right top
      if {$left < $cell_x && $cell_x < $right && $bottom < $cell_y && $cell_y < $top} {
        set edges [list [list [expr {$cell_x - $left}] $left $cell_y] [list [expr {$right - $cell_x}] $right $cell_y] \
          [list [expr {$cell_y - $bottom}] $cell_x $bottom] [list [expr {$top - $cell_y}] $cell_x $top]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance cell_x cell_y
        break
      }
    }
    set unit [spare_unit [$inst getName]]
    if {![dict exists $reaches $unit]} {
      dict set reaches $unit [expr {round([spare_reach_of $unit] * $dbu)}]
    }
    set reach [dict get $reaches $unit]
    set need [expr {[dict exists $needs $unit] ? [dict get $needs $unit] : "any"}]
    set key [list [expr {$cell_x / $bin}] [expr {$cell_y / $bin}] $need]
    if {![dict exists $bins $key] || $reach < [dict get $bins $key]} {
      dict set bins $key $reach
    }
  }

  # Repair and the clock tree still add buffers, in the macro channels and wherever a long net
  # runs, so every bin of the rows counts as one of the top level.
  set reach [expr {round([spare_reach_of top] * $dbu)}]
  dict for {row_y segments} $rows {
    foreach segment $segments {
      lassign $segment left right
      for {set bin_x [expr {$left / $bin}]} {$bin_x <= $right / $bin} {incr bin_x} {
        set key [list $bin_x [expr {$row_y / $bin}] any]
        if {![dict exists $bins $key]} {
          dict set bins $key $reach
        }
      }
    }
  }
  set points {}
  set ratios {}
  dict for {key reach} $bins {
    lassign $key bin_x bin_y need
    lappend points [list [expr {$bin_x * $bin + $bin / 2}] [expr {$bin_y * $bin + $bin / 2}] $reach \
      [expr {$need eq "any" ? $clocks : [list $need]}]]
    lappend ratios inf
  }

  # The distance to a cluster counts to its far corner, so that every kind in it is within it.
  set spread [expr {($footprint_width + $footprint_height) / 2}]
  set share $::spare_cover_share
  set layout [dict create core_x [$core xMin] core_y [$core yMin] site $site_width row $row_height \
    width $footprint_width height $footprint_height lines [llength $lines] rows $rows blockages $blockages]
  set near [spare_offsets [expr {round(30 * $dbu)}] $row_height [expr {2 * $site_width}]]
  set far [spare_offsets [expr {round(150 * $dbu)}] $row_height [expr {10 * $site_width}]]

  # Aims on a 20 um grid over the core, each with the bins that a cluster there would cover, and
  # for each clock the count of those that a cluster of that clock serves.
  set grid [expr {round(20 * $dbu)}]
  set columns [expr {([$core xMax] - [$core xMin]) / $grid + 1}]
  set aim_rows [expr {([$core yMax] - [$core yMin]) / $grid + 1}]
  set scores [dict create]
  foreach clock $clocks {
    dict set scores $clock [lrepeat [expr {$columns * $aim_rows}] 0]
  }
  set covers {}
  foreach point $points {
    lassign $point point_x point_y reach served
    set radius [expr {$share * $reach - $spread}]
    set column [expr {($point_x - [$core xMin]) / $grid}]
    set aim_row [expr {($point_y - [$core yMin]) / $grid}]
    set steps [expr {int($radius / $grid) + 1}]
    set aims {}
    for {set i [expr {max(0, $column - $steps)}]} {$i <= min($columns - 1, $column + $steps)} {incr i} {
      for {set j [expr {max(0, $aim_row - $steps)}]} {$j <= min($aim_rows - 1, $aim_row + $steps)} {incr j} {
        if {abs([$core xMin] + $i * $grid - $point_x) + abs([$core yMin] + $j * $grid - $point_y) <= $radius} {
          lappend aims [expr {$j * $columns + $i}]
        }
      }
    }
    foreach clock $served {
      set counts [dict get $scores $clock]
      dict set scores $clock {}
      foreach aim $aims {
        lset counts $aim [expr {[lindex $counts $aim] + 1}]
      }
      dict set scores $clock $counts
    }
    lappend covers $aims
  }

  # Each cluster takes in the bin farthest from every cluster that serves it, counted in its
  # reach. Until every bin is covered, it goes to the free spot by the aim that covers that bin
  # and most bins still open, and then to the free spot nearest the bin.
  set clusters {}
  set covered_at 0
  set open [llength $points]
  while {[llength $clusters] < $::spare_clusters} {
    set worst -1
    set worst_ratio -1
    set index 0
    foreach ratio $ratios {
      if {$ratio > $worst_ratio} {
        set worst $index
        set worst_ratio $ratio
      }
      incr index
    }
    lassign [lindex $points $worst] target_x target_y target_reach served
    set found ""
    if {$worst_ratio > $share} {
      set aims {}
      foreach clock $served {
        set counts [dict get $scores $clock]
        foreach aim [lindex $covers $worst] {
          lappend aims [list $aim $clock [lindex $counts $aim]]
        }
      }
      foreach entry [lsort -integer -decreasing -index 2 $aims] {
        lassign $entry aim clock
        set aim_x [expr {[$core xMin] + $aim % $columns * $grid}]
        set aim_y [expr {[$core yMin] + $aim / $columns * $grid}]
        set found [spare_spot $layout $clusters $aim_x $aim_y $near]
        if {$found ne ""} {
          lassign $found x y x1 y1
          set center_x [expr {($x + $x1) / 2}]
          set center_y [expr {($y + $y1) / 2}]
          if {abs($center_x - $target_x) + abs($center_y - $target_y) + $spread <= $share * $target_reach} {
            break
          }
          set found ""
        }
      }
    }
    if {$found eq ""} {
      set clock [expr {$main_clock in $served ? $main_clock : [lindex $served 0]}]
      set found [spare_spot $layout $clusters $target_x $target_y $far]
      if {$found eq ""} {
        error "spares: no free spot within 150 um of [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]"
      }
    }
    lappend found $clock
    lappend clusters $found

    lassign $found x y x1 y1
    set center_x [expr {($x + $x1) / 2}]
    set center_y [expr {($y + $y1) / 2}]
    set index 0
    foreach point $points ratio $ratios {
      lassign $point point_x point_y reach served
      if {$clock in $served} {
        set new [expr {(abs($point_x - $center_x) + abs($point_y - $center_y) + $spread) / double($reach)}]
        if {$new < $ratio} {
          lset ratios $index $new
          if {$ratio > $share && $new <= $share} {
            incr open -1
            foreach counted $served {
              set counts [dict get $scores $counted]
              dict set scores $counted {}
              foreach aim [lindex $covers $index] {
                lset counts $aim [expr {[lindex $counts $aim] - 1}]
              }
              dict set scores $counted $counts
            }
          }
        }
      }
      incr index
    }
    if {!$open && !$covered_at} {
      set covered_at [llength $clusters]
    }
  }
  set worst_ratio [tcl::mathfunc::max {*}$ratios]
  puts [format "spares: %d clusters cover %d bins within %.2f of their reach, the first %d within %.2f" \
    [llength $clusters] [llength $points] $worst_ratio $covered_at $share]
  if {$worst_ratio > 1} {
    error "spares: $::spare_clusters clusters leave cells at [format %.2f $worst_ratio] of their reach"
  }

  set names {}
  set flops {}
  set tie_nets {}
  set counted [dict create]
  set index 0
  foreach cluster $clusters {
    lassign $cluster x y x1 y1 orientations domain
    dict incr counted $domain

    # cells, inputs on the cluster's low net, flop resets on its high net
    set prefix "${::spare_prefix}C${index}_"
    set low [odb::dbNet_create $block "${prefix}low"]
    set high [odb::dbNet_create $block "${prefix}high"]
    foreach line $lines orientation $orientations {
      set cell_x [expr {$x + $site_width}]
      foreach cell $line {
        lassign $cell kind number master
        set name [expr {$kind eq "tie" ? "${prefix}tie" : "$prefix${kind}_$number"}]
        set inst [odb::dbInst_create $block $master $name]
        if {$kind eq "tie"} {
          [$inst findITerm LO] connect $low
          [$inst findITerm HI] connect $high
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch -- [[$iterm getMTerm] getName] {
            CLK { $iterm connect [dict get $roots $domain] }
            RESET_B { $iterm connect $high }
            default { $iterm connect $low }
          }
        }
        $inst setOrient $orientation
        $inst setLocation $cell_x $y
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [$master getWidth]}]
        if {[$master isSequential]} {
          lappend flops $name
        } else {
          lappend names $name
        }
      }
      incr y $row_height
    }
    lappend tie_nets "${prefix}low" "${prefix}high"
    incr index
  }

  # A dont_touch flop stops the tree builder, so the spare flops get theirs behind it.
  set_dont_touch [get_cells $names]
  set_dont_touch [get_nets $tie_nets]

  puts "spares: [llength $clusters] clusters of [expr {([llength $names] + [llength $flops]) / [llength $clusters]}] cells,\
    [llength $flops] flops clocked by [join [lmap {port count} $counted {list $port $count}] {, }] clusters"
  dict for {port net} $roots {
    puts "spares: $port flops on [$net getName]"
  }
}

# The spare flops, marked dont_touch once the clock tree stands.
proc hold_spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops [$inst getName]
    }
  }
  set_dont_touch [get_cells $flops]
  puts "spares: [llength $flops] flops kept under dont_touch"
}
