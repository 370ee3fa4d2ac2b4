# Splits a list of {iterm x y} in two at the median of its wider side, and again, until it has the
# given number of parts.
proc reset_tree_split {items parts} {
  if {$parts <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [reset_tree_split [lrange $sorted 0 $half-1] [expr {$parts / 2}]] \
    [reset_tree_split [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# Builds one buffer over a group of loads, placed at their centroid, and returns {input x y} of the
# buffer. Groups over the leaf fanout are split and get a buffer each first.
proc reset_tree_node {name items} {
  global reset_tree_count
  set block [ord::get_db_block]
  if {[llength $items] > $::reset_tree_leaf_fanout} {
    set children {}
    foreach group [reset_tree_split $items $::reset_tree_branching] {
      lappend children [reset_tree_node $name $group]
    }
    set items $children
    set master [[ord::get_db] findMaster $::reset_tree_branch_cell]
  } else {
    set master [[ord::get_db] findMaster $::reset_tree_leaf_cell]
  }

  set index [incr reset_tree_count]
  set buffer [odb::dbInst_create $block $master ${name}_reset_tree_$index]
  set net [odb::dbNet_create $block ${name}_reset_tree_net_$index]
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach item $items {
    lassign $item iterm item_x item_y
    $iterm connect $net
    incr x $item_x
    incr y $item_y
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  return [list $input $x $y]
}

# Takes every buffer off the net that a synchronizer's output pin drives and hangs its loads on a
# tree of buffers clustered by placement, as the clock trees are.
proc build_reset_tree {name pin} {
  global reset_tree_count
  set reset_tree_count 0
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 $split-1]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $split+1 end]]] eq "NULL" ||
      [set root [$iterm getNet]] eq "NULL"} {
    error "reset tree: no net on $pin"
  }

  # loads behind the buffers that synthesis and earlier repair left
  set loads {}
  set buffers {}
  set nets [list $root]
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [$load getInst] eq [$iterm getInst]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        lappend nets [$output getNet]
        lappend buffers $inst
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend loads [list $load $x $y]
    }
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach buffer [lsort -unique $buffers] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne $root} {
      odb::dbNet_destroy $output
    }
    incr removed
  }

  # The synchronizer moves to the loads' centroid, where the tree's root will stand, so that the
  # long wire is the one from the port, ahead of the first stage.
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  set prefix [string range $pin 0 [string last . $pin]]
  foreach cell [$block getInsts] {
    if {[string first $prefix [$cell getName]] == 0} {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }

  set top [reset_tree_node $name $loads]
  [lindex $top 0] connect $root
  puts "reset tree: $name has [llength $loads] loads under $reset_tree_count buffers, $removed removed"
}

# Holds a reset tree as repair left it: later setup repair takes out and rebuilds buffers even on
# nets that meet their limits, which is how the chain came about.
proc hold_reset_tree {name pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 $split-1]]
  set nets [list [[$inst findITerm [string range $pin $split+1 end]] getNet]]
  set buffers 0
  set loads 0
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      $net setDoNotTouch 1
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal]} {
          continue
        }
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
          lappend next [[$inst findITerm X] getNet]
          incr buffers
        } else {
          incr loads
        }
      }
    }
    set nets $next
    if {[llength $next]} {
      incr depth
    }
  }
  puts "reset tree: $name held with $loads loads under $buffers buffers, $depth deep"
}
