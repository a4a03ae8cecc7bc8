# SETUP AND HOLD BY THRESHOLD VOLTAGE
# Sourced by eco_vt_hold.tcl after the macro hold swaps. The last misses of
# a routed database are mended without a new route: cells on setup paths
# below ECO_VT_SETUP_FIX_PS take their twin one threshold voltage faster,
# and cells on hold paths below ECO_VT_HOLD_FIX_PS their twin one slower.
# A swap is put back where the opposite check through the cell then falls
# below its margin. Clock network cells, clock gates and macros are left
# alone.

proc eco_vt_twin {master way} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch -exact $order $vt] + ($way eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_[lindex $order $index]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Worst slack of the paths that end at an instance's data inputs or pass
# its outputs, for -path_delay max or min
proc eco_vt_worst {inst delay} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {CLOCK POWER GROUND}
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set way [expr {[$iterm isOutputSignal] ? "-through" : "-to"}]
    foreach path_end [find_timing_paths -path_delay $delay $way $pin -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Cells on the paths below a slack that may be swapped, by name
proc eco_vt_path_cells {delay limit} {
  set cells [dict create]
  set ends [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
              -slack_max $limit -sort_by_slack]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [$inst isDoNotTouch]} {
        continue
      }
      set clocked 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

proc eco_vt_fix {} {
  set setup_target $::env(ECO_VT_SETUP_FIX_PS)
  set hold_target $::env(ECO_VT_HOLD_FIX_PS)
  set swaps 0
  set backs 0
  foreach {delay target way check check_margin} [list \
      max $setup_target faster min $hold_target \
      min $hold_target slower max $::env(ECO_VT_SETUP_MARGIN_PS)] {
    for {set round 1} {$round <= 4} {incr round} {
      set cells [eco_vt_path_cells $delay $target]
      set swapped {}
      dict for {name inst} $cells {
        set master [$inst getMaster]
        set twin [eco_vt_twin [$master getName] $way]
        if {$twin ne ""} {
          $inst swapMaster $twin
          lappend swapped [list $inst $master]
        }
      }
      set back 0
      foreach item $swapped {
        lassign $item inst master
        set slack [eco_vt_worst $inst $check]
        if {$slack ne "" && $slack < $check_margin} {
          $inst swapMaster $master
          incr back
        }
      }
      incr swaps [expr {[llength $swapped] - $back}]
      incr backs $back
      puts [format "ECO VT FIX %s round %d: %d cells on paths below %s ps made %s, %d put back, worst %.2f ps" \
              $delay $round [llength $swapped] $target $way $back \
              [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
      if {[llength $swapped] == $back} {
        break
      }
    }
  }
  puts "ECO VT FIX $swaps cells swapped, $backs put back"
}
