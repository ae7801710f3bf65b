SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

export FLOW_DIR    ?= build/flow
export RESULTS_DIR  = $(FLOW_DIR)/results
export REPORTS_DIR  = $(FLOW_DIR)/reports
export LOGS_DIR     = $(FLOW_DIR)/logs
STAMPS_DIR          = $(FLOW_DIR)/stamps

export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export FUNC_SDC   = constraints/func.sdc

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan pdn global_place place check_floorplan count_slvt picture run_script clean FORCE
all: place

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
pdn: $(RESULTS_DIR)/2_2_pdn.odb
global_place: $(RESULTS_DIR)/3_1_global_place.odb
place: $(RESULTS_DIR)/3_2_place.odb

# a stage runs again only when the content of its inputs or settings changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; cat $(2); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each tool run leaves its whole log, and its own summary lines on the terminal
define run
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	@rm -f $@
	$(1) > $(LOGS_DIR)/$(2).log 2>&1 || { tail -30 $(LOGS_DIR)/$(2).log; exit 1; }
	@grep -E '^(synth|scan|floorplan|pdn|place|timing):|ERROR' $(LOGS_DIR)/$(2).log || true
	@! grep -E '$(CONSTRAINT_FAULTS)' $(LOGS_DIR)/$(2).log || { rm -f $@; exit 1; }
endef

# a constraint that matches nothing or an endpoint left unconstrained stops the flow
CONSTRAINT_FAULTS = STA-0(349|363|366|471)|unconstrained endpoint

SETUP_VARS = DESIGN THREADS SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
settings = $(foreach v,$(1),$(v)=$($(v)))

# synthesis reads run-time copies of the slow libraries, unpacked
export SYNTH_LIBS = $(foreach f,$(SLOW_LIBS),$(if $(findstring _$(SYNTH_VT)VT_SS,$(f)),$(FLOW_DIR)/lib/$(notdir $(f:.gz=))))

$(FLOW_DIR)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(FLOW_DIR)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

SYNTH_VARS = DESIGN RTL_FILES SYNTH_LIBS MACRO_LIBS SYNTH_PERIOD_PS SYNTH_VT SYNTH_DONT_USE TIE_HIGH TIE_LOW SYNTH_BUFFER
$(STAMPS_DIR)/synth: FORCE
	$(call stamp,$(call settings,$(SYNTH_VARS)),$(RTL_FILES) flow/synth.tcl)

$(RESULTS_DIR)/1_synth.v: $(STAMPS_DIR)/synth | $(SYNTH_LIBS)
	$(call run,yosys -c flow/synth.tcl,1_synth)

FLOORPLAN_VARS = $(SETUP_VARS) SITE CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN CELL_AREA_UM2 KEEPOUT_FRACTION \
  BANK_CHANNEL WEIGHT_CHANNEL MACRO_ROW_HALO TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V
$(STAMPS_DIR)/floorplan: FORCE $(RESULTS_DIR)/1_synth.v
	$(call stamp,$(call settings,$(FLOORPLAN_VARS)),$(RESULTS_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/pins.tcl $(FUNC_SDC))

$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMPS_DIR)/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

PDN_VARS = $(SETUP_VARS) SUPPLY_PIN_LAYER
$(STAMPS_DIR)/pdn: FORCE $(RESULTS_DIR)/2_1_floorplan.odb
	$(call stamp,$(call settings,$(PDN_VARS)),$(RESULTS_DIR)/2_1_floorplan.odb flow/setup.tcl flow/pdn.tcl $(FUNC_SDC))

$(RESULTS_DIR)/2_2_pdn.odb: $(STAMPS_DIR)/pdn
	$(call run,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

PLACE_VARS = $(SETUP_VARS) DONT_USE_CELLS PLACE_DENSITY UNIT_SLACK_PS PLACE_PAD_SITES DETAIL_PAD_SITES PIN_LAYER_H PIN_LAYER_V \
  KEEPOUT_FRACTION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLEW_MARGIN CAP_MARGIN
$(STAMPS_DIR)/global_place: FORCE $(RESULTS_DIR)/2_2_pdn.odb
	$(call stamp,$(call settings,$(PLACE_VARS)),$(RESULTS_DIR)/2_2_pdn.odb flow/setup.tcl flow/global_place.tcl \
	  flow/scan_stitch.tcl flow/pins.tcl flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/3_1_global_place.odb: $(STAMPS_DIR)/global_place
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_global_place)

$(STAMPS_DIR)/place: FORCE $(RESULTS_DIR)/3_1_global_place.odb
	$(call stamp,$(call settings,$(PLACE_VARS)),$(RESULTS_DIR)/3_1_global_place.odb flow/setup.tcl flow/detail_place.tcl \
	  flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/3_2_place.odb: $(STAMPS_DIR)/place
	$(call run,$(OPENROAD) flow/detail_place.tcl,3_2_place)

# floorplan targets on a placed design and the flow's settings, and the flavour count; neither builds anything
CHECK_DB ?= $(RESULTS_DIR)/3_2_place.odb
check_floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_DB)

count_slvt:
	$(OPENROAD_PYTHON) scripts/count_slvt.py $(CHECK_DB)

clean:
	rm -rf $(FLOW_DIR)

# placement picture, one colour a unit group
PICTURE_STAGE ?= 3_2_place
picture:
	$(OPENROAD_PYTHON) flow/picture.py $(RESULTS_DIR)/$(PICTURE_STAGE).odb $(REPORTS_DIR)/$(PICTURE_STAGE).png

# a script of one's own in the flow's settings, to look into a stage
run_script:
	$(OPENROAD) $(SCRIPT)

# continuous integration: model checks, bench and mutants, placement and the early sign-off
.PHONY: ci model_test function_check early_check
ci: model_test function_check place check_floorplan count_slvt early_check

model_test:
	PYTHONPYCACHEPREFIX=$(FLOW_DIR)/pycache python3 -m pytest -q -p no:cacheprovider model/test_model.py

function_check:
	signoff run signoff/corydalis_ftb.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early_check: $(RESULTS_DIR)/3_2_place.odb
	signoff run signoff/corydalis_ftb.toml -j $(THREADS) --early $(RESULTS_DIR)/3_2_place.odb --out build/signoff/early
