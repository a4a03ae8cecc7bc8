ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
endif

# Own gate-level checks and measurements
-include scripts/gatesim.mk
-include scripts/metrics.mk
-include scripts/selftest.mk
-include scripts/views.mk

FLOW_HOME ?= /opt/orfs/flow
DEFAULT_LANES = 7
LANES     ?= $(DEFAULT_LANES)
NUM_CORES ?= 8
VARIANT   ?= $(if $(filter $(DEFAULT_LANES),$(LANES)),base,lanes$(LANES))

WORK_HOME   := $(CURDIR)/build/flow
RESULTS_DIR := $(WORK_HOME)/results/asap7/cckd/$(VARIANT)
REPORTS_DIR := $(WORK_HOME)/reports/asap7/cckd/$(VARIANT)
LOG_DIR     := $(WORK_HOME)/logs/asap7/cckd/$(VARIANT)

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(VARIANT) \
  LANES=$(LANES) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  $(FLOW_ARGS)

.PHONY: synth floorplan place cts route route-resume eco eco-run eco-vt final ci-flow clean place-reports routed-reports signoff-base \
        ci-checks synth-counts outline bumps early signoff

# STAGES
synth:
	$(ORFS) synth
	@grep -E "Chip area|cells$$" $(REPORTS_DIR)/synth_stat.txt | tail -2

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) place-reports

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# A detailed route that is too long for one run is run with
# DETAILED_ROUTE_END_ITERATION set, and route-resume then continues it in
# steps on the saved 5_2_route.odb until it is clean, the steps run out or
# the budget in minutes (0: none) would be overrun.
DETAILED_ROUTE_RESUME_ITERATIONS ?= 64
ROUTE_RESUME_BUDGET_MIN ?= 0

route-resume:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume \
	  DETAILED_ROUTE_RESUME_ITERATIONS=$(DETAILED_ROUTE_RESUME_ITERATIONS) \
	  ROUTE_RESUME_BUDGET_MIN=$(ROUTE_RESUME_BUDGET_MIN)
	@grep -q "^ROUTE RESUMED" $(LOG_DIR)/5_2_route_resume.log || { echo "route-resume failed, see $(LOG_DIR)/5_2_route_resume.log"; exit 1; }

# The routed database is mended by ECO (flow/scripts/eco.tcl). The flow's
# 5_route.odb is kept as 5_4_pre_eco.odb and replaced by the mended one,
# which the finishing stage reads.
# The ECO's detailed route runs in steps (eco_route.tcl): ECO_ROUTE_STEPS at
# most, within ECO_ROUTE_BUDGET_MIN minutes (0: none). A route that stops on
# a pin without access point (DRT-1231) is run again with the nets of the
# pins found so far unrouted, ECO_ROUTE_ATTEMPTS times at most.
ECO_DONE = $(RESULTS_DIR)/5_4_eco.done
ECO_ROUTE_STEPS ?= 64
ECO_ROUTE_BUDGET_MIN ?= 0
ECO_ROUTE_ATTEMPTS ?= 4
ECO_REROUTE_PINS ?=
ECO_FOUND_PINS = $(RESULTS_DIR)/5_4_eco_found_pins.txt

# ECO_ROUTE = 1 runs the ECO with its detailed route (eco-run) ahead of the
# threshold-voltage ECO (eco-vt). It is off. The router's own check
# (drt::check_drc) reads markers on routes that it wrote with none, once
# they are read back from the database (43 in a 60 um square of pass8's
# 5_2_route.odb: spacing, end-of-line and width shapes of 8 to 18 nm on
# single nets). Its pass over every tile starts from such markers, which
# is the likely cause of what it left: on pass8 with 12 cells added 2,219
# markers after 36 minutes, on pass5 with 28 cells 2,222 after 41. Hold misses after routing are mended
# without a route in eco-vt instead (eco_hold_resize.tcl).
ECO_ROUTE ?= 0

