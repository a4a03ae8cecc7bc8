# ECO ON THE ROUTED DATABASE
# Hold is mended here with parasitics extracted from the detailed routes,
# then only the new and resized cells are legalised and only their nets are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Extraction reorders the wires in memory, and a detailed route in the same
# run then reads them as broken (DRT-0206): the parasitics before the
# ECO come from an openroad run of their own (eco_extract.tcl), and those after it
# are extracted only once the database is written.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

proc report_slack {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end
  }
}

read_parasitics $::env(ECO_SPEF)
report_slack before

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# On the routed database the global router holds no routes, and repair
# moves that rebuild a net's tree from them (removing or adding buffers on
# a routed net) stop with RSZ-0074 or crash. Setup is therefore mended by
# sizing, threshold swaps and pin swaps alone; hold buffers are routed by
# the global router's incremental mode as they come.
remove_fillers
global_route -start_incremental
# Setup first, so that hold repair then keeps the setup slack it finds
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose} msg]} {
  puts "ECO setup repair stopped: $msg"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# LEGALISATION
# Cells that repair left alone are locked, so that only new and resized
# cells move.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set touched $name $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    dict set touched $name $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      dict set touched $name $inst
    }
  }
}
check_placement -verbose
puts "ECO cells new, resized or moved: [dict size $touched]"

# ROUTING
# The touched cells' nets lose their wires and are routed afresh.
set nets [dict create]
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Pins that the router once found without access (DRT-1231), one
# INSTANCE/PIN a line in ECO_REROUTE_PINS: their nets are routed again too.
if {[info exists ::env(ECO_REROUTE_PINS)] && $::env(ECO_REROUTE_PINS) ne ""} {
  set f [open $::env(ECO_REROUTE_PINS)]
  foreach pin [split [string trim [read $f]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO_REROUTE_PINS: no pin $pin" }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  close $f
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed route continues in steps (drt_steps.tcl): one pass over
# every tile routes the nets without wires and finds the violations, then
# only tiles with violations are routed again. ECO_ROUTE_STEPS limits the
# steps, ECO_ROUTE_BUDGET_MIN (0: none) the minutes of routing.
set_propagated_clock [all_clocks]
source [file dirname [info script]]/drt_steps.tcl
set eco_violations [route_in_steps $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  [expr {[info exists ::env(ECO_ROUTE_STEPS)] ? $::env(ECO_ROUTE_STEPS) : 64}] \
  [expr {[info exists ::env(ECO_ROUTE_BUDGET_MIN)] ? $::env(ECO_ROUTE_BUDGET_MIN) : 0}]]
puts "ECO route violations: $eco_violations"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(ECO_OUTPUT)
extract_and_read $::env(RESULTS_DIR)/5_4_eco_after.spef
report_slack after
puts "ECO DONE"
