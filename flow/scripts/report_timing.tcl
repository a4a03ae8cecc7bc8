source $::env(PLATFORM_TCL)

# Only the slow corner is loaded, so every figure below is at SS.
# Used for placement (place-reports) and for the routed database (routed-reports).
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB).odb
foreach file $::env(TIMING_SDC) {
  read_sdc $file
}
# Extracted parasitics where TIMING_SPEF names them, else the placement estimate
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set stage $::env(STAGE_ODB)
set mode $::env(TIMING_MODE)
set report $::env(REPORTS_DIR)/timing_${stage}_$mode.rpt

proc registers_of {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

# SUMMARY
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set summary [format "%-14s %-6s WNS %8.1f ps  TNS %10.1f ps" $stage $mode $wns $tns]
puts $summary

set stream [open $report w]
puts $stream $summary
close $stream

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format summary >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report

# DECISION LOOP
# From the decision register to the tail macros' address, and from their
# read data to the corrected-bin register.
set decision [registers_of $::env(LOOP_DECISION)]
set tail [get_cells $::env(LOOP_TAIL)]
set bin [registers_of $::env(LOOP_BIN)]
set stream [open $report a]
puts $stream "\nDECISION LOOP\n"
close $stream
if {[llength $decision] && [llength $tail] && [llength $bin]} {
  set address [get_pins -of_objects $tail -filter "direction == input"]
  report_checks -from $decision -to $address -group_path_count 4 -endpoint_path_count 1 \
    -format summary >> $report
  report_checks -from $decision -to $address -digits 1 >> $report
  report_checks -from $tail -to $bin -group_path_count 4 -endpoint_path_count 1 \
    -format summary >> $report
  report_checks -from $tail -to $bin -digits 1 >> $report
} else {
  utl::warn FLW 930 "Decision loop registers or tail macros not found."
}
puts "Report: $report"
