# FUNCTIONAL ECO OF RELEASE 1.2
# The patch in eco/ is applied to a copy of the RTL and testbench in
# build/eco/src, which the ECO's own sign-off configuration reads. The base's
# RTL and flow scripts stay as they are.
ECO_SRC      = build/eco/src
ECO_BASE    ?= $(VARIANT)
ECO_VARIANT ?= $(ECO_BASE)-eco
ECO_BASE_DIR = $(WORK_HOME)/results/asap7/cckd/$(ECO_BASE)
ECO_DIR      = $(WORK_HOME)/results/asap7/cckd/$(ECO_VARIANT)
ECO_LIBERTY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_RVT_SS_*.lib* $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib

.PHONY: eco-src eco-synth eco-plan eco-function eco-route eco-finish eco-signoff eco-paths ci-eco

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	cd $(ECO_SRC) && patch -s -p1 < $(CURDIR)/eco/rtl.patch && patch -s -p1 < $(CURDIR)/eco/tb.patch
	sed -i -e 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/files.f
	sed -i -e 's:"rtl/:"$(ECO_SRC)/rtl/:' -e 's:"tb/:"$(ECO_SRC)/tb/:' $(ECO_SRC)/design.json

# The patched RTL through the frozen synthesis script
eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	  FLOW_VARIANT=$(ECO_VARIANT) LANES=$(LANES) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILELIST=$(CURDIR)/$(ECO_SRC)/rtl/files.f synth

# Registers whose next state changes, and the logic to copy for them
eco-plan: eco-synth
	openroad -no_init -no_splash -exit -threads 1 eco/scripts/eco_nets.tcl \
	  > $(ECO_DIR)/routed_nets.log 2>&1 || { tail $(ECO_DIR)/routed_nets.log; exit 1; }
	$(PYTHON) eco/scripts/eco_cones.py $(ECO_BASE_DIR)/1_2_yosys.v $(ECO_DIR)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --routed-nets $(ECO_DIR)/routed_nets.txt \
	  --out $(ECO_DIR)/eco_plan.json --tcl $(ECO_DIR)/eco_plan.tcl

eco-plan: export ECO_ROUTED_ODB = $(ECO_BASE_DIR)/6_final.odb
eco-plan: export ECO_ROUTED_NETS = $(ECO_DIR)/routed_nets.txt

# The plan on a copy of the base's final database: new cells placed in
# free sites near their loads, the new flops on their clocks and chains
eco-function: eco-plan
	cp $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.sdc $(ECO_BASE_DIR)/scan_chains.txt $(ECO_DIR)/
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/scripts/eco_function.tcl RUN_LOG_NAME_STEM=7_1_eco_function \
	  ECO_INPUT=6_final.odb ECO_INPUT_SDC=6_final.sdc ECO_PLAN_TCL=$(ECO_DIR)/eco_plan.tcl ECO_PREFIX=eco_cut_ \
	  ECO_STITCH_TCL=$(CURDIR)/flow/scripts/scan_stitch.tcl ECO_FILL_HALO_UM=5 ECO_ACCESS_TRACKS=2 ECO_ACCESS_ROUNDS=12 \
	  ECO_SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt ECO_SCAN_CHAINS_OUT=$(ECO_DIR)/scan_chains_eco.txt \
	  ECO_NETS_OUT=$(ECO_DIR)/eco_nets.txt ECO_CELLS_OUT=$(ECO_DIR)/eco_cells.txt \
	  ECO_OUTPUT=$(ECO_DIR)/7_1_eco_placed.odb
	@grep -q "^ECO FUNCTION DONE" $(WORK_HOME)/logs/asap7/cckd/$(ECO_VARIANT)/7_1_eco_function.log

# The ECO's nets routed in a scratch database in which every other net is
# held as special wiring, and their routes spliced into the edited
# database (eco/scripts/eco_route_held.tcl). The result is the ECO
# variant's 5_route.odb, with the base's constraints.
ECO_HELD = ECO_NETS=$(ECO_DIR)/eco_nets.txt ECO_DEF=$(ECO_DIR)/7_2_eco_held.def \
  ECO_ROUTES=$(ECO_DIR)/7_2_eco_held_routes.txt ECO_ROUTED_DEF=$(ECO_DIR)/7_2_eco_held_routed.def \
  ECO_OBSTRUCTIONS=$(ECO_DIR)/7_2_eco_held_obstructions.txt ECO_RELEASED=$(ECO_DIR)/7_2_eco_held_released.txt
