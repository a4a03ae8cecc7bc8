# CLOCK BUFFERS MADE AFTER THE TREE
# Shared by the post-tree steps (clock_leaves.tcl, clock_slew.tcl and
# port_clock.tcl). The buffers are made in the database rather than by
# insert_buffer, which stops with EST-0104 on the propagated tree.

# A new buffer of master on the clock net parent, driving a new clock net
# that takes the given sink pins; returns {buffer net}.
proc clock_buffer_insert {master name parent net_name iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [list $buffer $net]
}

# The mean of the centres of the given instances, in database units: {x y}.
proc clock_buffer_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength $insts]
  return [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
}

# The net on a buffer's input, or "" if there is none.
proc clock_buffer_parent {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
