# TREE BUFFERS THAT RUN IN IDLE
# The buffers between the clk port and the first clock gate on each path
# toggle whatever the gates do. In pass6's tree (rebuilt from its placement,
# idle run, placement parasitics, make power-groups) 83 of them, all
# BUFx12 SLVT, drove the 257 ungated registers and the clock inputs of 110
# gates and took 0.70 of the 1.51 mW of idle power, 5.3 uW apiece inside
# the cell. Each is given the smallest of CLOCK_IDLE_BUFFERS (stems, same
# threshold voltage) that keeps the slew at every pin it drives within
# CLOCK_IDLE_SLEW_PS at the slow corner, leaves first, so that a parent
# sees its children's new input load. The trunk buffers and the delay cells
# are left as they are. The balance and the slew repair run after this.

proc clock_idle_loads_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin ne "" && $pin ne "NULL"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc clock_idle_downsize {clock} {
  set block [ord::get_db_block]
  set limit $::env(CLOCK_IDLE_SLEW_PS)
  # Tree buffers above every gate, in the order found from the root
  set order {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      if {![string match clock_trunk_* [$inst getName]] && ![string match clock_delay_* [$inst getName]]} {
        lappend order $inst
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  estimate_parasitics -placement
  set resized 0
  set before 0.0
  set after 0.0
  foreach inst $order {
    set before [expr {max($before, [clock_idle_loads_slew $inst])}]
  }
  foreach inst [lreverse $order] {
    set master [$inst getMaster]
    if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_.+)$} [$master getName] -> stem suffix]} {
      continue
    }
    foreach smaller $::env(CLOCK_IDLE_BUFFERS) {
      if {$smaller eq $stem} {
        break
      }
      set candidate [[ord::get_db] findMaster $smaller$suffix]
      if {$candidate eq "NULL"} {
        continue
      }
      $inst swapMaster $candidate
      if {[clock_idle_loads_slew $inst] <= $limit} {
        incr resized
        break
      }
      $inst swapMaster $master
    }
    set after [expr {max($after, [clock_idle_loads_slew $inst])}]
  }
  puts [format "clock idle %s: %d tree buffers above the gates, %d made smaller; worst slew at their loads %.1f ps\
                before, %.1f ps after (bound %s ps)" $clock [llength $order] $resized $before $after $limit]
}
