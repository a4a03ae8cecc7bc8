# PORT REGISTER CLOCK BALANCE
# The specification's port budgets count from the mean clock arrival of the
# registers, and sign-off holds every register on a port path to within 5%
# of the period of that mean at each corner. The tree builder pads branches
# to the deepest gated one but leaves whole gated branches early or late, so
# that port registers spread up to 180 ps from the mean (pass1).
#
# After the tree is built, each port register more than PORT_CLOCK_BAND_PS
# from the mean at the slow corner is moved:
#  - a late one is hung one level up its branch, on the input net of the
#    tree buffer that drives it (only tree buffers, never across a gate);
#  - an early one gets a buffer on its clock pin, shared by the early port
#    registers of one leaf net.
# Each round is measured again (the estimator updates the changed nets'
# parasitics itself); at most PORT_CLOCK_ROUNDS rounds.
#
# port_clock_report alone only prints the spread (used by reports).

if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Ports whose data paths are timed against clk or ring_clk: samples,
# coefficients, decisions, the ring and the scan data ports.
set ::port_clock_inputs  {smp_* cof_valid cof_addr* cof_data* dec_ready ring_in_* scan_in*}
set ::port_clock_outputs {smp_ready cof_ready dec_valid dec_data* dec_eof ring_out_* scan_out*}

proc port_clock_sequential {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# From the given nets through combinational cells to the registers they
# reach: downstream through input pins (direction input) or upstream through
# output pins (direction output). The registers are added to the dict named
# by registers_name, keyed by database instance name.
proc port_clock_trace {nets direction registers_name} {
  upvar 1 $registers_name registers
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
        continue
      }
      if {[port_clock_sequential $master]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] == "NULL" || [[$next getNet] isSpecial]} {
          continue
        }
        if {$direction eq "input" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
}

# The registers that start or end a path at a listed port, found through
# combinational cells in the database: a dict keyed by database instance name.
proc port_clock_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net == "NULL"} {
      continue
    }
    foreach pattern $::port_clock_inputs {
      if {[string match $pattern $name] && [$bterm getIoType] == "INPUT"} {
        lappend forward $net
      }
    }
    foreach pattern $::port_clock_outputs {
      if {[string match $pattern $name] && [$bterm getIoType] == "OUTPUT"} {
        lappend backward $net
      }
    }
  }
  port_clock_trace $forward input registers
  port_clock_trace $backward output registers
  return $registers
}

proc port_clock_spread {registers label} {
  set band [expr {$::env(PORT_CLOCK_LIMIT_PS) * 1e-12}]
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set per_corner {}
    dict for {pin corners} $pins {
      set inst [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {![dict exists $registers $inst]} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend per_corner $corner [expr {$time - [dict get $means $corner]}]
      }
    }
    dict for {corner values} $per_corner {
      set outside 0
      foreach v $values {
        if {abs($v) > $band} {
          incr outside
        }
      }
      puts [format "%s: %s at %s: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps of it, %d outside %.0f ps" \
        $label $clock $corner [llength $values] [expr {[dict get $means $corner] * 1e12}] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
        $outside [expr {$band * 1e12}]]
    }
  }
}

proc port_clock_report {} {
  port_clock_spread [port_clock_registers] "port clock"
}

# One round of moves at the first loaded corner that is named slow, else the
# first one; returns the number of registers moved.
proc port_clock_round {registers round} {
  set block [ord::get_db_block]
  set band [expr {$::env(PORT_CLOCK_BAND_PS) * 1e-12}]
  set early_by_net [dict create]
  set moved 0
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set corner [lindex [dict keys $means] 0]
    if {[dict exists $means slow]} {
      set corner slow
    }
    set mean [dict get $means $corner]
    dict for {pin corners} $pins {
      set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {![dict exists $registers $inst_name]} {
        continue
      }
      set offset [expr {[dict get $corners $corner] - $mean}]
      set clock_iterm [sta::sta_to_db_pin $pin]
      set inst [$clock_iterm getInst]
      if {[$clock_iterm getNet] == "NULL"} {
        continue
      }
      set net [$clock_iterm getNet]
      if {$offset > $band} {
        # Late: one level up, through a tree buffer only
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
          continue
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        set upper [clock_buffer_parent $buffer]
        if {$upper eq ""} {
          continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $upper
        incr moved
      } elseif {$offset < -$band} {
        dict lappend early_by_net [$net getName] [list $inst $pin]
      }
    }
  }
  set master [[ord::get_db] findMaster $::env(PORT_CLOCK_DELAY_CELL)]
  set buffers 0
  dict for {net_name entries} $early_by_net {
    set name port_clock_r${round}_[incr buffers]
    lassign [clock_buffer_insert $master $name [$block findNet $net_name] ${name}_net \
               [lmap entry $entries {sta::sta_to_db_pin [lindex $entry 1]}]] buffer leaf
    lassign [clock_buffer_centre [lmap entry $entries {lindex $entry 0}]] centre_x centre_y
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set n [llength $entries]
    incr moved $n
  }
  return $moved
}

proc port_clock_balance {} {
  set registers [port_clock_registers]
  port_clock_spread $registers "port clock before balance"
  for {set round 1} {$round <= $::env(PORT_CLOCK_ROUNDS)} {incr round} {
    set moved [port_clock_round $registers $round]
    puts "port clock round $round: $moved registers moved"
    if {$moved == 0} {
      break
    }
  }
  port_clock_spread $registers "port clock after balance"
}
