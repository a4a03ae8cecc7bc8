include = ["signoff/cckd.limits.toml", "signoff/cckd.bumps.toml"]
design = "build/eco/src/design.json"

# A flat block of 71,000 cells: every tool gets twice its time-out
patience = 2

# The base variant whose final database the ECO starts from: -D base=NAME.
# The patched RTL and testbench are build/eco/src (make eco-src).
[vars]
base = "base"

[files]
synth = "build/flow/results/asap7/cckd/$base-eco/1_2_yosys.v"
odb = "build/flow/results/asap7/cckd/$base-eco/6_final.odb"
gds = "build/flow/results/asap7/cckd/$base-eco/6_final.gds"

# FROZEN
# Release 1.1's routed block. The cells that the patch adds are not
# changes of the kept items; the two new flops join the clock tree, and the
# nine gates that only fed the two changed endpoints are swept, which
# placement counts as removed. Nothing else may differ.
[frozen]
start = "build/flow/results/asap7/cckd/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.cut_event*", "u_regs.frame_cut_seen*",
          "_105279_", "_105280_", "_105281_", "_105282_", "_105283_", "_105284_", "_105285_", "_105286_",
          "_127473_"]
reason = "the CORE_STATUS cut flag's two new flops on the clock tree, and the nine gates of the old u_regs.u_icg enable and hs_resp_data[4] logic that the functional ECO sweeps once their only loads move to the new logic"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/cckd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cckd_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/cckd_mbist.sdc"]

# PORTS
# Every input is driven by a mid-size buffer and every output sees 4 fF. Ports that have no
# budget of the specification (scan data and enable, and every port in shift) get at least the
# tightest one.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched into 16 chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronisers, so each reset pin reaches its domain's flops directly; the tester changes it only while the scan clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each released through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.hs_req_toggle", "u_regs.hs_resp_toggle", "u_regs.core_reset_req", "u_ring.ring_reset_req",
        "u_ring.u_sync_core_reset.sync", "u_regs.u_sync_ring_reset.sync"]
reason = "ring handshake: the request and response toggles, each domain's reset request, and its acknowledge (the request once synchronised, returned to its source) enter two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rx_header", "u_ring.rx_data", "u_regs.hs_resp_data", "u_regs.hs_resp_status"]
reason = "the ring's request header and data are held from the request toggle until the core has taken them, and the response word from the response toggle until the ring has loaded it for sending"

# ECO TARGETS
# From the patch's size on release 1.1's database (make eco-function): 20
# cells added, 9 swept, no start cell moved, 47 nets rerouted.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 47

# POWER
[power]
mode = "func"
workload = "test=workload"
