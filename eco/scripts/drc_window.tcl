# The router's own check in a window of a database, without timing views
read_db [file join $::env(RESULTS_DIR) $::env(PROBE_ODB)]

set units [[ord::get_db_block] getDbUnitsPerMicron]
set box {}
foreach value $::env(PROBE_WINDOW_UM) {
  lappend box [expr {round($value * $units)}]
}
set report [file join $::env(REPORTS_DIR) $::env(PROBE_REPORT)]
set start [clock milliseconds]
drt::check_drc -box $box -output_file $report

set file [open $report]
set count [regexp -all {violation type:} [read $file]]
close $file
puts "PROBE $::env(PROBE_ODB) window $::env(PROBE_WINDOW_UM): $count markers,\
  [expr {([clock milliseconds] - $start) / 1000}] s"
