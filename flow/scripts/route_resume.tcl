# DETAILED ROUTE, CONTINUED
# A detailed route stopped early (DETAILED_ROUTE_END_ITERATION) is taken up
# again from its saved database. The router keeps the existing wires and
# works on the areas with violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_RESUME_ITERATIONS) \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ROUTE RESUMED"
