# THE NEW FLAG'S INPUT PATH AT ONE CORNER
# smp_sof (a port with its input delay from the port constraints) into
# u_regs.cut_event, setup and hold, on the ECO's
# final database with the parasitics that sign-off extracted for the
# corner. One corner a session, as sign-off times them. Environment:
#   ECO_ODB      final database
#   ECO_SPEF     that corner's parasitics
#   ECO_CORNER   SS, TT or FF
#   ECO_SDC      the func mode's constraints
#   ECO_REPORT   report to write
set corner $::env(ECO_CORNER)
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    lappend libs $lib
  }
}
lappend libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# smp_sof is registered in cckd_in's input buffer (head.sof, spare.sof),
# so the path has two timed stages: the port into that register, and the
# register through restart and frame_cut into u_regs.cut_event.
set ends [get_pins -quiet {u_regs.cut_event$_SDFF_PP0_/D}]
if {[llength $ends] != 1} {
  error "ECO PATHS: no D pin of u_regs.cut_event"
}
set stream [open $::env(ECO_REPORT) w]
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  # Each search frees the paths of the one before, so each is read at once
  foreach stage {"smp_sof -> input register" "register -> u_regs.cut_event/D"} {
    if {[string match smp_sof* $stage]} {
      set paths [find_timing_paths -from [get_ports smp_sof] -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $ends -path_delay $delay]
    }
    if {[llength $paths] == 0} {
      close $stream
      error "ECO PATHS: no $delay path for $stage at $corner"
    }
    set path_end [lindex $paths 0]
    # (the start is named in the full reports below)
    puts $stream [format "ECO PATH %s %s %s: worst at %s, slack %.1f ps" $corner $check $stage \
                    [get_full_name [[$path_end vertex] pin]] [sta::time_sta_ui [$path_end slack]]]
  }
}
close $stream
foreach delay {max min} {
  report_checks -from [get_ports smp_sof] -path_delay $delay -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)
  report_checks -to $ends -path_delay $delay -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)
}
puts "ECO PATHS DONE $corner"
