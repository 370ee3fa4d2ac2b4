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
# in the middle of the first line so that its net stays short.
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

# Clusters of spare cells for metal-only changes, one at each point of a grid centred on the core.
# A point whose cluster would leave the rows, which stop at the macro halos, or touch a placement
# blockage is skipped. The cells are placed side by side and legalized later with the rest.
proc place_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set rows [spare_rows $block]

  set blockages {}
  foreach blockage [$block getBlockages] {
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

  # grid
  lassign $::spare_pitch pitch_x pitch_y
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  set columns [expr {([$core xMax] - [$core xMin]) / $pitch_x}]
  set grid_rows [expr {([$core yMax] - [$core yMin]) / $pitch_y}]
  set start_x [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $pitch_x) / 2}]
  set start_y [expr {([$core yMin] + [$core yMax] - ($grid_rows - 1) * $pitch_y) / 2}]

  set clusters 0
  set names {}
  set tie_nets {}
  for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      set x [expr {$start_x + $c * $pitch_x - $footprint_width / 2}]
      set y [expr {$start_y + $r * $pitch_y - $footprint_height / 2}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      set x1 [expr {$x + $footprint_width}]
      set y1 [expr {$y + $footprint_height}]

      # free rows under the whole footprint
      set orientations {}
      for {set line 0} {$line < [llength $lines]} {incr line} {
        lappend orientations [spare_row_at $rows [expr {$y + $line * $row_height}] $x $x1]
      }
      set free [expr {"" ni $orientations}]
      foreach box $blockages {
        lassign $box left bottom right top
        if {$x < $right && $left < $x1 && $y < $top && $bottom < $y1} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }

      # cells, every input on the cluster's tie net
      set prefix "${::spare_prefix}C${r}_${c}_"
      set tie_net [odb::dbNet_create $block "${prefix}low"]
      foreach line $lines orientation $orientations {
        set cell_x [expr {$x + $site_width}]
        foreach cell $line {
          lassign $cell kind index master
          set name [expr {$kind eq "tie" ? "${prefix}tie" : "$prefix${kind}_$index"}]
          set inst [odb::dbInst_create $block $master $name]
          if {$kind eq "tie"} {
            [$inst findITerm LO] connect $tie_net
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          $inst setOrient $orientation
          $inst setLocation $cell_x $y
          $inst setPlacementStatus PLACED
          set cell_x [expr {$cell_x + [$master getWidth]}]
          lappend names $name
        }
        incr y $row_height
      }
      lappend tie_nets "${prefix}low"
      incr clusters
    }
  }

  # Every spare is kept under dont_touch, flip-flops included. Their clock pins are tied low like
  # any other input, so they are no sinks of the clock tree and sign-off takes them as idle.
  set_dont_touch [get_cells $names]
  set_dont_touch [get_nets $tie_nets]

  puts "spares: $clusters clusters of [expr {[llength $names] / max($clusters, 1)}] cells on a grid of $columns by $grid_rows"
  if {$clusters != $::spare_clusters} {
    error "spares: $clusters clusters placed, the settings give $::spare_clusters"
  }
}
