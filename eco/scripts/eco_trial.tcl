# A trial ECO on the final database for eco_route_nets.tcl: a buffer ahead
# of TRIAL_SINKS sink pins in each of the regions below, and one flop on a
# register clock, placed legally near their loads. The nets whose pins
# changed lose their wires and are listed in TRIAL_NETS.
read_db [file join $::env(RESULTS_DIR) $::env(TRIAL_INPUT)]
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set sinks_per_region $::env(TRIAL_SINKS)

# SINK PINS
# Data inputs of placed cells, on routed signal nets, one a net
proc trial_sinks {pattern count} {
  set found {}
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]
        || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
          || [$net getWire] eq "NULL" || [dict exists $seen [$net getName]]
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      dict set seen [$net getName] 1
      lappend found $iterm
      break
    }
    if {[llength $found] >= $count} {
      break
    }
  }
  return $found
}

set sinks {}
foreach pattern {u_regs.* u_in.* g_lane?3?.*} {
  lappend sinks {*}[trial_sinks $pattern $sinks_per_region]
}

# NEW CELLS
set changed [dict create]
set new_insts {}
set index 0
foreach iterm $sinks {
  set old_net [$iterm getNet]
  set new_net [odb::dbNet_create $block eco_trial_net_$index]
  set buffer [odb::dbInst_create $block $buffer_master eco_trial_buf_$index]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set changed [$old_net getName] $old_net
  dict set changed [$new_net getName] $new_net
  incr index
}

# A flop on the clock of a register in u_regs, its data from the first sink's net
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set flop [odb::dbInst_create $block $flop_master eco_trial_flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect [[[lindex $new_insts 0] findITerm A] getNet]
    $flop setLocation {*}[$inst getLocation]
    $flop setPlacementStatus PLACED
    lappend new_insts $flop
    dict set changed [$clock_net getName] $clock_net
    break
  }
}
puts "TRIAL new cells: [llength $new_insts], nets changed: [dict size $changed]"

# PLACEMENT
# Fillers out, every old cell locked, the new ones legalised with the flow's
# one-site padding
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
set file [open $::env(TRIAL_NETS) w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
write_db [file join $::env(RESULTS_DIR) $::env(TRIAL_OUTPUT)]
puts "TRIAL WRITTEN"
