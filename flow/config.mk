export PLATFORM         = asap7
export DESIGN_NAME      = cckd
export DESIGN_NICKNAME  = cckd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# SOURCES
export LANES        ?= 7
export RTL_FILELIST ?= $(PROJECT_ROOT)/rtl/files.f
export VERILOG_FILES = $(foreach file,$(shell sed -e 's/\#.*//' -e 's://.*::' $(RTL_FILELIST)),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file))))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)

# CONSTRAINTS
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/flow/constraints
export FLOW_SDC ?= $(CONSTRAINTS_DIR)/cckd_flow.sdc
export SDC_FILE  = $(FLOW_SDC)
export MODE_SDC_FILES ?= $(CONSTRAINTS_DIR)/cckd_func.sdc $(CONSTRAINTS_DIR)/cckd_mbist.sdc \
                         $(CONSTRAINTS_DIR)/cckd_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SYNTHESIS
export SYNTH_SCRIPT       = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
# No FSM extraction: a recoded state register keeps its RTL name for bits
# that mean something else (u_fetch.read_rank_q[2] of a 2-bit register), and
# the flops, named after their wires, then pair with the wrong RTL bits.
export SYNTH_ARGS         = -noabc -nofsm
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export SYNTH_FLOP_LIB     = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_CELL    = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 2

# Liberty of both corners for repair and reports
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Outline from the first synthesis of the full design at the chosen lane
# count (LANES = 7, make outline): 9,698 um2 of cells, 912 um2 more after the
# scan swap and 5,852 um2 of macros need an L-shaped core of 30,485 um2 at
# 54%. The core is the die less 2.16 um (8 rows) on every side, and the notch
# takes the northeast 0.4 W x 0.4 H of both, so the L is
# (W - 4.32)(H - 4.32) - 0.16 W H with W = 1.5 H. That gives H = 160.11 um
# and W = 240.192 um, and the notch from x = 0.6 W = 144.126, y = 0.6 H =
# 96.12 (on the site and row grids). The L-shaped core is 30,599 um2, 53.80%
# used at synthesis.
export DIE_AREA   = 0 0 240.192 160.110
export CORE_AREA  = 2.160 2.160 238.032 157.950
export NOTCH_AREA = 144.126 96.120 240.192 160.110
export CORE_MARGIN_UM = 2.16
export OUTLINE_UTILISATION = 0.54
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/floorplan.tcl
export DONT_TOUCH_CELLS   = u_mbist.u_sel_buf
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/pin_place.tcl
export MACRO_PIN_CHANNEL_UM = 8.0
export CODEWORD_CHANNEL_UM  = 13.0
export CODEWORD_EAST_GAP_UM = 14.0
export TAIL_CLUSTER_X       = 45.0
export TAIL_CHANNEL_UM      = 26.0
export TAIL_STACK_GAP_UM    = 0.54
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54

export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# PLACEMENT
# One site of padding either side gives the M2 pin access room (pass3: 6,246
# M2 end-of-line keep-out and 4,806 M2 recheck markers in the router's first
# iteration). The target density sits just above the padded utilisation, so
# the cells spread over the whole core rather than leaving pockets empty.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = *.u_sync_*.meta* u_rst_*.meta*

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supplies.tcl

