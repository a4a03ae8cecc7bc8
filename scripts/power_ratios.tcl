source [file join [file dirname [info script]] power_load.tcl]
set parasitics $::power_parasitics
set failures 0

# CLOCK
# The activity is scaled by the fastest clock of the constraints, which must be the 1 ns of
# the runs.
set period [get_property [get_clocks clk] period]
if {abs($period - 1000.0) > 0.5} {
  puts "power-ratios: clk period is $period ps in $::env(POWER_SDC), the runs use 1000 ps"
  incr failures
}

# POWER OF EACH RUN
# design_power gives the total, sequential, combinational, clock, macro and pad groups, each as
# internal, switching, leakage and total power in watts. The standard cells are the total less
# the macros and pads.
foreach run {workload two_chain idle} {
  read_saif -scope cckd_replay/dut $::env(POWER_DIR)/$run.saif
  report_activity_annotation > $::env(POWER_DIR)/$run.annotation.txt
  report_power > $::env(POWER_DIR)/$run.power.txt

  set stream [open $::env(POWER_DIR)/$run.annotation.txt r]
  set annotation [read $stream]
  close $stream
  if {![regexp {saif\s+(\d+)} $annotation match annotated] || ![regexp {unannotated\s+(\d+)} $annotation match missing]} {
    set annotated 0
    set missing 1
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  if {$coverage < 95.0} {
    puts [format "power-ratios: run %s annotates only %.1f%% of the pins from its SAIF file" $run $coverage]
    incr failures
  }

  set groups [sta::design_power [sta::cmd_scene]]
  foreach {name index} {internal 0 switching 1 leakage 2 total 3} {
    set cells($name) [expr {1e3 * ([lindex $groups $index] - [lindex $groups [expr {16 + $index}]]
                                   - [lindex $groups [expr {20 + $index}]])}]
  }
  set power($run) $cells(total)
  puts [format "power-ratios: %-9s standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f),\
                %.1f%% of the pins annotated" $run $cells(total) $cells(internal) $cells(switching) \
                $cells(leakage) $coverage]
}
puts "power-ratios: typical corner, parasitics $parasitics, activity over each run's window"
puts "power-ratios: the macros have no power views, and the placeholder figures of their Liberty\
      files are left out, so the ratios are of standard-cell power alone"
puts [format "power-ratios: idle at %.2f%% of full load against the budget of %s%%" \
        [expr {$power(workload) > 0 ? 100.0 * $power(idle) / $power(workload) : 100.0}] $::env(IDLE_RATIO_BUDGET)]

# RATIOS
set broken $failures
foreach {name run limit} [list idle-power-ratio idle $::env(IDLE_RATIO_MAX) \
                            two-chain-power-ratio two_chain $::env(TWO_CHAIN_RATIO_MAX)] {
  set ratio [expr {$power(workload) > 0 ? 100.0 * $power($run) / $power(workload) : 100.0}]
  set verdict [expr {$broken == 0 && $ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "METRIC %s %.2f %s %s" $name $ratio $limit $verdict]
}
if {$failures} {
  exit 1
}
