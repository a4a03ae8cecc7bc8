# ECO ON THE ROUTED DATABASE
# Slew, capacitance, fanout, setup and hold are mended here with parasitics
# extracted from the detailed routes, then only the new and resized cells
# are legalised and only their nets lose their wires. The database is
# written with global routes for those nets (ECO_PLACED), and eco_route.tcl
# routes them in a run of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction reorders the wires in memory, and a detailed route in the same
# run then reads them as broken (DRT-0206): the parasitics come from an
# openroad run of their own (eco_extract.tcl). Nets that repair changes
# lose them and are estimated from placement; without that estimate,
# repair times them by wire load models (EST-0027).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read: they are read once the extracted
# parasitics are there. Read before them, as in pass5's ECO, the reference
# arrived 18 ps early at SS, and the scan inputs' hold read -14.47 ps
# where it reads +3.90 ps when read after them (make reference-pin).
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc report_eco {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_eco before

# NOTHING TO MEND
# Every ECO round costs a detailed route pass over every tile (34 minutes
# on p4e). Where the routed database has no setup or hold miss below
# ECO_HOLD_MARGIN, no slew, capacitance or fanout violator and a buffer at
# every signal port that switches, the database goes on unchanged. On
# pass5, test_mode, held at 0 here and in every mode of sign-off, met
# logic without a buffer and was counted as a miss.
proc eco_unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        # A port that is constant in this view (test_mode) does not switch
        set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
          lappend found [$bterm getName]
        }
        break
      }
    }
  }
  return $found
}
set ::eco_hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set unbuffered [eco_unbuffered_ports]
set misses [dict create \
  setup [sta::endpoint_violation_count max] \
  hold [expr {[sta::worst_slack_cmd min] < $::eco_hold_margin ? max(1, [sta::endpoint_violation_count min]) : 0}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count] \
  unbuffered_ports [llength $unbuffered]]
puts "ECO misses: $misses"
if {$unbuffered ne ""} {
  puts "ECO ports without a buffer: $unbuffered"
}
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "ECO NOTHING TO MEND"
  exit 0
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# On the routed database the global router holds no routes, and the setup
# moves that rebuild a net's tree from them (removing or adding buffers on
# a routed net) stop with RSZ-0074 or crash. Setup is therefore mended by
# sizing, threshold swaps and pin swaps alone. repair_design's buffers
# served (ecox: 1,007 on 659 nets). New cells are routed by the global
# router's incremental mode as they come.
remove_fillers
global_route -start_incremental

# test_mode is held by case analysis, and repair leaves its nets alone
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Setup first, so that hold repair then keeps the setup slack it finds
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose} msg]} {
  puts "ECO setup repair stopped: $msg"
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose} msg]} {
  puts "ECO hold repair stopped: $msg"
}

# Endpoints that hold repair leaves (RSZ-0064) get a delay cell on their own pin
source [file join [file dirname [info script]] hold_insert.tcl]
hold_insert_round eco $::env(ECO_HOLD_MARGIN) [expr {max($::env(SETUP_SLACK_MARGIN), 20)}]

# Sizing for timing can load a net past its slew again
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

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

# GLOBAL ROUTES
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

report_eco repaired
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_PLACED)
puts "ECO REPAIRED"
