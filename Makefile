SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include checks.mk
.DEFAULT_GOAL := all

export FLOW_DIR    ?= build/flow
export RESULTS_DIR  = $(FLOW_DIR)/results
export REPORTS_DIR  = $(FLOW_DIR)/reports
export LOGS_DIR     = $(FLOW_DIR)/logs
STAMPS_DIR          = $(FLOW_DIR)/stamps

export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export FUNC_SDC   = constraints/func.sdc

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_ROUTE = openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan pdn global_place place cts global_route detail_route fill eco hold final gds views check_floorplan count_slvt picture layout_picture floorplan_picture run_script clean FORCE
all: place

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
pdn: $(RESULTS_DIR)/2_2_pdn.odb
global_place: $(RESULTS_DIR)/3_1_global_place.odb
place: $(RESULTS_DIR)/3_2_place.odb
cts: $(RESULTS_DIR)/4_1_cts.odb
global_route: $(RESULTS_DIR)/5_1_grt.odb
detail_route: $(RESULTS_DIR)/5_2_route.odb
hold: $(RESULTS_DIR)/5_2_hold.odb
fill: $(RESULTS_DIR)/5_3_fill.odb
eco: $(RESULTS_DIR)/5_4_eco.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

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
	@grep -E '^(synth|scan|spares|floorplan|pdn|place|clock|timing|route|eco|hold):|ERROR' $(LOGS_DIR)/$(2).log || true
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

PDN_VARS = $(SETUP_VARS) SUPPLY_PIN_LAYER MACRO_ROW_HALO CHANNEL_STRAP_REACH_UM
$(STAMPS_DIR)/pdn: FORCE $(RESULTS_DIR)/2_1_floorplan.odb
	$(call stamp,$(call settings,$(PDN_VARS)),$(RESULTS_DIR)/2_1_floorplan.odb flow/setup.tcl flow/pdn.tcl $(FUNC_SDC))