# CLOCK TREE
# The RTL clock gates form a trunk at the centre of the registers, and the
# builder makes SLVT BUFx12 trees on M5 wires below it, without its own
# balance (clock_trunk.tcl, cts_prepare.tcl). Leaf nets whose registers span
# more than 40 um get copies of their leaf buffer, and tree buffers more
# than 15 um from the centre of their registers are moved there. The gated
# branches are then balanced by delay cells (clock_balance.tcl), clock pin
# slew is mended and port registers are balanced to the mean arrival
# (clock_slew.tcl, port_clock.tcl). The macro clock entries are taken off
# before the tree and hung on it 50 ps early after.
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                   -buf_list BUFx12_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER  ?= BUFx12_ASAP7_75t_SL
export CLOCK_TRUNK_GATE    ?= ICGx4_ASAP7_75t_SL
export CLOCK_INFERRED_GATE ?= ICGx2_ASAP7_75t_L
# Branches are balanced to the arrival below which three quarters of the
# registers' groups lie; the later quarter keeps its own.
export CLOCK_BALANCE_QUANTILE ?= 0.75
export CLOCK_DELAY_CELL    ?= BUFx2_ASAP7_75t_L
export CLOCK_DELAY_CELL_PS ?= 20
# A gate's delay cells go below it where its enable keeps this much setup
# slack at the slow corner; ahead of it they toggle while it is off.
export CLOCK_BALANCE_BELOW_MARGIN_PS ?= 60
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export CLOCK_LEAF_REACH_UM = 15
export CLOCK_LEAF_SPAN_UM = 40
# Tree buffers above every clock gate run in idle: each takes the smallest
# of these that keeps the slew at its loads within the bound at the slow
# corner (clock_idle.tcl)
export CLOCK_IDLE_BUFFERS ?= BUFx4 BUFx6f BUFx8
export CLOCK_IDLE_SLEW_PS ?= 40
# Register clock pins above this slew at the slow corner after the tree get
# a larger driver or a copy of it (clock_slew.tcl); sign-off's bound is 60 ps
# at typical.
export CLOCK_PIN_SLEW_PS = 45
export MACRO_CLOCK_EARLY_PS = 50
export MACRO_CLOCK_PS_PER_UM = 0.5
export MACRO_CLOCK_REACH_UM = 60
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_PS = 40
# The wrappers' macro clock gates, without their threshold voltage suffix
export MACRO_CLOCK_GATE = ICGx5
# Port registers are brought within PORT_CLOCK_BAND_PS of the mean clock
# arrival at the slow corner (port_clock.tcl); sign-off's bound is 5% of the
# period. Early ones get BUFx2 on their clock pin, late ones move up a level.
export PORT_CLOCK_LIMIT_PS = 50
export PORT_CLOCK_BAND_PS = 25
export PORT_CLOCK_ROUNDS = 6
export PORT_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/grt_prepare.tcl
export GRT_LAYER_ADJUSTMENT ?= M2 0.50 M3 0.40 M4 0.35 M5 0.15 M6 0.15 M7 0.10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_repair.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl

# REPAIR
export HOLD_SLACK_MARGIN  = 10
# The ECO on the routed database mends hold below this margin only: its view
# holds both corners and the flow's constraints, and read hold 1.4 ps lower
# than sign-off did on pass4 (-1.19 against +0.2 ps).
export ECO_HOLD_MARGIN = 0
# The threshold-voltage ECO (eco_vt_hold.tcl): registers that launch hold
# paths into macro inputs below this margin at either corner take their
# regular-threshold twin, unless a setup slack through them then falls
# below the setup margin. Sign-off's typical corner is not in the flow's
# view; pass5 missed hold there by 2.9 ps where the fast corner read 2.2.
export ECO_VT_HOLD_MARGIN_PS = 8
export ECO_VT_SETUP_MARGIN_PS = 10
# Then cells on setup paths below the first figure take a faster twin,
# and cells on hold paths below the second a slower one (eco_vt_fix.tcl)
export ECO_VT_SETUP_FIX_PS ?= 5
export ECO_VT_HOLD_FIX_PS  ?= 4
# Then buffers on hold paths still below that figure take a slower master
# no wider than their own whose pins lie under the same vias
# (eco_hold_resize.tcl), the slowest first; the halo is the metal-1
# spacing in nm within which the new master's metal-1 must equal the old.
export ECO_HOLD_RESIZE_CELLS ?= HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
export ECO_HOLD_RESIZE_HALO  ?= 18
export ECO_HOLD_RESIZE_DRC_UM ?= 3
# Leakage recovery in the same stage (vt_recover.tcl): cells off the clock
# network whose setup slack at their outputs is at least each step in turn
# move up a threshold voltage, and go back where a path falls below the
# margin; outputs slower than the slew bound are left alone. No steps are
# set, so it does nothing: it has not been through a release run. Its
# first round on the tree of b4 (setup -27 ps) had not ended after 25
# minutes; on a copy of pass7's final database, steps 100 50 25 took 139 s
# and moved 7,780 cells up, and idle fell from 8.74% to 8.29% of full load.
export VT_RECOVER_STEPS_PS  ?=
export VT_RECOVER_MARGIN_PS ?= 15
export VT_RECOVER_SLEW_PS   ?= 200
# Rounds of delay cells for hold on the global routes (hold_insert.tcl)
export HOLD_INSERT_ROUNDS = 6
# Slew is repaired to 80% of the limit: routing adds to the placement estimate
# (pass1: scan data pins at 396 ps against 320 after routing)
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# REPORTS AND CHECKS
# Decision loop: decision register, tail macros, corrected-bin register
export LOOP_DECISION = u_argmax.decision_word*
export LOOP_TAIL     = u_ts*.u_ram
export LOOP_BIN      = u_isi.difference_* u_isi.low_*

# Utilisation of the L-shaped core after placement
export CHECK_UTIL_MIN = 50
export CHECK_UTIL_MAX = 70
