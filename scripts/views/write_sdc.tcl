# LIBRARIES AND PARASITICS
suppress_message STA 1212
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# MODE CONSTRAINTS
# Port delays count from the register nearest the mean clock arrival at this
# corner, which write_sdc names as their reference pin. The written view
# resolves each reference pin to the number it stands for, an input delay
# plus that pin's clock arrival and an output delay less it, so that the view needs
# neither the netlist's registers nor the budget procedures. The clocks'
# insertion delays, which the chip's tree balances against, head the file as
# comments: a set_clock_latency would make OpenSTA take the clock as ideal.
# The Liberty views carry them as their clock tree paths.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/cckd_$mode.sdc
set header [list "# cckd, mode $mode, corner $corner: written by scripts/views/write_sdc.tcl from the final database" \
              "# Port delays count from the clock edge at the block's clock port." \
              "# Insertion delay, clock port to register clock pins (ps): the mean of each register's early and late arrival, the earliest and the latest"]
foreach clock {clk ring_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && ![string match *INF* $arrival]} {
      lappend early $arrival
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  set mean [mean_clock_arrival $clock]
  lappend header [format "#   %-8s mean %6.1f  earliest (early) %6.1f  latest (late) %6.1f  (%d registers)" $clock $mean \
                    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
  puts [format "VIEWS %s %s %s mean insertion %.1f ps" $mode $corner $clock $mean]
}

set file $::env(VIEWS_DIR)/cckd_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 3 $file.tmp

# PORT SLACKS
# The worst slack of the paths from the inputs and to the outputs, setup
# and hold, under sign-off's analysis, for the read-back to meet again
# with the resolved constraints (views-check-timing).
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
proc views_port_slacks {} {
  set slacks {}
  foreach {name side way ports} {inputs_setup max -from inputs inputs_hold min -from inputs
                            outputs_setup max -to outputs outputs_hold min -to outputs} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 $way [all_${ports}]]
    set slack [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    lappend slacks $name $slack
  }
  return $slacks
}
file mkdir $::env(VIEWS_DIR)/reports
set stream [open $::env(VIEWS_DIR)/reports/cckd_${mode}_$corner.ports w]
puts $stream [views_port_slacks]
close $stream

# REFERENCE PINS TO NUMBERS
proc views_resolved {line} {
  if {![regexp {^(set_(?:input|output)_delay) ([-0-9.e]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
          $line -> command delay before pin after]} {
    error "unparsed port delay: $line"
  }
  set sides [lmap side {min max} { if {[regexp -- "-$side\\M" "$before $after"]} { set side } else continue }]
  set split [expr {[llength $sides] == 0}]
  if {$split} {
    set sides {min max}
  }
  # OpenSTA takes the reference pin's late arrival for a max delay and its
  # early one for a min delay, on inputs and outputs alike; an input delay
  # counts on from that edge, an output delay back from it.
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      error "no clock arrival at the reference pin $pin"
    }
    set words "$command [format %.3f [expr {$delay + $sign * $arrival}]] $before"
    if {$split} {
      append words " -$side"
    }
    lappend lines "$words$after"
  }
  return $lines
}
set stream [open $file.tmp]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set resolved 0
set out $header
foreach line $lines {
  if {[string match "*-reference_pin*" $line]} {
    lappend out {*}[views_resolved $line]
    incr resolved
  } else {
    lappend out $line
  }
}
set stream [open $file w]
puts $stream [join $out \n]
close $stream
file delete $file.tmp
puts "VIEWS SDC [file tail $file] with $resolved port delays resolved to numbers"
