# HOLD BY THRESHOLD VOLTAGE ON THE ROUTED DATABASE
# The registers that launch the paths into macro inputs with hold slack
# below ECO_VT_HOLD_MARGIN_PS, at either corner with the routed parasitics,
# take the regular-threshold twin of their master. The twin has the same
# footprint and pins, so the routes stay as they are and the database
# needs no detailed route again, only a new GDS. A register whose swap
# leaves a setup slack below ECO_VT_SETUP_MARGIN_PS on its own pins is put
# back. pass5 missed hold by up to 2.9 ps (TT) at 16 write data pins of the
# spectrum buffer u_yb, each launched by an LVT flop of u_dft.yb_wdata,
# while the ECO's route on that database had not converged after 80
# minutes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so they are read after the
# extracted parasitics, as in eco.tcl. Read before them (release 1.0),
# the scan inputs' hold printed 18 ps worse at the slow corner.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set hold_margin $::env(ECO_VT_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_VT_SETUP_MARGIN_PS)

# Hold paths into macro pins below the margin, and their launching registers
proc eco_vt_launchers {margin} {
  set found [dict create]
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
              -slack_max [expr {$margin}] -sort_by_slack]
  foreach path_end $ends {
    set end_pin [[$path_end path] pin]
    set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
    if {![[$end_inst getMaster] isBlock]} {
      continue
    }
    set start [[sta::sta_to_db_pin [[[$path_end path] start_path] pin]] getInst]
    if {$start eq "NULL"} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set name [$start getName]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
      dict set found $name [list $start $slack [sta::get_full_name $end_pin]]
    }
  }
  return $found
}

# Worst setup slack of the paths that end at an instance's data inputs or
# pass its outputs
proc eco_vt_setup {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {CLOCK POWER GROUND}
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set way [expr {[$iterm isOutputSignal] ? "-through" : "-to"}]
    foreach path_end [find_timing_paths -path_delay max $way $pin -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco_vt_report {label} {
  puts "ECO VT $label"
  report_worst_slack -max
  report_worst_slack -min
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
  }
}

eco_vt_report before
set launchers [eco_vt_launchers $hold_margin]
puts "ECO VT launchers of macro hold paths below $hold_margin ps: [dict size $launchers]"
set swapped {}
dict for {name entry} $launchers {
  lassign $entry inst slack end_pin
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem vt]} {
    puts "ECO VT keep $name ($master): hold $slack ps at $end_pin, no faster flavour to leave"
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    puts "ECO VT keep $name ($master): no regular-threshold twin"
    continue
  }
  $inst swapMaster $twin
  lappend swapped [list $inst $master $slack $end_pin]
}

# Setup through each swapped register, and back where it misses
set reverted 0
foreach item $swapped {
  lassign $item inst master slack end_pin
  set setup [eco_vt_setup $inst]
  if {$setup ne "" && $setup < $setup_margin} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr reverted
    puts [format "ECO VT back %s to %s: setup %.2f ps through it" [$inst getName] $master $setup]
  } else {
    puts [format "ECO VT %s %s to %s: hold was %.2f ps at %s, setup through it %s ps" \
            [$inst getName] $master [[$inst getMaster] getName] $slack $end_pin $setup]
  }
}
puts "ECO VT swapped [expr {[llength $swapped] - $reverted}], put back $reverted"

# The last setup and hold misses, by threshold voltage
source [file join [file dirname [info script]] eco_vt_fix.tcl]
eco_vt_fix

# Hold misses left where every buffer is RVT already: slower buffers that
# fit under the same vias
source [file join [file dirname [info script]] eco_hold_resize.tcl]
eco_hold_resize

# Leakage: cells with setup slack to spare move up a threshold voltage
source [file join [file dirname [info script]] vt_recover.tcl]
vt_recover
eco_vt_report after
orfs_write_db $::env(ECO_OUTPUT)
puts "ECO VT DONE"
