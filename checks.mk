.PHONY: own_checks four_state fill_latency regfile_read scan_flush clock_tree spare_check
own_checks: four_state fill_latency regfile_read scan_flush clock_tree spare_check

CHECK_RTL     ?= $(sort $(wildcard rtl/*.sv))
BENCH_MODELS   = $(wildcard tb/models/*.sv) tests/icg_model.sv
REGFILE_DB    ?= $(RESULTS_DIR)/3_2_place.odb
REGFILE_SDC   ?= $(FUNC_SDC)
SCAN_DB       ?= $(RESULTS_DIR)/3_2_place.odb
CLOCK_DB      ?= $(RESULTS_DIR)/4_1_cts.odb
CLOCK_SPEF    ?=
SPARE_DB      ?= $(RESULTS_DIR)/6_final.odb

four_state:
	@scripts/icarus_bench.sh four_state four_state_tb $(CHECK_RTL) $(BENCH_MODELS) tests/four_state_tb.sv

# FILL_LIMIT below 11 cycles only shows the check failing
fill_latency:
	@BENCH_ARGS="$(if $(FILL_LIMIT),+limit=$(FILL_LIMIT))" \
	  scripts/icarus_bench.sh fill_latency fill_latency_tb $(CHECK_RTL) $(BENCH_MODELS) tests/fill_latency_tb.sv

regfile_read:
	@scripts/icarus_bench.sh regfile_read regfile_read_tb $(filter %/ftb_regfile.sv %/ftb_clock_gate.sv,$(CHECK_RTL)) \
	  tests/icg_model.sv tests/regfile_read_tb.sv
	@REGFILE_DB=$(REGFILE_DB) REGFILE_SDC=$(REGFILE_SDC) openroad -no_init -no_splash -exit -threads 4 \
	  scripts/regfile_paths.tcl > build/checks/regfile_read/paths.log 2>&1; \
	  scripts/verdict.sh regfile_read build/checks/regfile_read/paths.log $$?

scan_flush:
	@scripts/scan_flush.sh $(SCAN_DB)

# CLOCK_SKEW_LIMIT_PS below 35 ps only shows the check failing
# each corner has a session of its own, because OpenSTA mixes the arrivals of corners loaded together
clock_tree:
	@mkdir -p build/checks/clock_tree
	@failed=0; for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(if $(CLOCK_SKEW_LIMIT_PS),CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS)) \
	    openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > build/checks/clock_tree/clock_tree_$$corner.log 2>&1; \
	  scripts/verdict.sh clock_tree build/checks/clock_tree/clock_tree_$$corner.log $$? || failed=1; \
	done; exit $$failed

spare_check:
	@mkdir -p build/checks/spare_check
	@openroad -python -no_splash -exit -threads 4 scripts/spare_check.py $(SPARE_DB) \
	  > build/checks/spare_check/spare_check.log 2>&1; \
	  scripts/verdict.sh spare_check build/checks/spare_check/spare_check.log $$?
