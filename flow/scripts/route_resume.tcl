# DETAILED ROUTE, CONTINUED
# A detailed route stopped early (DETAILED_ROUTE_END_ITERATION) is taken up
# again from its saved database, in steps (drt_steps.tcl): the existing
# wires are kept and only tiles with violations are routed again.
# DETAILED_ROUTE_RESUME_ITERATIONS limits the steps, ROUTE_RESUME_BUDGET_MIN
# (0: none) the minutes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/drt_steps.tcl

route_in_steps $::env(REPORTS_DIR)/5_route_drc.rpt \
  $::env(DETAILED_ROUTE_RESUME_ITERATIONS) \
  [expr {[info exists ::env(ROUTE_RESUME_BUDGET_MIN)] ? $::env(ROUTE_RESUME_BUDGET_MIN) : 0}]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ROUTE RESUMED"
