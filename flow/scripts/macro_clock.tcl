# EARLY MACRO CLOCK
# Each macro's clock pins, taken off the net before the tree
# (cts_prepare.tcl), get a clock buffer of their own beside the macro. Its
# input joins the output of the ungated tree buffer whose slow-corner arrival
# lies nearest MACRO_CLOCK_EARLY_PS before the mean arrival at the core flops,
# less the new buffer's delay, among those within MACRO_CLOCK_REACH_UM, with
# MACRO_CLOCK_PS_PER_UM of cost for every micron of distance. The macro clock
# pin's 20 fF or so need a BUFx12. The macro models need 50 ps of hold on
# every input; a macro clocked early gives that to some 650 inputs without hold buffers, and
# costs their setup the same 50 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_ps $::env(MACRO_CLOCK_EARLY_PS)
set ps_per_dbu [expr {$::env(MACRO_CLOCK_PS_PER_UM) / double($dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set buffer_delay_ps $::env(MACRO_CLOCK_BUFFER_PS)
set reach [expr {$::env(MACRO_CLOCK_REACH_UM) * $dbu}]

# In an openroad run of its own, the pins are the macros' unconnected clock pins
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm getNet] == "NULL"} {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
}

estimate_parasitics -placement

# Mean arrival at the flops of the core clock
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival != ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 931 "no clock arrivals at the core flops"
}
set flop_mean [expr {$sum / $count}]
set target [expr {$flop_mean - $early_ps}]

# Buffers of the ungated tree: from the clk port through buffers only
set candidates {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set out_net [$output getNet]
      if {$out_net == "NULL"} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lassign [$inst getLocation] x y
      lappend candidates [list $out_net $arrival $x $y]
      lappend next $out_net
    }
  }
  set frontier $next
}
puts "Ungated tree buffers: [llength $candidates]; mean flop arrival [format %.1f $flop_mean] ps over $count flops; macro target [format %.1f $target] ps"

set report [open $::env(REPORTS_DIR)/macro_clock.rpt w]
puts $report "Mean clock arrival at $count core flops: [format %.1f $flop_mean] ps (slow corner, placement parasitics)"
puts $report "Target at the macro clock pins: [format %.1f $target] ps"
set macros {}
foreach item $::macro_clock_pins {
  lassign $item inst_name pin_name
  dict lappend macros $inst_name $pin_name
}

# The candidate nearest in time to the driver arrival wanted, among those
# within the distance given
proc nearest_in_time {candidates px py wanted limit ps_per_dbu} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $limit} {
      continue
    }
    set cost [expr {abs($arrival - $wanted) + $ps_per_dbu * $distance}]
    if {$best == "" || $cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# FIRST CHOICE
# Beyond reach of every candidate, the nearest one serves.
set buffers {}
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [nearest_in_time $candidates $px $py [expr {$target - $buffer_delay_ps}] $reach $ps_per_dbu]
  if {$best == ""} {
    set best [nearest_in_time $candidates $px $py $target 1e12 1.0]
  }
  if {$best == ""} {
    utl::error FLW 932 "no ungated tree buffer for $inst_name"
  }
  lassign $best driver_net arrival x y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_[string map {. _} $inst_name]]
  set clock_net [odb::dbNet_create $block [$buffer getName]_clk]
  $clock_net setSigType CLOCK
  # West of the pin, where the macro's pins face the logic
  $buffer setLocation [expr {$px - 2 * $dbu}] [expr {$py - $py % 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $clock_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $clock_net
  }
  dict set buffers $inst_name [list $buffer [lindex $pin_names 0] $px $py $arrival [expr {abs($x - $px) + abs($y - $py)}]]
}
global_connect
estimate_parasitics -placement

# SECOND CHOICE
# The delay from the driver to the macro pin is now known for each macro, so
# the driver is chosen again for the arrival that this delay asks for, among
# candidates no further away than the first.
dict for {inst_name entry} $buffers {
  lassign $entry buffer pin_name px py first_arrival distance
  set delay [expr {[get_property [get_pins $inst_name/$pin_name] arrival_max_rise] - $first_arrival}]
  set limit [expr {max($reach, $distance + 10 * $dbu)}]
  set best [nearest_in_time $candidates $px $py [expr {$target - $delay}] $limit $ps_per_dbu]
  lassign $best driver_net arrival x y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $driver_net
  puts $report [format "%-16s buffer on %s (arrival %.1f ps, %.1f um away, %.1f ps to the pin at first)" \
    $inst_name [$driver_net getName] $arrival [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}] $delay]
}

estimate_parasitics -placement
foreach item $::macro_clock_pins {
  lassign $item inst_name pin_name
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  puts $report [format "%-24s arrival %.1f ps, %+.1f ps from the flop mean" $inst_name/$pin_name $arrival [expr {$arrival - $flop_mean}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/macro_clock.rpt]
