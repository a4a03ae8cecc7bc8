# CLOCK LEAF BUFFERS
# The tree builder places a branch buffer at its branch point and leaves it
# there when the point falls on a macro, so the legalised buffer can stand
# 30 to 60 um from the registers it drives and their clock pins see 150 ps
# edges. Each tree buffer that drives registers is moved to the centre of its
# sinks, and the cells are legalised again afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {round($::env(CLOCK_LEAF_REACH_UM) * $dbu)}]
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
