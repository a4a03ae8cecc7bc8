# LEAKAGE RECOVERY BY THRESHOLD VOLTAGE
# Cells off the clock network take the twin of their master one threshold
# voltage higher (SLVT to LVT, LVT to RVT) where setup allows. The twins
# share footprint and pins, so a routed database needs no new route. In
# pass6's idle run leakage was 0.310 of 2.059 mW, and an SLVT cell leaks
# about ten times its LVT twin, an LVT cell ten times its RVT twin.
#
# In rounds of falling thresholds (VT_RECOVER_STEPS_PS), the candidates
# whose worst setup slack at their outputs is at least the round's
# threshold are swapped at once. Then, while a path below the margin
# (VT_RECOVER_MARGIN_PS) passes a cell swapped here, every swapped cell on
# it goes back. A candidate whose output slew is over VT_RECOVER_SLEW_PS,
# or that touches a clock net, is left alone, as are clock gates and
# dont-touch cells. Hold only gains from slower cells.

proc vt_recover_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> stem vt]} {
    return ""
  }
  set next [dict get {SL L L R} $vt]
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_$next]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Worst setup slack at an instance's outputs, in ps, or "" if untimed
proc vt_recover_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_recover_candidates {} {
  set block [ord::get_db_block]
  set slew_limit $::env(VT_RECOVER_SLEW_PS)
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [vt_recover_twin [$master getName]] eq ""
        || [string match ICG* [$master getName]]} {
      continue
    }
    set skip 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isInputSignal]} {
        set skip 1
        break
      }
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && $pin ne ""} {
          if {[get_property $pin slew_max] > $slew_limit} {
            set skip 1
            break
          }
        }
      }
    }
    if {!$skip} {
      lappend candidates $inst
    }
  }
  return $candidates
}

# Cells swapped here on the paths below the margin go back; returns how many
proc vt_recover_revert {swapped_name margin} {
  upvar 1 $swapped_name swapped
  set reverted 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set back 0
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max [expr {$margin}] -sort_by_slack]
    # The paths are read in full before any swap changes the timing
    set found [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        # A port on the path has no instance
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $swapped [$inst getName]]} {
          dict set found [$inst getName] $inst
        }
      }
    }
    dict for {name inst} $found {
      $inst swapMaster [dict get $swapped $name]
      dict unset swapped $name
      incr back
    }
    incr reverted $back
    if {$back == 0} {
      break
    }
  }
  return $reverted
}

proc vt_recover_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return "SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R]"
}

proc vt_recover {} {
  set margin $::env(VT_RECOVER_MARGIN_PS)
  puts "VT RECOVER before: [vt_recover_counts]"
  puts [format "VT RECOVER worst setup before: %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set swapped [dict create]
  set steps [expr {[info exists ::env(VT_RECOVER_STEPS_PS)] ? $::env(VT_RECOVER_STEPS_PS) : ""}]
  if {[llength $steps] == 0} {
    puts "VT RECOVER off: no steps in VT_RECOVER_STEPS_PS"
    return
  }
  foreach threshold $steps {
    set round 0
    set candidates [vt_recover_candidates]
    # Slacks are read before any swap: a swap between two reads would make
    # the timer update again for the second
    set chosen {}
    foreach inst $candidates {
      set slack [vt_recover_slack $inst]
      if {$slack ne "" && $slack >= $threshold} {
        lappend chosen $inst
      }
    }
    foreach inst $chosen {
      set master [$inst getMaster]
      dict set swapped [$inst getName] $master
      $inst swapMaster [vt_recover_twin [$master getName]]
      incr round
    }
    set reverted [vt_recover_revert swapped $margin]
    puts [format "VT RECOVER round %s ps: %d of %d candidates swapped, %d put back, worst setup %.2f ps" \
            $threshold $round [llength $candidates] $reverted [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  puts "VT RECOVER after: [vt_recover_counts], [dict size $swapped] cells moved up a threshold voltage"
}
