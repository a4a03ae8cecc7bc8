# PROJECT METRICS
# The routed database of the variant is measured once it exists, the placed one until then.
METRICS_DIR   ?= $(CURDIR)/build/metrics
METRICS_STAGE ?= $(if $(wildcard $(RESULTS_DIR)/6_final.odb),6_final,3_5_place_dp)
METRICS_ODB   ?= $(RESULTS_DIR)/$(METRICS_STAGE).odb

# LIMITS OF THE SPECIFICATION
CG_SHARE_MIN        = 92
VT_SHARE_MAX        = 28
IDLE_RATIO_MAX      = 15
IDLE_RATIO_BUDGET   = 10
TWO_CHAIN_RATIO_MAX = 60
LOOP_LATENCY_MAX    = 11

METRICS_RUN = $(ORFS) NUM_CORES=4 LOG_DIR=$(METRICS_DIR)/logs \
  METRICS_ODB=$(abspath $(METRICS_ODB)) run

.PHONY: metrics cg-share vt-share utilisation power-ratios power-groups loop-latency clock-tree

metrics: cg-share vt-share utilisation power-ratios loop-latency

# NETLIST FIGURES
cg-share:
	$(METRICS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/cg_share.tcl RUN_LOG_NAME_STEM=cg_share \
	  CG_SHARE_MIN=$(CG_SHARE_MIN)

vt-share:
	$(METRICS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share \
	  VT_SHARE_MAX=$(VT_SHARE_MAX)

# The starting target and the ceiling are the flow's OUTLINE_UTILISATION and CHECK_UTIL_MAX.
utilisation:
	$(METRICS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/utilisation.tcl RUN_LOG_NAME_STEM=utilisation

# POWER RATIOS
# The simulations are built in a make of their own, because their file names follow the
# database, which is not known yet when this file is read.
POWER_DIR        ?= $(METRICS_DIR)/power/$(notdir $(patsubst %/,%,$(dir $(abspath $(METRICS_ODB)))))-$(basename $(notdir $(METRICS_ODB)))
POWER_PARASITICS ?= $(if $(filter 6_final,$(basename $(notdir $(METRICS_ODB)))),$(dir $(abspath $(METRICS_ODB)))6_final.spef,placement)
POWER_SDC        ?= $(CURDIR)/flow/constraints/cckd_func.sdc

power-ratios:
	$(MAKE) --no-print-directory -f scripts/power/power.mk FLOW_HOME=$(FLOW_HOME) \
	  METRICS_DIR=$(METRICS_DIR) METRICS_ODB=$(abspath $(METRICS_ODB)) POWER_DIR=$(POWER_DIR)
	$(METRICS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/power_ratios.tcl RUN_LOG_NAME_STEM=power_ratios \
	  POWER_DIR=$(POWER_DIR) POWER_SDC=$(POWER_SDC) POWER_PARASITICS=$(POWER_PARASITICS) \
	  IDLE_RATIO_MAX=$(IDLE_RATIO_MAX) IDLE_RATIO_BUDGET=$(IDLE_RATIO_BUDGET) \
	  TWO_CHAIN_RATIO_MAX=$(TWO_CHAIN_RATIO_MAX)

# POWER BY GROUP
# One run's power split by the cells' place in the clock network, from the activity that
# power-ratios records (run that first). A check of the script is that the groups add up to
# report_power's standard-cell total.
POWER_GROUPS_RUN ?= idle
power-groups:
	$(METRICS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/power_groups.tcl RUN_LOG_NAME_STEM=power_groups_$(POWER_GROUPS_RUN) \
	  POWER_DIR=$(POWER_DIR) POWER_SDC=$(POWER_SDC) POWER_PARASITICS=$(POWER_PARASITICS) \
	  POWER_GROUPS_RUN=$(POWER_GROUPS_RUN) POWER_GROUPS_REPORT=$(POWER_DIR)/$(POWER_GROUPS_RUN).groups.txt \
	  POWER_GROUPS_REGISTERS=$(POWER_DIR)/$(POWER_GROUPS_RUN).ungated.txt
	@cat $(POWER_DIR)/$(POWER_GROUPS_RUN).groups.txt

# DECISION LOOP
LOOP_FILES ?= rtl/files.f
LOOP_DIR   ?= $(METRICS_DIR)/loop_latency/$(basename $(notdir $(LOOP_FILES)))-lanes$(LANES)

loop-latency:
	$(MAKE) --no-print-directory -f scripts/loop_latency/loop.mk LANES=$(LANES) LOOP_FILES=$(LOOP_FILES) \
	  LOOP_DIR=$(LOOP_DIR) $(LOOP_DIR)/Vloop_latency_tb
	$(LOOP_DIR)/Vloop_latency_tb +limit=$(LOOP_LATENCY_MAX)

# CLOCK TREE
# The variant's latest database with a tree: routed, globally routed or after the tree.
# The routed one is timed with its extracted parasitics (6_final.spef).
CLOCK_TREE_STAGE ?= $(firstword $(foreach stage,6_final 5_1_grt 4_cts,$(if $(wildcard $(RESULTS_DIR)/$(stage).odb),$(stage))))

clock-tree:
	@test -n "$(CLOCK_TREE_STAGE)" || { echo "clock-tree: no database with a clock tree in $(RESULTS_DIR)"; exit 1; }
	$(ORFS) LOG_DIR=$(METRICS_DIR)/logs run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
	  CLOCK_TREE_ODB=$(RESULTS_DIR)/$(CLOCK_TREE_STAGE).odb CLOCK_TREE_SDC=$(RESULTS_DIR)/$(CLOCK_TREE_STAGE).sdc \
	  CLOCK_TREE_SPEF=$(wildcard $(RESULTS_DIR)/$(CLOCK_TREE_STAGE).spef)

# PORT BUDGETS
# The scan inputs' hold and the reference arrival behind it, with the
# constraints read in the order REFERENCE_ORDER (scripts/reference_pin.tcl)
REFERENCE_ORDER ?= written
REFERENCE_ODB   ?= 5_route.odb
REFERENCE_SPEF  ?= $(RESULTS_DIR)/6_final.spef

.PHONY: reference-pin
reference-pin:
	$(ORFS) LOG_DIR=$(METRICS_DIR)/logs run RUN_SCRIPT=$(CURDIR)/scripts/reference_pin.tcl \
	  RUN_LOG_NAME_STEM=reference_pin_$(REFERENCE_ORDER) REFERENCE_ORDER=$(REFERENCE_ORDER) \
	  REFERENCE_ODB=$(REFERENCE_ODB) REFERENCE_SDC=5_route.sdc REFERENCE_SPEF=$(REFERENCE_SPEF)
	@grep "^REFERENCE" $(METRICS_DIR)/logs/reference_pin_$(REFERENCE_ORDER).log
	@! grep -q "^REFERENCE FAIL" $(METRICS_DIR)/logs/reference_pin_$(REFERENCE_ORDER).log
