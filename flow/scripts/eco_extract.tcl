# PARASITICS FOR THE ECO
# The routed database is extracted in an openroad run of its own: extraction
# reorders the nets' wires in memory, and a detailed route in the same
# run then reads them as broken (zero-length segments, DRT-0206).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "ECO EXTRACTED"
