# HAND-OFF VIEWS
# GDS, LEF, netlists, SPEF, SDC and Liberty of the variant's final database,
# in build/views/VARIANT. The file rules match build/views/VARIANT/FILE,
# because VARIANT is not known yet when this file is read.
VIEWS_DIR      = build/views/$(VARIANT)
VIEWS_ODB     ?= $(RESULTS_DIR)/6_final.odb
VIEWS_SOURCE   = $(dir $(VIEWS_ODB))
VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func shift mbist
VIEWS_MODELS   = func shift
VIEWS_JOBS    ?= 2

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,cckd.gds cckd.lef cckd.v cckd_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),cckd_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),cckd_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(VIEWS_MODELS),$(foreach corner,$(VIEWS_CORNERS),cckd_$(mode)_$(corner).lib)))

# One openroad session a view, on one thread. The logs stay with the views,
# out of the variant's own folders.
VIEWS_RUN = $(ORFS) NUM_CORES=1 LOG_DIR=$(CURDIR)/$(VIEWS_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(VIEWS_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(VIEWS_DIR)/objects \
  VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
  VIEWS_SPEF=$(abspath $(VIEWS_SOURCE))/6_final.spef run

# Prints a line of the platform's make variables
VIEWS_PLATFORM = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: views views-check views-check-lef views-check-liberty views-check-timing

# Views older than the database are written again
views:
	@test -f $(VIEWS_ODB) || { echo "VIEWS FAIL no database $(VIEWS_ODB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	@find $(VIEWS_DIR) -maxdepth 1 -type f ! -newer $(VIEWS_ODB) -delete
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -s -j $(VIEWS_JOBS) $(VIEWS_FILES) || exit 1; \
	echo "VIEWS written in $$(( $$(date +%s) - start )) s"; \
	for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "VIEWS FAIL no $$file"; exit 1; }; \
	  printf "%12d  %s\n" $$(stat -c %s $$file) $$(basename $$file); \
	done

# Every file rule below writes a missing view only: the target views first
# removes those older than the database.

# GDS AND PARASITICS
# The signed-off GDS with its fill. The kit's extraction rules hold one
# model, so every corner's SPEF is the flow's one extraction.
build/views/%/cckd.gds:
	@cp $(VIEWS_SOURCE)6_final.gds $@

build/views/%/cckd_SS.spef:
	@cp $(VIEWS_SOURCE)6_final.spef $@

build/views/%/cckd_TT.spef: build/views/%/cckd_SS.spef
	@ln -f $< $@

build/views/%/cckd_FF.spef: build/views/%/cckd_SS.spef
	@ln -f $< $@

# NETLISTS AND ABSTRACT
build/views/%/cckd.v build/views/%/cckd_physical.v &:
	@$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/write_netlist.tcl RUN_LOG_NAME_STEM=netlist > /dev/null
	@grep "^VIEWS" build/views/$*/logs/netlist.log

build/views/%/cckd.lef:
	@$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/write_lef.tcl RUN_LOG_NAME_STEM=lef > /dev/null
	@grep "^VIEWS" build/views/$*/logs/lef.log

# CONSTRAINTS AND TIMING MODELS
# The stem is VARIANT/cckd_MODE_CORNER
views_mode   = $(word 2,$(subst _, ,$(notdir $(1))))
views_corner = $(word 3,$(subst _, ,$(notdir $(1))))

build/views/%.sdc:
	@$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(notdir $*) \
	  VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) > /dev/null
	@grep "^VIEWS" build/views/$(dir $*)logs/sdc_$(notdir $*).log

.PRECIOUS: build/views/%.sdc

build/views/%.lib: build/views/%.sdc
	@$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/write_liberty.tcl RUN_LOG_NAME_STEM=lib_$(notdir $*) \
	  VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) > /dev/null
	@grep "^VIEWS" build/views/$(dir $*)logs/lib_$(notdir $*).log

# READ-BACKS
# Each prints its verdict and fails on a mismatch. The abstract is read into
# an empty design, the Liberty and the netlist by OpenSTA.
VIEWS_CHECK_LEF  ?= $(VIEWS_DIR)/cckd.lef
VIEWS_CHECK_LIB  ?= $(foreach mode,$(VIEWS_MODELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cckd_$(mode)_$(corner).lib))
VIEWS_CHECK_SDC  ?= $(VIEWS_DIR)/cckd_func_SS.sdc
VIEWS_CHECK_SPEF ?= $(VIEWS_DIR)/cckd_SS.spef
SIGNOFF_REPORT   ?= build/signoff-$(VARIANT)/report.json
VIEWS_CHECK_LOG   = $(VIEWS_DIR)/logs/check_$(1).log
VIEWS_VERDICT     = 2>&1 | tee $(call VIEWS_CHECK_LOG,$(1)) | grep "^VIEWS"; \
  grep -q "^VIEWS [A-Z]* PASS" $(call VIEWS_CHECK_LOG,$(1))

views-check: views-check-lef views-check-liberty views-check-timing

views-check-lef:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/pins_expected.tcl RUN_LOG_NAME_STEM=check_pins > /dev/null
	@VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef VIEWS_LEF=$(VIEWS_CHECK_LEF) \
	  VIEWS_PINS=$(VIEWS_DIR)/check/pins.tsv VIEWS_NETLIST=$(VIEWS_DIR)/cckd.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/views/check_lef.tcl $(call VIEWS_VERDICT,lef)

views-check-liberty:
	@mkdir -p $(VIEWS_DIR)/logs
	@VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_LIBERTY="$(VIEWS_CHECK_LIB)" \
	  sta -no_init -no_splash -threads 1 -exit scripts/views/check_liberty.tcl $(call VIEWS_VERDICT,liberty)

views-check-timing:
	@mkdir -p $(VIEWS_DIR)/logs
	@VIEWS_LIBERTY="$(call VIEWS_PLATFORM,WC_NLDM_LIB_FILES) $(call VIEWS_PLATFORM,ADDITIONAL_LIBS)" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/cckd.v VIEWS_SDC=$(VIEWS_CHECK_SDC) VIEWS_SPEF=$(VIEWS_CHECK_SPEF) \
	  VIEWS_PORTS=$(VIEWS_DIR)/reports/$(basename $(notdir $(VIEWS_CHECK_SDC))).ports \
	  VIEWS_SIGNOFF_REPORT=$(SIGNOFF_REPORT) VIEWS_FIGURE=setup_slack_func_SS_ns \
	  sta -no_init -no_splash -threads 1 -exit scripts/views/check_timing.tcl $(call VIEWS_VERDICT,timing)
