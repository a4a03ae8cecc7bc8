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

.PHONY: eco-src eco-synth eco-plan eco-function ci-eco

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
	  ECO_STITCH_TCL=$(CURDIR)/flow/scripts/scan_stitch.tcl ECO_FILL_HALO_UM=3 \
	  ECO_SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt ECO_SCAN_CHAINS_OUT=$(ECO_DIR)/scan_chains_eco.txt \
	  ECO_NETS_OUT=$(ECO_DIR)/eco_nets.txt ECO_CELLS_OUT=$(ECO_DIR)/eco_cells.txt \
	  ECO_OUTPUT=$(ECO_DIR)/7_1_eco_placed.odb
	@grep -q "^ECO FUNCTION DONE" $(WORK_HOME)/logs/asap7/cckd/$(ECO_VARIANT)/7_1_eco_function.log

# CI: the patched copy's function checks
ci-eco: eco-src
	signoff run signoff/cckd_eco.toml --only lock,design,bench --out build/signoff-ci-eco
