# POWER SESSION
# Shared by power_ratios.tcl and power_groups.tcl: the typical corner's Liberty, the database,
# the constraints and the parasitics (POWER_PARASITICS: a SPEF file, or "placement" for the
# placement estimate). Sets ::power_parasitics to a few words naming them.
foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(METRICS_ODB)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::power_parasitics "estimated from placement"
} else {
  read_spef $::env(POWER_PARASITICS)
  set ::power_parasitics "from [file tail $::env(POWER_PARASITICS)]"
}
