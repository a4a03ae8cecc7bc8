# EARLY MACRO CLOCK
# Each macro's clock entries, taken off the net before the tree
# (cts_prepare.tcl), get a clock buffer of their own beside the macro. An
# entry is a macro clock pin, or the CLK pin of the wrapper's clock gate in
# front of the macro; the schedule is measured at the macro pins, so that
# the gate's delay counts in it. Its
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

# In an openroad run of its own, the entries are the macros' unconnected
# clock pins and the unconnected clock gates that drive macro pins
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm getNet] == "NULL"} {
          lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        }
      }
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] == "NULL"
              && [[$inst findITerm GCLK] getNet] != "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] CLK]
    }
  }
}

# The macro clock pins behind an entry: the entry itself, or those on the
# gate's output
proc macro_clock_measured {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    return [list $inst_name/$pin_name]
  }
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# The latest arrival at the macro pins behind an entry
proc macro_clock_arrival {inst_name pin_name} {
  set latest ""
  foreach pin [macro_clock_measured $inst_name $pin_name] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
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
      lappend next $out_net
      # A delay cell or a buffer made small for idle power cannot drive a
      # macro's buffer across the die: on pass7 a BUFx2 delay cell ahead of
      # a u_in chain gate took five of them, and that gate's port registers
      # came 76 ps late at SS
      if {[string match clock_delay_* [$inst getName]]
          || ![regexp {^BUFx(12|16|24)} [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lassign [$inst getLocation] x y
      lappend candidates [list $out_net $arrival $x $y]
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

# The wrappers' clock gates drive a macro clock pin of some 20 fF across the
# macro's halo; at ICGx1 one of them gave that pin 321 ps of slew at the
# slow corner against Liberty's 320 (pass4, u_yb.u_write_gate). They take
# MACRO_CLOCK_GATE in the same threshold voltage.
set gates_resized 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [regexp {(_ASAP7_75t_.)$} $master -> suffix]} {
    set larger [[ord::get_db] findMaster "$::env(MACRO_CLOCK_GATE)$suffix"]
    if {$larger == "NULL"} {
      utl::error FLW 933 "no master $::env(MACRO_CLOCK_GATE)$suffix"
    }
    $inst swapMaster $larger
    incr gates_resized
  }
}
puts "Macro clock gates resized to $::env(MACRO_CLOCK_GATE): $gates_resized"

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
    # A late driver can't be mended, an early one takes delay cells
    set cost [expr {abs($arrival - $wanted) + 3 * max(0.0, $arrival - $wanted) + $ps_per_dbu * $distance}]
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
  set delay [expr {[macro_clock_arrival $inst_name $pin_name] - $first_arrival}]
  set limit [expr {max($reach, $distance + 10 * $dbu)}]
  set best [nearest_in_time $candidates $px $py [expr {$target - $delay}] $limit $ps_per_dbu]
  lassign $best driver_net arrival x y
  # Where every driver in reach is late, the nearest early one serves, at
  # any distance, and the delay cells below make up the rest.
  if {$arrival > $target - $delay} {
    set nearest ""
    foreach candidate $candidates {
      lassign $candidate candidate_net candidate_arrival candidate_x candidate_y
      set candidate_distance [expr {abs($candidate_x - $px) + abs($candidate_y - $py)}]
      if {$candidate_arrival + $delay <= $target && ($nearest eq "" || $candidate_distance < [lindex $nearest 0])} {
        set nearest [list $candidate_distance $candidate]
      }
    }
    if {$nearest ne ""} {
      lassign [lindex $nearest 1] driver_net arrival x y
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $driver_net
  puts $report [format "%-16s buffer on %s (arrival %.1f ps, %.1f um away, %.1f ps to the pin at first)" \
    $inst_name [$driver_net getName] $arrival [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}] $delay]
}

# DELAY CELLS
# Where the nearest drivers are all early (the trunk leaves few ungated
# buffers), delay cells at the buffer input make up the difference, in up
# to three measured rounds.
if {[info commands clock_buffer_insert] eq ""} {
  source [file join [file dirname [info script]] clock_buffer.tcl]
}
set cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set cell_ps $::env(CLOCK_DELAY_CELL_PS)
set cells 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {inst_name entry} $buffers {
    lassign $entry buffer pin_name px py
    set count [expr {int(round(($target - [macro_clock_arrival $inst_name $pin_name]) / $cell_ps))}]
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name clock_delay_macro_[incr cells]
      lassign [clock_buffer_insert $cell $name [$input getNet] ${name}_net [list $input]] delay_cell net
      $delay_cell setLocation $x $y
      $delay_cell setPlacementStatus PLACED
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
puts $report "Delay cells ahead of the macro clock buffers: $cells"

estimate_parasitics -placement
foreach item $::macro_clock_pins {
  foreach pin [macro_clock_measured {*}$item] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    puts $report [format "%-24s arrival %.1f ps, %+.1f ps from the flop mean" $pin $arrival [expr {$arrival - $flop_mean}]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/macro_clock.rpt]
