# CLOCK LEAF BUFFERS
# The tree builder places a branch buffer at its branch point and leaves it
# there when the point falls on a macro, so the legalised buffer can stand
# 30 to 60 um from the registers it drives and their clock pins see 150 ps
# edges. Each tree buffer that drives registers is moved to the centre of its
# sinks, and the cells are legalised again afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {round($::env(CLOCK_LEAF_REACH_UM) * $dbu)}]

# WIDE LEAVES
# Registers that their logic pulls apart can leave one leaf net 80 to 130 um
# wide, and its far clock pins then see 60 to 130 ps edges at the slow corner
# (the specification's bound at sign-off is 60 ps at typical). A leaf whose
# registers span more than CLOCK_LEAF_SPAN_UM in x or y is cut in two along
# its longer side, and the far half gets a copy of the leaf buffer on the
# same parent net; the halves are cut again until each fits.
# The flow sources this file inside a procedure: the procedures below share
# these two as globals.
set ::clock_leaf_span [expr {round($::env(CLOCK_LEAF_SPAN_UM) * $dbu)}]
set ::clock_leaf_copies 0

# The clock pins on a leaf net, with the tree builder's dummy loads
# (clkload*); empty where the net also drives a buffer, a clock gate or a
# macro (a branch, not a leaf).
proc clock_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]
        && ![string match clkload* [[$iterm getInst] getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc clock_leaf_split {buffer net} {
  set sinks [clock_leaf_sinks $net]
  if {[llength $sinks] < 2} {
    return
  }
  set points {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $::clock_leaf_span} {
    return
  }
  set points [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set far [lrange $points [expr {[llength $points] / 2}] end]
  set parent [clock_buffer_parent $buffer]
  if {$parent eq ""} {
    return
  }
  incr ::clock_leaf_copies
  lassign [clock_buffer_insert [$buffer getMaster] "[$buffer getName]_copy$::clock_leaf_copies" $parent \
             "[$net getName]_copy$::clock_leaf_copies" [lmap point $far {lindex $point 2}]] copy leaf
  set box [$buffer getBBox]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  clock_leaf_split $buffer $net
  clock_leaf_split $copy $leaf
}

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      clock_leaf_split $inst [$iterm getNet]
    }
  }
}
puts "Leaf buffers copied for wide leaves: $::clock_leaf_copies"
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net == "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      continue
    }
    set box [$sink getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > $leaf_reach} {
    $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    incr moved
  }
}
puts "Clock buffers moved to their sinks: $moved"
detailed_placement
