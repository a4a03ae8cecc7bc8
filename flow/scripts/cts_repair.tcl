# Tree buffers next to the registers they drive
source [file join [file dirname [info script]] clock_leaves.tcl]

# The port budgets count from the mean register clock arrival, which the
# constraints read only once the tree exists, so they are read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Macro clock pins back on the tree, early
source [file join [file dirname [info script]] macro_clock.tcl]

# TIMING REPAIR ON THE BUILT TREE
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
