foreach name {VIEWS_NETLIST VIEWS_SDC VIEWS_SPEF VIEWS_SIGNOFF_REPORT VIEWS_PORTS} {
  if {![file readable $::env($name)]} {
    puts "VIEWS TIMING FAIL no file $::env($name)"
    exit 1
  }
}

# The written constraints stand alone
set stream [open $::env(VIEWS_SDC)]
set constraints [read $stream]
close $stream
if {[regexp -line {^\s*(source|read_sdc|include)\s} $constraints]} {
  puts "VIEWS TIMING FAIL $::env(VIEWS_SDC) reads another file"
  exit 1
}
if {[string match "*-reference_pin*" $constraints]} {
  puts "VIEWS TIMING FAIL $::env(VIEWS_SDC) keeps a reference pin"
  exit 1
}

# SIGN-OFF FIGURE
set figure $::env(VIEWS_FIGURE)
set stream [open $::env(VIEWS_SIGNOFF_REPORT)]
set report [read $stream]
close $stream
if {![regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $report -> signoff]} {
  puts "VIEWS TIMING FAIL no $figure in $::env(VIEWS_SIGNOFF_REPORT)"
  exit 1
}
set signoff [expr {$signoff * 1000.0}]

# NETLIST, PARASITICS AND CONSTRAINTS
suppress_msg 1212
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design cckd
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# Sign-off's analysis: on-chip variation, recovery and removal, and clock
# gating checks
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PORT PATHS
# The resolved port delays time the port paths as the reference pins did
# when the view was written (VIEWS_PORTS, from scripts/views/write_sdc.tcl)
set stream [open $::env(VIEWS_PORTS)]
set written [string trim [read $stream]]
close $stream
foreach {name side way ports} {inputs_setup max -from inputs inputs_hold min -from inputs
                          outputs_setup max -to outputs outputs_hold min -to outputs} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 $way [all_${ports}]]
  set slack [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  if {![dict exists $written $name]} {
    puts "VIEWS TIMING FAIL no $name in $::env(VIEWS_PORTS)"
    exit 1
  }
  set before [dict get $written $name]
  if {$slack eq "none" || $before eq "none" || abs($slack - $before) > 1.0} {
    puts "VIEWS TIMING FAIL $name slack $slack ps with the resolved port delays, $before ps with the reference pins"
    exit 1
  }
  puts [format "VIEWS ports %-14s %9.3f ps, with the reference pins %9.3f ps" $name $slack $before]
}

report_checks -path_delay max -group_path_count 1 -digits 3
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set difference [expr {abs($worst - $signoff)}]
set summary [format "worst setup slack %.2f ps, sign-off's %.2f ps, %.2f ps apart" $worst $signoff $difference]
if {$difference > 1.0} {
  puts "VIEWS TIMING FAIL $summary"
  exit 1
}
puts "VIEWS TIMING PASS $summary"
