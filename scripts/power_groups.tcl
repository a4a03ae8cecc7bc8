# POWER BY INSTANCE GROUP
# Splits one run's standard-cell power (POWER_GROUPS_RUN, idle by default) by where each cell
# stands in the clock network, at the typical corner, with the activity that make power-ratios
# recorded for that run (its SAIF file in POWER_DIR must exist). Writes a table to
# POWER_GROUPS_REPORT and the ungated registers, by RTL name, to POWER_GROUPS_REGISTERS.
#
# The clock network is walked from the clk and ring_clk ports through buffers, inverters and
# clock gates (CLK to GCLK). Each cell on it is put in a group by its name, which the flow's
# clock scripts give (clock_trunk.tcl, clock_balance.tcl, port_clock.tcl, macro_clock.tcl), and
# is marked gated when a clock gate stands between it and its port. A register is gated when its
# clock pin is. Cells off the clock network are the logic. A net's switching power is its driver's.
source [file join [file dirname [info script]] power_load.tcl]
set parasitics $::power_parasitics
set run $::env(POWER_GROUPS_RUN)
set saif $::env(POWER_DIR)/$run.saif
if {![file exists $saif]} {
  puts "power-groups: FAIL no activity file $saif (make power-ratios writes it)"
  exit 1
}
read_saif -scope cckd_replay/dut $saif

proc power_groups_register {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# CLOCK NETWORK
# role(name): group of a clock-network cell; gated(name): 1 if a clock gate stands above it;
# below_gate(name): 1 if a clock gate stands below it before any register (a delay or trunk
# cell ahead of a gate)
set block [ord::get_db_block]
array set role {}
array set gated {}
array set domain {}
foreach port {clk ring_clk} {
  set frontier [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net under_gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[info exists role($name)] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[power_groups_register $master]} {
        set role($name) register
        set gated($name) $under_gate
        set domain($name) $port
        continue
      }
      set output ""
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {[string match *.u_cell $name]} {
          set role($name) "clock gate, RTL"
        } else {
          set role($name) "clock gate, inferred"
        }
        set next_gate 1
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set output [$out getNet]
          }
        }
        if {[string match clock_trunk_port $name] || [string match clock_trunk_root $name]} {
          set role($name) "port and root buffers"
        } elseif {[string match clock_trunk_* $name]} {
          set role($name) "trunk buffers"
        } elseif {[string match clock_delay_* $name]} {
          set role($name) "balance delay cells"
        } else {
          set role($name) "tree buffers"
        }
        set next_gate $under_gate
      } else {
        continue
      }
      set gated($name) $under_gate
      set domain($name) $port
      if {$output ne "" && $output ne "NULL"} {
        lappend frontier [list $output $next_gate]
      }
    }
  }
}

# Balance delay cells ahead of a gate: a chain of delay cells whose last output reaches a clock
# gate's CLK pin through buffers only
proc power_groups_ahead {inst} {
  set nets {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      lappend nets [$out getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# POWER OF EACH CELL
set scene [sta::cmd_scene]
array set sums {}
array set leak_vt {}
array set counts {}
array set toggling {}
set registers_ungated [dict create]
set total_check 0.0
foreach cell [get_cells *] {
  # The database's names escape brackets where the timer's do not
  set db_inst [sta::sta_to_db_inst $cell]
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  if {[[$db_inst getMaster] isBlock]} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set total_check [expr {$total_check + $total}]
  if {[info exists role($name)]} {
    set group $role($name)
    if {$group eq "balance delay cells"} {
      set group [expr {[power_groups_ahead $db_inst] ? "balance delay cells, ahead of a gate" \
                         : "balance delay cells, ahead of registers"}]
    }
    if {$domain($name) eq "ring_clk"} {
      set group "ring_clk: $group"
    }
    append group [expr {$gated($name) ? ", gated" : ", ungated"}]
    if {$role($name) eq "register" && !$gated($name)} {
      # Bit indices merged; the synthesis cell type ($_SDFFE_PP0P_ and so on) stays
      set stem [regsub -all {\\?\[[0-9]+\\?\]} $name ""]
      dict incr registers_ungated "$domain($name) $stem"
    }
  } elseif {[power_groups_register $master]} {
    set group "register off the clock network"
  } else {
    set group "logic"
  }
  foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
    set sums($group,$key) [expr {[info exists sums($group,$key)] ? $sums($group,$key) + $value : $value}]
  }
  incr counts($group)
  if {![info exists toggling($group)]} {
    set toggling($group) 0
  }
  if {$internal + $switching > 1e-9} {
    incr toggling($group)
  }
  switch -glob $master {
    *_SL {set vt SLVT}
    *_L {set vt LVT}
    *_R {set vt RVT}
    default {set vt other}
  }
  set leak_vt($vt) [expr {[info exists leak_vt($vt)] ? $leak_vt($vt) + $leakage : $leakage}]
  incr counts(vt,$vt)
}

# TABLE
set design [sta::design_power $scene]
set cells_total [expr {[lindex $design 3] - [lindex $design 19] - [lindex $design 23]}]
set stream [open $::env(POWER_GROUPS_REPORT) w]
puts $stream "# Standard-cell power of the $run run by group, typical corner, parasitics $parasitics"
puts $stream "# database [file tail [file dirname $::env(METRICS_ODB)]]/[file tail $::env(METRICS_ODB)],\
  activity [file tail $saif]; written by scripts/power_groups.tcl (make power-groups)"
puts $stream [format "%-58s %6s %6s %8s %8s %8s %8s" group cells active "int uW" "sw uW" "leak uW" "total uW"]
set groups {}
foreach key [array names counts] {
  if {![string match vt,* $key]} {
    lappend groups $key
  }
}
foreach group [lsort $groups] {
  puts $stream [format "%-58s %6d %6d %8.1f %8.1f %8.1f %8.1f" $group $counts($group) $toggling($group) \
    [expr {1e6 * $sums($group,internal)}] [expr {1e6 * $sums($group,switching)}] \
    [expr {1e6 * $sums($group,leakage)}] [expr {1e6 * $sums($group,total)}]]
}
puts $stream [format "%-58s %6s %6s %8s %8s %8s %8.1f" "sum of the groups" "" "" "" "" "" [expr {1e6 * $total_check}]]
puts $stream [format "%-58s %6s %6s %8s %8s %8s %8.1f" "standard cells, report_power" "" "" "" "" "" [expr {1e6 * $cells_total}]]
puts $stream "# leakage by threshold voltage"
foreach vt [lsort [array names leak_vt]] {
  puts $stream [format "%-58s %6d %6s %8s %8s %8.1f" $vt $counts(vt,$vt) "" "" "" [expr {1e6 * $leak_vt($vt)}]]
}
close $stream

set stream [open $::env(POWER_GROUPS_REGISTERS) w]
puts $stream "# Registers whose clock pin no clock gate stands above, by RTL name (bits merged)"
dict for {stem count} $registers_ungated {
  puts $stream [format "%5d  %s" $count $stem]
}
close $stream

# The groups must add up to the design's standard-cell power
set error [expr {abs($total_check - $cells_total) / max(1e-12, $cells_total)}]
if {$error > 0.001} {
  puts [format "power-groups: FAIL groups sum to %.4f mW, report_power gives %.4f mW" \
          [expr {1e3 * $total_check}] [expr {1e3 * $cells_total}]]
  exit 1
}
puts [format "power-groups: PASS %s run, %d groups adding up to %.4f mW of standard cells, table in %s" $run [llength $groups] \
        [expr {1e3 * $cells_total}] $::env(POWER_GROUPS_REPORT)]
