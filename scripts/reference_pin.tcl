# PORT BUDGETS AGAINST THEIR REFERENCE REGISTER
# The port delays count from the clock pin of the register whose arrival is
# nearest the mean (cckd_ports.sdc). That register is chosen when the
# constraints are read, from the parasitics loaded then. This script reads
# a routed database (a file of the variant's results) with its extracted parasitics at both corners and
# prints, for the scan inputs, the worst hold slack and the reference
# arrival behind it at each corner, with the constraints read in one of
# three ways (REFERENCE_ORDER):
#   written  the database's own SDC, whose reference pins the flow froze
#   before   the flow SDC sourced before the parasitics are read (the order
#            of eco.tcl up to this script's commit)
#   after    the flow SDC sourced once the parasitics are read
source $::env(SCRIPTS_DIR)/load.tcl
set order $::env(REFERENCE_ORDER)
if {$order ni {written before after}} {
  puts "REFERENCE FAIL order $order is none of written, before, after"
  exit 1
}
load_design $::env(REFERENCE_ODB) $::env(REFERENCE_SDC)
set ::clock_tree_built 1
if {$order eq "before"} {
  source $::env(FLOW_SDC)
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REFERENCE_SPEF)
}
if {$order eq "after"} {
  source $::env(FLOW_SDC)
}
if {$order ne "written"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "REFERENCE chosen $key"
  }
}

set scan_inputs [get_ports {scan_in[*]}]
set found 0
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -from $scan_inputs -format full -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {Endpoint: (\S+)} $text -> endpoint] ||
      ![regexp {(-?[0-9.]+)\s+[v^]\s+input external delay} $text -> reference] ||
      ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts "REFERENCE FAIL no hold path from the scan inputs at $corner"
    exit 1
  }
  incr found
  puts [format "REFERENCE %s %s: scan input hold %.2f ps at %s, reference arrival %.2f ps" \
          $order $corner $slack $endpoint $reference]
}
puts [format "REFERENCE %s worst hold %.2f ps, worst setup %.2f ps, %d corners" $order \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]] $found]
