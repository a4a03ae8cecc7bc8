# GATED BRANCH BALANCE
# The tree builder's own balance pads every branch to its latest gated one.
# In pass3 that put 22 delay buffers in series ahead of the ungated
# registers and the mean arrival at 671 ps (slow corner, placement
# parasitics). The tree is built without it, and the branches are balanced
# here instead, to a target that a few late branches may exceed.
#
# A node is a clock gate or a trunk buffer (clock_trunk_*, clock_trunk.tcl).
# Its group is the set of registers that it reaches through tree buffers
# only. The target is the CLOCK_BALANCE_QUANTILE of the group means at the
# slow corner, weighted by their registers. From the root down, each node
# is delayed by the target less the latest group mean below it, by a chain
# of CLOCK_DELAY_CELL buffers, so that an early group is raised at the
# highest node that no later group shares. Each level is measured again
# before the next.
#
# A chain ahead of a clock gate toggles while the gate is off: in pass6's
# idle run the gates near the root were off and their chains ran. The chain
# of a gate therefore goes below it, between its output and its loads,
# where the enable's setup slack at the slow corner leaves at least
# CLOCK_BALANCE_BELOW_MARGIN_PS once the gate's clock arrives that much
# earlier; otherwise it stays at the gate's clock input. A trunk buffer's
# chain stays at its input.

proc clock_balance_sequential {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc clock_balance_node {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  return [expr {[string match ICG* $master] || [string match clock_trunk_* $name]}]
}

# The clock input of a node: CLK of a gate, A of a buffer
proc clock_balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
  return ""
}

proc clock_balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The tree below a net, through buffers: {registers nodes}, clock pins of
# registers and node instances
proc clock_balance_below {net} {
  set registers {}
  set nodes {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[clock_balance_sequential $master]} {
        lappend registers $iterm
      } elseif {[clock_balance_node $inst]} {
        lappend nodes $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [clock_balance_output $inst]
        if {$output ne ""} {
          lappend nets $output
        }
      }
    }
  }
  return [list $registers $nodes]
}

# Slow-corner arrival of every register clock pin, keyed by database id
proc clock_balance_arrivals {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set arrivals [[sta::sta_to_db_pin $pin] getId] [dict get $corners slow]
      }
    }
  }
  return $arrivals
}

# Mean arrival of each node's group and the latest group mean below each
# node; fills the arrays named by means and latest, keyed by instance name.
proc clock_balance_measure {root_net nodes_name means_name latest_name counts_name} {
  upvar 1 $nodes_name children $means_name means $latest_name latest $counts_name counts
  array unset children
  array unset means
  array unset latest
  array unset counts
  set arrivals [clock_balance_arrivals]
  set order {}
  set pending [list [list "" $root_net]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item name net
    lassign [clock_balance_below $net] registers nodes
    set sum 0.0
    set count 0
    foreach iterm $registers {
      if {[dict exists $arrivals [$iterm getId]]} {
        set sum [expr {$sum + [dict get $arrivals [$iterm getId]]}]
        incr count
      }
    }
    set counts($name) $count
    set means($name) [expr {$count ? $sum / $count : ""}]
    set children($name) [lmap inst $nodes {$inst getName}]
    lappend order $name
    foreach inst $nodes {
      set output [clock_balance_output $inst]
      if {$output ne ""} {
        lappend pending [list [$inst getName] $output]
      }
    }
  }
  foreach name [lreverse $order] {
    set value $means($name)
    foreach child $children($name) {
      if {[info exists latest($child)] && $latest($child) ne ""
          && ($value eq "" || $latest($child) > $value)} {
        set value $latest($child)
      }
    }
    set latest($name) $value
  }
  return $order
}

# Worst setup slack at a clock gate's enable, in seconds, or "" if untimed
proc clock_balance_enable_slack {inst} {
  set enable [$inst findITerm ENA]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    return ""
  }
  set pin [sta::find_pin [$inst getName]/ENA]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set slack [sta::time_ui_sta [get_property $pin slack_max]]
  if {abs($slack) > 1e-6} {
    return ""
  }
  return $slack
}

