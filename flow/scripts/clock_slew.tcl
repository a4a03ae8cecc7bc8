# CLOCK PIN SLEW
# The specification's sign-off bound on register clock pins is 60 ps at the
# typical corner. After the leaf copies and the port register balance, the
# nets whose clock pins still see more than CLOCK_PIN_SLEW_PS at the slow
# corner (placement parasitics) are mended, in up to three rounds:
#  - a clock gate that drives registers directly (port registers hung on it
#    by the balance) takes the next larger ICG;
#  - a tree buffer with registers more than half CLOCK_LEAF_SPAN_UM away
#    gets a copy on the same parent net, placed among those registers;
#  - a tree buffer whose registers are all near takes the next larger
#    buffer (the idle tree's smaller buffers, clock_idle.tcl, among them).

set ::clock_slew_gates {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set ::clock_slew_buffers {BUFx2 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
set ::clock_slew_copies 0

# The next larger master in a list of stems, or "" at the end of it.
proc clock_slew_larger {master stems} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.)$} $master -> stem suffix]} {
    return ""
  }
  set index [lsearch -exact $stems $stem]
  if {$index < 0 || $index + 1 >= [llength $stems]} {
    return ""
  }
  return [[ord::get_db] findMaster "[lindex $stems [expr {$index + 1}]]$suffix"]
}

# Groups of {x y iterm} points, each within reach of its first point.
proc clock_slew_groups {points reach} {
  set groups {}
  foreach point $points {
    lassign $point x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lset groups $index [concat [lindex $groups $index] [list $point]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $point]
    }
  }
  return $groups
}

proc clock_slew_repair {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(CLOCK_LEAF_SPAN_UM) * $dbu / 2)}]
  set limit $::env(CLOCK_PIN_SLEW_PS)
  for {set round 1} {$round <= 3} {incr round} {
    set nets [dict create]
    set worst 0
    set distant 0
    foreach pin [sta::all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$slew > $limit} {
        dict set nets [$net getName] $net
        continue
      }
      # The placement estimate reads a lone far register's edge too fast:
      # on pass7 one 28.7 um from its leaf buffer read under 45 ps at SS
      # and 67.9 ps at TT after routing. A buffer's registers farther than
      # half the leaf span are mended whatever their slew.
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr distant
      }
    }
    puts [format "clock slew round %d: worst %.1f ps, %d nets over %s ps or with a register over %.1f um away (%d)" \
            $round $worst [dict size $nets] $limit [expr {$reach / double($dbu)}] $distant]
    if {[dict size $nets] == 0} {
      break
    }
    set mended 0
    dict for {name net} $nets {
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set larger [clock_slew_larger $master $::clock_slew_gates]
        if {$larger ne ""} {
          $inst swapMaster $larger
          incr mended
        }
        continue
      }
      if {![string match BUF* $master]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set sink_master [[$sink getMaster] getName]
        if {![string match DFF* $sink_master] && ![string match SDF* $sink_master]} {
          continue
        }
        set sbox [$sink getBBox]
        set sx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set sy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {abs($sx - $x) + abs($sy - $y) > $reach} {
          lappend far [list $sx $sy $iterm]
        }
      }
      if {[llength $far] == 0} {
        set larger [clock_slew_larger $master $::clock_slew_buffers]
        if {$larger ne ""} {
          $inst swapMaster $larger
          incr mended
        }
        continue
      }
      set parent [clock_buffer_parent $inst]
      if {$parent eq ""} {
        continue
      }

      # One copy for each group of far registers. A single copy at the mean of
      # groups on opposite sides lands between them, far from all: on pass11
      # that left 16 clock pins at 100 ps (TT) after routing.
      foreach group [clock_slew_groups $far $reach] {
        incr ::clock_slew_copies
        lassign [clock_buffer_insert [$inst getMaster] "clkbuf_slew_$::clock_slew_copies" $parent \
                   "clknet_slew_$::clock_slew_copies" [lmap point $group {lindex $point 2}]] copy leaf
        lassign [clock_buffer_centre [lmap point $group {[lindex $point 2] getInst}]] centre_x centre_y
        $copy setLocation [expr {$centre_x - [[$copy getMaster] getWidth] / 2}] \
          [expr {$centre_y - [[$copy getMaster] getHeight] / 2}]
        $copy setPlacementStatus PLACED
      }
      incr mended
    }
    puts "clock slew round $round: $mended nets mended"
    if {$mended == 0} {
      break
    }
  }
}