ECO_ROUTE_ATTEMPTS ?= 8
eco-route: eco-function
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/scripts/eco_route_held.tcl \
	  RUN_LOG_NAME_STEM=7_2_eco_held_def ECO_ROUTE_STEP=def ECO_INPUT=7_1_eco_placed.odb $(ECO_HELD)
	@grep -q "^ECO ROUTE HELD DEF" $(WORK_HOME)/logs/asap7/cckd/$(ECO_VARIANT)/7_2_eco_held_def.log
	rm -f $(ECO_DIR)/7_2_eco_held_obstructions.txt $(ECO_DIR)/7_2_eco_held_released.txt
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/scripts/eco_route_held.tcl \
	    RUN_LOG_NAME_STEM=7_2_eco_held_route_$$attempt ECO_ROUTE_STEP=route \
	    ECO_GRT_PREPARE=$(CURDIR)/flow/scripts/grt_prepare.tcl $(ECO_HELD) > /dev/null 2>&1; \
	  log=$(WORK_HOME)/logs/asap7/cckd/$(ECO_VARIANT)/7_2_eco_held_route_$$attempt.log; \
	  grep "^ECO ROUTE HELD" $$log; \
	  grep -q "^ECO ROUTE HELD ROUTED" $$log && break; \
	  grep -q "^ECO ROUTE HELD AGAIN" $$log || { tail -n 20 $$log; exit 1; }; \
	done; \
	grep -q "^ECO ROUTE HELD ROUTED" $$log
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/scripts/eco_route_held.tcl \
	  RUN_LOG_NAME_STEM=7_2_eco_held_splice ECO_ROUTE_STEP=splice ECO_INPUT=7_1_eco_placed.odb \
	  ECO_INPUT_SDC=6_final.sdc ECO_OUTPUT=5_route.odb $(ECO_HELD)
	@grep -q "^ECO ROUTE HELD SPLICED" $(WORK_HOME)/logs/asap7/cckd/$(ECO_VARIANT)/7_2_eco_held_splice.log
	cp $(ECO_DIR)/6_final.sdc $(ECO_DIR)/5_route.sdc

# The threshold-voltage stage of the base on the ECO's routed database,
# then the flow's finishing stages: final report, parasitics, GDS
eco-finish: eco-route
	$(MAKE) --no-print-directory eco-vt VARIANT=$(ECO_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# SIGN-OFF OF THE ECO
# The ECO's own configuration, then the new flag's input path at each
# corner and the project's own checks on the ECO database. Every step runs,
# and the target fails afterwards if any did.
ECO_SIGNOFF_DIR = build/signoff-$(ECO_VARIANT)
ECO_OWN_CHECKS  = scan-shift xcheck mbist-netlist cg-share vt-share utilisation power-ratios loop-latency \
                  clock-tree views views-check
ECO_PATHS_DIR   = $(ECO_SIGNOFF_DIR)-own/paths

eco-signoff: eco-finish
	@mkdir -p $(ECO_SIGNOFF_DIR)-own
	@failed=0; \
	signoff run signoff/cckd_eco.toml -D base=$(ECO_BASE) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) \
	  > $(ECO_SIGNOFF_DIR)-own/signoff.log 2>&1 || failed=1; \
	tail -n 1 $(ECO_SIGNOFF_DIR)-own/signoff.log; \
	for check in eco-paths $(ECO_OWN_CHECKS); do \
	  log=$(ECO_SIGNOFF_DIR)-own/$$check.log; \
	  if $(MAKE) --no-print-directory $$check VARIANT=$(ECO_VARIANT) ECO_BASE=$(ECO_BASE) LOOP_FILES=$(ECO_SRC)/rtl/files.f \
	       > $$log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %s  %s\n' $$check $$verdict "$$(grep -E 'PASS|FAIL|share|ratio|latency|utilisation|ECO PATH' $$log | tail -n 1)"; \
	done; \
	exit $$failed

# The path from smp_sof into u_regs.cut_event at each corner, with the
# parasitics that the ECO's sign-off extracted (run eco-signoff first)
eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@for corner in SS TT FF; do \
	  ECO_ODB=$(ECO_DIR)/6_final.odb ECO_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef ECO_CORNER=$$corner \
	  ECO_SDC=$(CURDIR)/flow/constraints/cckd_func.sdc ECO_REPORT=$(ECO_PATHS_DIR)/$$corner.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -threads 1 -exit eco/scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_PATHS_DIR)/$$corner.log; exit 1; }; \
	  grep "^ECO PATH" $(ECO_PATHS_DIR)/$$corner.rpt; \
	done

# CI: the patched copy's function checks
ci-eco: eco-src
	signoff run signoff/cckd_eco.toml --only lock,design,bench --out build/signoff-ci-eco