$(RESULTS_DIR)/2_2_pdn.odb: $(STAMPS_DIR)/pdn
	$(call run,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

PLACE_VARS = $(SETUP_VARS) DONT_USE_CELLS PLACE_DENSITY UNIT_SLACK_PS PLACE_PAD_SITES DETAIL_PAD_SITES PIN_LAYER_H PIN_LAYER_V \
  KEEPOUT_FRACTION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLEW_MARGIN CAP_MARGIN SPARE_CLUSTERS SPARE_MIX \
  SPARE_CLUSTER_HALF_UM SPARE_CLOCK_REACH_UM TIE_LOW
$(STAMPS_DIR)/global_place: FORCE $(RESULTS_DIR)/2_2_pdn.odb
	$(call stamp,$(call settings,$(PLACE_VARS)),$(RESULTS_DIR)/2_2_pdn.odb flow/setup.tcl flow/global_place.tcl \
	  flow/spares.tcl flow/scan_stitch.tcl flow/scan_domain.tcl flow/pins.tcl flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/3_1_global_place.odb: $(STAMPS_DIR)/global_place
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_global_place)

$(STAMPS_DIR)/place: FORCE $(RESULTS_DIR)/3_1_global_place.odb
	$(call stamp,$(call settings,$(PLACE_VARS)),$(RESULTS_DIR)/3_1_global_place.odb flow/setup.tcl flow/detail_place.tcl \
	  flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/3_2_place.odb: $(STAMPS_DIR)/place
	$(call run,$(OPENROAD) flow/detail_place.tcl,3_2_place)

CTS_VARS = $(PLACE_VARS) CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER MACRO_CLOCK_BUFFER MACRO_CLOCK_REPEATER_UM \
  CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP_PS CLOCK_SKEW_GOAL_PS \
  CLOCK_BALANCE_PASSES MACRO_CLOCK_LEAD_PS CLOCK_SEAT_REACH_UM CLOCK_LEAF_REACH_UM CLOCK_SINK_REACH_UM SETUP_VT_CELLS SETUP_MARGIN_PS HOLD_MARGIN_PS
$(STAMPS_DIR)/cts: FORCE $(RESULTS_DIR)/3_2_place.odb
	$(call stamp,$(call settings,$(CTS_VARS)),$(RESULTS_DIR)/3_2_place.odb flow/setup.tcl flow/cts.tcl flow/clock.tcl \
	  flow/scan_domain.tcl flow/scan_order.tcl \
	  flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/4_1_cts.odb: $(STAMPS_DIR)/cts
	$(call run,$(OPENROAD) flow/cts.tcl,4_1_cts)

ROUTE_VARS = $(CTS_VARS) MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT ROUTE_SLEW_MARGIN HOLD_REPAIR_ITERATIONS \
  HOLD_PAD_BUFFER HOLD_PAD_STEP_PS MACRO_HOLD_MARGIN_PS
$(STAMPS_DIR)/global_route: FORCE $(RESULTS_DIR)/4_1_cts.odb
	$(call stamp,$(call settings,$(ROUTE_VARS)),$(RESULTS_DIR)/4_1_cts.odb flow/setup.tcl flow/global_route.tcl \
	  flow/clock.tcl flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS_DIR)/global_route
	$(call run,$(OPENROAD) flow/global_route.tcl,5_1_grt)

$(STAMPS_DIR)/detail_route: FORCE $(RESULTS_DIR)/5_1_grt.odb
	$(call stamp,$(call settings,$(SETUP_VARS) ROUTE_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	  ROUTE_ITERATIONS),$(RESULTS_DIR)/5_1_grt.odb flow/setup.tcl flow/detail_route.tcl)

$(RESULTS_DIR)/5_2_route.odb: $(STAMPS_DIR)/detail_route
	$(call run,$(OPENROAD_ROUTE) flow/detail_route.tcl,5_2_route)

# extraction of the routed block, for the hold stage
$(STAMPS_DIR)/extract_route: FORCE $(RESULTS_DIR)/5_2_route.odb
	$(call stamp,$(call settings,$(SETUP_VARS)),$(RESULTS_DIR)/5_2_route.odb flow/setup.tcl flow/extract.tcl)

$(RESULTS_DIR)/5_2_route.spef: $(STAMPS_DIR)/extract_route
	$(call run,EXTRACT_STAGE=5_2_route $(OPENROAD) flow/extract.tcl,5_2_extract)

# hold repair on the extracted routed block: delay buffers at the short pins, only the new cells placed,
# then the block routed again from its guides
HOLD_VARS = $(SETUP_VARS) ROUTE_THREADS TYPICAL_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  ROUTE_ITERATIONS ROUTING_ADJUSTMENT DETAIL_PAD_SITES SETUP_MARGIN_PS HOLD_PAD_BUFFER HOLD_PAD_STEP_PS HOLD_ECO_MARGIN_PS \
  HOLD_ECO_SETUP_GUARD_PS HOLD_ECO_ROUNDS SLEW_LIMIT_PS HOLD_SLEW_TARGET_PS HOLD_SLEW_GROUP HOLD_SLEW_BUFFER
$(STAMPS_DIR)/hold: FORCE $(RESULTS_DIR)/5_2_route.spef
	$(call stamp,$(call settings,$(HOLD_VARS)),$(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route.spef flow/setup.tcl \
	  flow/hold.tcl flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/5_2_hold.odb: $(STAMPS_DIR)/hold
	$(call run,$(OPENROAD) flow/hold.tcl,5_2_hold)

$(STAMPS_DIR)/fill: FORCE $(RESULTS_DIR)/5_2_hold.odb
	$(call stamp,$(call settings,$(SETUP_VARS) FILL_CELLS),$(RESULTS_DIR)/5_2_hold.odb flow/setup.tcl flow/fill.tcl)

$(RESULTS_DIR)/5_3_fill.odb: $(STAMPS_DIR)/fill
	$(call run,$(OPENROAD) flow/fill.tcl,5_3_fill)

# extraction of the filled block, then the flavour ECO on it
$(STAMPS_DIR)/extract: FORCE $(RESULTS_DIR)/5_3_fill.odb
	$(call stamp,$(call settings,$(SETUP_VARS)),$(RESULTS_DIR)/5_3_fill.odb flow/setup.tcl flow/extract.tcl)

$(RESULTS_DIR)/5_3_fill.spef: $(STAMPS_DIR)/extract
	$(call run,EXTRACT_STAGE=5_3_fill $(OPENROAD) flow/extract.tcl,5_3_extract)

ECO_VARS = $(SETUP_VARS) ECO_SWAP_ROUNDS ECO_SETUP_MARGIN_PS ECO_HOLD_GUARD_PS CLOCK_SLEW_LIMIT_PS ECO_SLEW_GUARD_PS TYPICAL_LIBS \
  CLOCK_SKEW_LIMIT_PS ECO_SKEW_ROUNDS ECO_SKEW_GUARD_PS ECO_SKEW_FLOOR_PS HOLD_MARGIN_PS
$(STAMPS_DIR)/eco: FORCE $(RESULTS_DIR)/5_3_fill.spef
	$(call stamp,$(call settings,$(ECO_VARS)),$(RESULTS_DIR)/5_3_fill.odb $(RESULTS_DIR)/5_3_fill.spef flow/setup.tcl \
	  flow/eco.tcl flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/5_4_eco.odb: $(STAMPS_DIR)/eco
	$(call run,$(OPENROAD) flow/eco.tcl,5_4_eco)

# database, netlist and DEF, then extraction and the last timing report
$(STAMPS_DIR)/final: FORCE $(RESULTS_DIR)/5_4_eco.odb
	$(call stamp,$(call settings,$(SETUP_VARS) FILL_CELLS TAP_CELL),$(RESULTS_DIR)/5_4_eco.odb flow/setup.tcl flow/final.tcl \
	  flow/report.tcl $(FUNC_SDC))

$(RESULTS_DIR)/6_final.odb: $(STAMPS_DIR)/final
	$(call run,$(OPENROAD) flow/final.tcl,6_final)

# the DEF merged with the kit's cell layouts; the fakeram macros have no layout and stay empty
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/gds/klayout.lyt --reference-dir $(RESULTS_DIR) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(RESULTS_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/gds/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS_DIR)/6_gds.log 2>&1 \
	  || { tail -30 $(LOGS_DIR)/6_gds.log; exit 1; }

# hand-off views of the final database, all in one folder
export VIEWS_DIR ?= build/views
VIEW_CORNERS = ss tt ff
VIEW_MODES   = func shift
VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _physical.v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc))
views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v &: $(RESULTS_DIR)/6_final.odb \
  flow/views.tcl
	$(call run,VIEW=abstract $(OPENROAD) flow/views.tcl,views_abstract)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(RESULTS_DIR)/6_final.odb flow/views.tcl $(FUNC_SDC)
	$(call run,VIEW=$* $(OPENROAD) flow/views.tcl,views_$*)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(RESULTS_DIR)/6_final.odb flow/views.tcl constraints/%.sdc
	$(call run,VIEW=$* $(OPENROAD) flow/views.tcl,views_$*)

# the kit has one set of extraction rules, so every corner gets a copy of the final extraction
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/6_final.spef $@

# views read back as a parent reads them, with the models held against flat timing of the final database;
# it has no prerequisites and builds nothing, so VIEW_DB must be the database that the views were built from
VIEW_DB        ?= $(RESULTS_DIR)/6_final.odb
VIEW_CHECK_DIR ?= build/checks/view_check
.PHONY: view_check
view_check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.figures
	@status=0; \
	for step in abstract $(foreach corner,$(VIEW_CORNERS),flat_$(corner) model_$(corner) context_$(corner)); do \
	  VIEW_STEP=$$step VIEW_DB=$(VIEW_DB) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) $(OPENROAD) scripts/view_readback.tcl \
	    > $(VIEW_CHECK_DIR)/$$step.log 2>&1; \
	  scripts/verdict.sh view_check $(VIEW_CHECK_DIR)/$$step.log $$? || status=1; \
	done; \
	exit $$status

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

# routed layout picture: signal layers M2 to M7 and the macro outlines
LAYOUT_LAYERS = 20/0,30/0,40/0,50/0,60/0,70/0,235/0
layout_picture:
	$(PYTHON_EXE) flow/layout_picture.py $(RESULTS_DIR)/6_final.gds $(REPORTS_DIR)/6_final_layout.png $(LAYOUT_LAYERS)

# floorplan picture of the final database: macros, bank channels, keep-out, ports by side and cell density
floorplan_picture:
	$(OPENROAD_PYTHON) flow/floorplan_picture.py $(RESULTS_DIR)/6_final.odb $(REPORTS_DIR)/6_final_floorplan.png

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

# the hand-off from a clean checkout: layout to GDS and views, the whole sign-off run with its figures
# recorded in runs/signoff.csv, then the project's own checks and the views' read-back on the final
# database; every check runs even when an earlier one fails
FINAL_DB = $(RESULTS_DIR)/6_final.odb
.PHONY: signoff final_checks
signoff: gds views
	signoff run signoff/corydalis_ftb.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/full; status=$$?; \
	  $(MAKE) -k final_checks view_check CHECK_DB=$(FINAL_DB) SCAN_DB=$(FINAL_DB) REGFILE_DB=$(FINAL_DB) \
	    CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(RESULTS_DIR)/6_final.spef; checks=$$?; \
	  exit $$(( status || checks ))

final_checks: own_checks check_floorplan count_slvt
