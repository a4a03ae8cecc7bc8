# CORNERS
# The typical corner is added where the kit has its Liberty, since the
# specification bounds the clock pin slew there.
set corners {slow fast}
set typical_files [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set typical 1
foreach file $typical_files {
  if {![file exists $file]} {
    set typical 0
  }
}
if {$typical} {
  lappend corners typical
}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
if {$typical} {
  foreach file $typical_files {
    read_liberty -corner typical $file
  }
}

# DESIGN
read_db $::env(CLOCK_TREE_ODB)
read_sdc $::env(CLOCK_TREE_SDC)
# PARASITICS
# A routed database is timed with its extracted parasitics at every corner;
# one before routing with the placement estimate, its clock wires as the
# tree was built (cts_prepare.tcl).
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_TREE_SPEF)]} {
    utl::error FLW 943 "no parasitics file $::env(CLOCK_TREE_SPEF)"
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_TREE_SPEF)
  }
  set parasitics "extracted parasitics, [file tail $::env(CLOCK_TREE_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

source [file join [file dirname [info script]] .. flow scripts port_clock.tcl]
set block [ord::get_db_block]
set clocks {clk ring_clk}

# TREE PRESENCE
# Before the tree the port net drives the clock pins itself, and propagated
# arrivals there would only measure the clock gates.
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  set buffers 0
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {![$master isBlock]} {
      incr direct
    }
  }
  if {$buffers == 0 || $direct > 0} {
    utl::error FLW 940 "$clock has no clock tree: its port net drives $buffers buffers and $direct other clock pins"
  }
}
set ::clock_tree_built 1

# ARRIVALS
# Each register's arrival is midway between its early and late latency, as
# sign-off takes it, and port registers are those on the ports' paths.
set port_registers [port_clock_registers]
set rows {}
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    utl::error FLW 941 "no clock arrivals at the registers of $clock"
  }
  foreach corner $corners {
    if {![dict exists $means $corner]} {
      utl::error FLW 942 "no clock arrivals of $clock at the $corner corner"
    }
    set mean [dict get $means $corner]
    set times {}
    set offsets {}
    dict for {pin corner_times} $pins {
      set time [dict get $corner_times $corner]
      lappend times $time
      if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend offsets [expr {$time - $mean}]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {[llength $offsets]} {
      set spread [format "%+.1f %+.1f" [expr {[tcl::mathfunc::min {*}$offsets] * 1e12}] \
                    [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}]]
    } else {
      set spread "none"
    }
    lappend rows [format "%-9s %-8s %6d %8.1f %8.1f %8.1f %8.1f %5d  %s" $clock $corner [llength $times] \
                    [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
                    [expr {($high - $low) * 1e12}] [llength $offsets] $spread]
  }
}

# CLOCK PIN SLEW
# The worst pin is given with its leaf net: the driver, its distance from
# the pin and the count of loads
proc clock_leaf {pin} {
  if {$pin eq ""} {
    return "no pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return "no leaf net"
  }
  set loads 0
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    return "leaf [$net getName] without a driver"
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found_driver driver_x driver_y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "leaf %s: driver %s %.1f um away, %d loads" [$net getName] \
            [[$driver getInst] getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}] $loads]
}
# The worst slew over the given clock pins at a corner: {slew pin}
proc clock_worst_slew {pins corner} {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scene max 0 3]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
  }
  return [list $worst $worst_pin]
}

# Register clock pins, which the specification bounds, apart from the macro
# clock pins, which are reported beside them
set register_pins {}
set macro_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
  puts "clock-tree: FAIL [llength $register_pins] register and [llength $macro_pins] macro clock pins found"
  exit 1
}
set slew_rows {}
set macro_rows {}
foreach corner $corners {
  lassign [clock_worst_slew $register_pins $corner] worst pin
  lappend slew_rows [format "%-8s %8.1f  %s  %s" $corner $worst [sta::get_full_name $pin] [clock_leaf $pin]]
  lassign [clock_worst_slew $macro_pins $corner] worst pin
  lappend macro_rows [format "%-8s %8.1f  %s" $corner $worst [sta::get_full_name $pin]]
}

# CLOCK CELLS
# Buffers on clock nets by kind: the delay cells of the balance and of the
# tree builder, and the rest of the tree
set tree 0
set delay 0
set slvt 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
    continue
  }
  if {![string match BUF* $master] && ![string match INV* $master]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  if {[string match clock_delay_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
    incr delay
  } else {
    incr tree
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}

# REPORT
puts "Clock arrival at the register clock pins (ps, [file tail $::env(CLOCK_TREE_ODB)], $parasitics)"
puts [format "%-9s %-8s %6s %8s %8s %8s %8s %5s  %s" clock corner count mean min max skew ports "port spread from the mean"]
foreach row $rows {
  puts $row
}
puts "Worst register clock pin slew (ps)"
foreach row $slew_rows {
  puts $row
}
puts "Worst macro clock pin slew (ps)"
foreach row $macro_rows {
  puts $row
}
puts "Clock cells: $tree tree buffers, $delay delay cells ($slvt of both SLVT), $gates clock gates"