eco: route
	@if [ ! -f $(ECO_DONE) ] || [ $(RESULTS_DIR)/5_3_fillcell.odb -nt $(ECO_DONE) ]; then \
	  if [ "$(ECO_ROUTE)" = 1 ]; then $(MAKE) --no-print-directory eco-run || exit 1; fi; \
	  $(MAKE) --no-print-directory eco-vt || exit 1; \
	fi

# eco-vt gives the registers that launch hold misses into macro inputs
# their regular-threshold twin on the routed database, which needs no
# route (flow/scripts/eco_vt_hold.tcl). 5_route.odb is kept as
# 5_5_pre_vt.odb and replaced.
eco-vt:
	cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_5_pre_vt.odb
	rm -f $(ECO_DONE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_extract \
	  ECO_INPUT=5_5_pre_vt.odb ECO_SPEF=$(RESULTS_DIR)/5_5_eco_vt_before.spef
	@grep -q "^ECO EXTRACTED" $(LOG_DIR)/5_5_eco_vt_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_vt \
	  ECO_INPUT=5_5_pre_vt.odb ECO_OUTPUT=$(RESULTS_DIR)/5_route.odb \
	  ECO_SPEF=$(RESULTS_DIR)/5_5_eco_vt_before.spef
	@grep -q "^ECO VT DONE" $(LOG_DIR)/5_5_eco_vt.log || { echo "ECO VT FAIL, see $(LOG_DIR)/5_5_eco_vt.log"; exit 1; }
	touch $(ECO_DONE)

# eco-run mends the variant's 5_route.odb without looking at the stages
# before it, which may have been copied from another variant.
eco-run:
	cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_4_pre_eco.odb
	rm -f $(ECO_FOUND_PINS) $(ECO_DONE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_INPUT=5_4_pre_eco.odb ECO_SPEF=$(RESULTS_DIR)/5_4_eco_before.spef
	@grep -q "^ECO EXTRACTED" $(LOG_DIR)/5_4_eco_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_4_pre_eco.odb ECO_PLACED=5_4_eco_placed.odb ECO_SPEF=$(RESULTS_DIR)/5_4_eco_before.spef
	@if grep -q "^ECO NOTHING TO MEND" $(LOG_DIR)/5_4_eco.log; then \
	  echo "ECO nothing to mend: 5_route.odb goes on unchanged"; exit 0; \
	fi; \
	grep -q "^ECO REPAIRED" $(LOG_DIR)/5_4_eco.log || { echo "ECO FAIL, see $(LOG_DIR)/5_4_eco.log"; exit 1; }; \
	touch $(ECO_FOUND_PINS); \
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(LOG_DIR)/5_4_eco_route_$$attempt.log; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt \
	    ECO_PLACED=5_4_eco_placed.odb ECO_OUTPUT=$(RESULTS_DIR)/5_route.odb \
	    ECO_ROUTE_STEPS=$(ECO_ROUTE_STEPS) ECO_ROUTE_BUDGET_MIN=$(ECO_ROUTE_BUDGET_MIN) \
	    ECO_REROUTE_PINS="$(ECO_REROUTE_PINS) $(ECO_FOUND_PINS)" ECO_FOUND_PINS=$(ECO_FOUND_PINS); \
	  grep -q "^ECO ROUTE AGAIN" $$log || break; \
	done; \
	grep -q "^ECO DONE" $$log || { echo "ECO FAIL, see $$log"; exit 1; }

final: eco
	$(ORFS) finish

# Mode constraints for the placement reports
SDC_func  ?= $(CURDIR)/flow/constraints/cckd_func.sdc
SDC_mbist ?= $(CURDIR)/flow/constraints/cckd_mbist.sdc

# Timing at the slow corner after global and after detailed placement, and a
# picture of the placed block
place-reports:
	mkdir -p runs
	$(foreach stage,3_3_place_gp 3_5_place_dp,$(foreach mode,func mbist,\
	  $(ORFS) run STAGE_ODB=$(stage) TIMING_MODE=$(mode) TIMING_SDC="$(SDC_$(mode))" \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(stage)_$(mode) &&)) true
	IMAGE_ODB=$(RESULTS_DIR)/3_5_place_dp.odb IMAGE_FILE=$(CURDIR)/runs/cckd_placed.png \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui \
	  $(CURDIR)/flow/scripts/save_image.tcl

# The same timing report on the routed database, with its extracted
# parasitics (slow corner, func mode): worst paths and the decision loop
routed-reports:
	$(ORFS) run STAGE_ODB=6_final TIMING_MODE=func TIMING_SDC="$(SDC_func)" \
	  TIMING_SPEF=$(RESULTS_DIR)/6_final.spef RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_6_final_func
	@sed -n '/DECISION LOOP/,$$p' $(REPORTS_DIR)/timing_6_final_func.rpt | grep -E "^ *-?[0-9.]+ +\S+ *$$|slack|DECISION" | head -n 20

# CI
# The flow through placement, then the constraint and supply checks and the
# floorplan and scan targets on its database. Global placement leaves cells
# overlapping the notch's edges and the macro halos, so the floorplan targets
# are held on the legalised placement.
CI_STAGE ?= 3_5_place_dp

# ORFS runs serially here: under a parallel make its intermediate SDC rules
# are missed from a clean build folder.
ci-flow:
	$(ORFS) -j 1 $(RESULTS_DIR)/$(CI_STAGE).odb
	$(MAKE) ci-checks

ci-checks:
	$(ORFS) run STAGE_ODB=$(CI_STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints
	$(ORFS) run STAGE_ODB=$(CI_STAGE) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Constraints and taps of the placed block, as CI runs them
early:
	signoff run signoff/cckd.toml --early $(RESULTS_DIR)/$(CI_STAGE).odb

# SIGN-OFF
# The flow to GDS, then the whole signoff run and the project's own checks
# on the routed database. Every step runs, and the target fails afterwards
# if any did.
SIGNOFF_OWN_CHECKS = scan-shift xcheck mbist-netlist cg-share vt-share utilisation power-ratios power-groups loop-latency \
                     clock-tree ci-checks selftest views views-check
SIGNOFF_DIR        = build/signoff-$(VARIANT)
# --record for the run whose figures the README gives
SIGNOFF_ARGS      ?=

signoff: signoff-base

signoff-base: final
	@mkdir -p $(SIGNOFF_DIR)-own
	@failed=0; \
	signoff run signoff/cckd.toml -D variant=$(VARIANT) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_DIR)-own/signoff.log 2>&1 || failed=1; \
	tail -n 1 $(SIGNOFF_DIR)-own/signoff.log; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  log=$(SIGNOFF_DIR)-own/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %s  %s\n' $$check $$verdict "$$(grep -E 'PASS|FAIL|share|ratio|latency|utilisation' $$log | tail -n 1)"; \
	done; \
	exit $$failed

# Outline from the synthesised netlist, and the bump source points on the grid
outline:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/outline.tcl RUN_LOG_NAME_STEM=outline

bumps: floorplan
	BUMPS_ODB=$(RESULTS_DIR)/2_floorplan.odb openroad -no_init -exit flow/scripts/bumps.tcl

# Trial synthesis of the accepted lane counts
synth-counts:
	for lanes in 7 8 10; do $(MAKE) synth LANES=$$lanes || exit 1; done
	for lanes in 7 8 10; do \
	  variant=$$( [ $$lanes = 7 ] && echo base || echo lanes$$lanes ); \
	  printf "LANES=%-3s " $$lanes; \
	  grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" \
	    $(WORK_HOME)/reports/asap7/cckd/$$variant/synth_stat.txt | tr -s ' ' | tr '\n' ' '; \
	  echo; \
	done

clean::
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# CONTINUOUS INTEGRATION
# Function checks and the flow through placement run side by side.
PYTHON ?= /usr/bin/python3

.PHONY: ci ci-function ci-layout ci-model

ci:
	$(MAKE) -j 4 ci-function ci-layout ci-model

ci-model:
	$(PYTHON) model/test_model.py

ci-function:
	signoff run signoff/cckd.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function

ci-layout: ci-flow
	signoff run signoff/cckd.toml --early $(RESULTS_DIR)/$(CI_STAGE).odb --out build/signoff-ci-early
