# Tree buffers next to the registers they drive
source [file join [file dirname [info script]] clock_buffer.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
# Smaller buffers where the tree runs in idle
source [file join [file dirname [info script]] clock_idle.tcl]
clock_idle_downsize clk

# Gated branches to one arrival, clock pin slew, port registers within a
# band of the mean clock arrival, and slew again where the port balance hung
# registers on a clock gate
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance clk
clock_balance ring_clk
clock_slew_repair
port_clock_balance
clock_slew_repair

# The port budgets count from the mean register clock arrival, which the
# constraints read only once the tree exists, so they are read again here.
source $::env(FLOW_SDC)

# Macro clock pins back on the tree, early
source [file join [file dirname [info script]] macro_clock.tcl]

# TIMING REPAIR ON THE BUILT TREE
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