proc clock_balance_depths {order children_name} {
  upvar 1 $children_name children
  set depths [dict create "" 0]
  foreach name $order {
    foreach child $children($name) {
      dict set depths $child [expr {[dict get $depths $name] + 1}]
    }
  }
  return $depths
}

proc clock_balance {clock} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $clock] getNet]
  set cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set cell_delay [expr {$::env(CLOCK_DELAY_CELL_PS) * 1e-12}]
  set below_margin [expr {$::env(CLOCK_BALANCE_BELOW_MARGIN_PS) * 1e-12}]
  set inserted 0
  set gates_below 0
  set gates_above 0

  set order [clock_balance_measure $root_net children means latest counts]
  set weighted {}
  foreach name $order {
    if {$means($name) ne ""} {
      lappend weighted [list $means($name) $counts($name)]
    }
  }
  set weighted [lsort -real -index 0 $weighted]
  set total [tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]]
  set running 0
  set target [lindex $weighted end 0]
  foreach item $weighted {
    incr running [lindex $item 1]
    if {$running >= $::env(CLOCK_BALANCE_QUANTILE) * $total} {
      set target [lindex $item 0]
      break
    }
  }
  puts [format "clock balance %s: %d groups, means %.1f to %.1f ps, target %.1f ps" $clock [llength $weighted] \
          [expr {[lindex $weighted 0 0] * 1e12}] [expr {[lindex $weighted end 0] * 1e12}] [expr {$target * 1e12}]]
  set late {}
  foreach name $order {
    if {$means($name) ne "" && $means($name) > $target} {
      lappend late [list $means($name) $counts($name) $name]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
    lassign $item mean count name
    puts [format "clock balance %s: late group %-40s %4d registers, mean %.1f ps" $clock $name $count [expr {$mean * 1e12}]]
  }

  set depths [clock_balance_depths $order children]
  set deepest [tcl::mathfunc::max {*}[dict values $depths]]
  for {set depth 1} {$depth <= $deepest} {incr depth} {
    if {$depth > 1} {
      estimate_parasitics -placement
      set order [clock_balance_measure $root_net children means latest counts]
      set depths [clock_balance_depths $order children]
    }
    set level 0
    set level_below 0
    dict for {name node_depth} $depths {
      if {$node_depth != $depth || $latest($name) eq ""} {
        continue
      }
      set cells [expr {int(round(($target - $latest($name)) / $cell_delay))}]
      if {$cells < 1} {
        continue
      }
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set below 0
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set slack [clock_balance_enable_slack $inst]
        if {$slack ne "" && $slack - $cells * $cell_delay >= $below_margin} {
          set below 1
        }
      }
      if {$below} {
        # Each new cell takes the gate's loads, so the chain runs from the
        # gate's output to them
        set net [[$inst findITerm GCLK] getNet]
        for {set i 0} {$i < $cells} {incr i} {
          incr inserted
          set delay_name clock_delay_$clock\_$inserted
          set loads {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
          lassign [clock_buffer_insert $cell $delay_name $net ${delay_name}_net $loads] buffer
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
        }
        incr level_below $cells
        incr gates_below
      } else {
        set input [clock_balance_input $inst]
        set net [$input getNet]
        for {set i 0} {$i < $cells} {incr i} {
          incr inserted
          set delay_name clock_delay_$clock\_$inserted
          lassign [clock_buffer_insert $cell $delay_name $net ${delay_name}_net [list $input]] buffer net
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
          incr gates_above
        }
      }
      incr level $cells
    }
    puts "clock balance $clock: level $depth, $level delay cells, $level_below of them below their gate"
  }
  estimate_parasitics -placement
  clock_balance_measure $root_net children means latest counts
  puts [format "clock balance %s: %d delay cells, latest group %.1f ps after; %d gates with their chain below,\
                %d ahead" $clock $inserted [expr {$latest() * 1e12}] $gates_below $gates_above]
}
