# The tie cells of the ID's revision byte as {bit inst flop}, the flop being the read-data register
# of that bit. Stops the stage unless there are eight tie cells, each driving exactly one pin of the
# read multiplexer, since synthesis or repair that folded one would leave the same value behind.
proc revision_bits {} {
  set block [ord::get_db_block]
  set bits {}
  foreach inst [$block getInsts] {
    if {![string match $::revision_cells [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] ne $::tie_cell} {
      error "revision: [$inst getName] is a [[$inst getMaster] getName], not a $::tie_cell"
    }
    if {![regexp {(\d+)$} [$inst getName] -> bit]} {
      error "revision: [$inst getName] has no bit number"
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    if {$loads != 1} {
      error "revision: [$inst getName] drives $loads pins, not one"
    }

    # the flop behind the port, through the port buffer and any buffers or inverter pairs that
    # timing-driven placement put in front of it
    set flop ""
    set port [$block findBTerm "s_axil_rdata\[$bit\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    for {set depth 0} {$depth < 16 && $flop eq "" && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[[$driver getMTerm] getName] eq "Q"} {
        set flop [$driver getInst]
      } elseif {[set input [[$driver getInst] findITerm A]] ne "NULL"} {
        set net [$input getNet]
      } else {
        break
      }
    }
    if {$flop eq ""} {
      error "revision: no read-data flop drives s_axil_rdata\[$bit\]"
    }
    lappend bits [list $bit $inst $flop]
  }
  if {[llength $bits] != 8 || [llength [lsort -unique -index 0 $bits]] != 8} {
    error "revision: [llength $bits] cells match $::revision_cells, not bits 0 to 7"
  }
  return [lsort -integer -index 0 $bits]
}

# Puts each tie cell one site to the right of its bit's read-data flop, in the flop's row, for the
# legalization that follows, and holds the cell and both of its nets from repair.
proc place_revision_cells {} {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  foreach entry [revision_bits] {
    lassign $entry bit inst flop
    set box [$flop getBBox]
    $inst setOrient [$flop getOrient]
    $inst setLocation [expr {[$box xMax] + $site_width}] [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  puts "revision: 8 tie cells placed by the read-data flops"
}

# One line for each bit: tie cell, its place, the pin in use, and the distances from the tie's centre
# to its flop's and to its load's, in um.
proc report_revision_cells {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry [revision_bits] {
    lassign $entry bit inst flop
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set pin [[$iterm getMTerm] getName]
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] ne $inst} {
            set load [$other getInst]
          }
        }
      }
    }
    set tie [$inst getBBox]
    set distances {}
    foreach other [list $flop $load] {
      set box [$other getBBox]
      set dx [expr {abs([$box xMin] + [$box xMax] - [$tie xMin] - [$tie xMax]) / 2.0}]
      set dy [expr {abs([$box yMin] + [$box yMax] - [$tie yMin] - [$tie yMax]) / 2.0}]
      lappend distances [format %.1f [expr {($dx + $dy) / $dbu}]]
    }
    lassign [$inst getLocation] x y
    puts [format "revision bit %d: %s at (%.2f %.2f) %s, pin %s, %s um to %s, %s um to %s" $bit [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getPlacementStatus] $pin \
      [lindex $distances 0] [$flop getName] [lindex $distances 1] [$load getName]]
  }
}
