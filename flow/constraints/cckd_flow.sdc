set clk_period 1000

# The flow reads a copy of this file from its results and names this folder in CONSTRAINTS_DIR
set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
}
source $constraints/cckd_clocks.sdc

# TEST CONTROLS
# The implementation times functional use, MBIST and scan shift in one view, so scan_en and
# the MBIST select stay free and shift paths get hold repair. test_mode is held low, because
# its only paths are the reset bypasses, which the shift mode bounds.
set_case_analysis 0 [get_ports test_mode]

source $constraints/cckd_ports.sdc

# HOLD MARGIN ON THE CORE SCAN INPUTS (flow only)
# A chain's head is a port register, which may be clocked up to 50 ps after
# the mean. pass8's head of chain 8 came 49 ps after the reference register
# at FF once routed, and missed hold by 9.1 ps from scan_in[8], where the
# flow's view at global route had read at least +10 ps. The flow therefore
# repairs these paths as if their data came 20 ps earlier; sign-off's
# modes keep the budget of the ports' constraints.
set_input_delay {*}$core -min -20 $core_scan_inputs

# SCAN ENABLE
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 400 [get_ports scan_en]

# scan_en changes only between 10 ns shift cycles, so its paths are bounded by the shift
# period, which the shift mode times in full. A bound from the port is needed because the
# crossing bound below, from clock to clock, would otherwise hold its paths into ring_clk flops
# to one core period. Hold keeps the check of the launching edge.
set_max_delay 10000 -from [get_ports scan_en]

source $constraints/cckd_crossings.sdc

# FANOUT
# Repair splits nets of more loads than this. Placement repair had left nets
# of up to 118 loads on one buffer, whose routed wires came out slower than
# the global routes had estimated (pass3: 347 ps at 108 loads against a
# slew limit of 320 ps, and the fan-out of u_dft.compute_slot
# 33.6 ps short of setup).
set_max_fanout 32 [current_design]
