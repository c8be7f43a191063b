# Testbench runs in Verilator and in Poppy, included from tools/tools.mk
#
#   make bench              every run in Verilator, then every run in Poppy
#   make bench-verilator    every run in Verilator
#   make bench-sim          every run in Poppy
#   make bench-run RUN=random-2 [BENCH_SIM=sim]   one run
#
# A patched copy of the sources runs with BENCH_RTL, BENCH_FILES, BENCH_SOURCES, BENCH_INC,
# BENCH_RUNS and BENCH_DIR given on the command line (see the Makefile's eco-bench).
#
# A run passes when its last line is BENCH PASS and no line holds BENCH FAIL. Logs go to
# $(BENCH_DIR)/<simulator>/<run>.log.

BUILD ?= build
PYTHON ?= python3
THREADS ?= 8
BENCH_DIR := $(BUILD)/tb
BENCH_TOP := mdc_tb
BENCH_FILES := tb/mdc_tb_pkg.sv tb/mdc_dram.sv tb/mdc_reg_driver.sv tb/mdc_scoreboard.sv tb/mdc_tb.sv
BENCH_SOURCES := $(BENCH_FILES) tb/mdc_tb_tests.svh
BENCH_INC := tb
BENCH_PERIOD_NS := 1

# RTL and the project's macro models; the clock-gate cell comes from the kit at run time
BENCH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(BENCH_RTL),)
BENCH_RTL := $(wildcard rtl/mdc_pkg.sv rtl/mdc_core_pkg.sv) \
	$(filter-out rtl/mdc_pkg.sv rtl/mdc_core_pkg.sv,$(wildcard rtl/lib/*.sv rtl/*.sv))
endif
BENCH_MACROS := $(filter-out $(BENCH_RTL),$(wildcard macros/*.v))
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# runs: name and plusargs, as listed in design.json
BENCH_RUNS := workload misses ordering protocol errors resets registers stalls random-1 random-2 random-3
bench_args = $(if $(filter random-%,$(1)),+test=random +seed=$(patsubst random-%,%,$(1)),+test=$(1))

VERILATOR ?= verilator
POPPY ?= poppy
BENCH_VERILATOR_BIN := $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-verilator bench-sim bench-run bench-cells

bench-cells:
	@test -f $(BENCH_CELLS) || { echo "missing kit cell models: $(BENCH_CELLS)"; exit 1; }

$(BENCH_VERILATOR_BIN): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MACROS) | bench-cells
	rm -rf $(BENCH_DIR)/verilator/obj
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
		--timescale 1ns/1ps --top-module $(BENCH_TOP) -I$(BENCH_INC) \
		$(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) -v $(BENCH_CELLS) \
		--Mdir $(BENCH_DIR)/verilator/obj -o $(abspath $@) -j $(THREADS) \
		> $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# $(call bench_judge,LOG): the run's verdict from its log
define bench_judge
if [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
	echo "pass $(notdir $(basename $(1)))"; \
else \
	echo "FAIL $(notdir $(basename $(1))) (see $(1))"; grep -m 5 "BENCH FAIL" $(1); false; \
fi
endef

bench-verilator: $(BENCH_VERILATOR_BIN)
	@mkdir -p $(BENCH_DIR)/verilator
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/verilator/$$run.log; \
		case $$run in random-*) args="+test=random +seed=$${run#random-}";; *) args="+test=$$run";; esac; \
		timeout 120 $(BENCH_VERILATOR_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
		sed -i '/^- /d' $$log; \
		$(call bench_judge,$$log) || failed=$$((failed + 1)); \
	done; \
	echo "Verilator: $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") s for $(words $(BENCH_RUNS)) runs"; \
	test $$failed -eq 0

bench-sim: | bench-cells
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/sim/$$run.log; \
		case $$run in random-*) args="+test=random +seed=$${run#random-}";; *) args="+test=$$run";; esac; \
		$(POPPY) sim --top $(BENCH_TOP) --timescale 1ns/1ps -I$(BENCH_INC) --cache $(BENCH_DIR)/sim/cache \
			--threads 4 --build-threads $(THREADS) \
			$(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) -v $(BENCH_CELLS) \
			$$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		$(call bench_judge,$$log) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

bench:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-verilator; verilator=$$?; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-sim; simulator=$$?; \
	test $$verilator -eq 0 && test $$simulator -eq 0

bench-run: $(if $(filter sim,$(BENCH_SIM)),,$(BENCH_VERILATOR_BIN))
	@mkdir -p $(BENCH_DIR)/$(or $(BENCH_SIM),verilator)
	@log=$(BENCH_DIR)/$(or $(BENCH_SIM),verilator)/$(RUN).log; \
	if [ "$(BENCH_SIM)" = sim ]; then \
		$(POPPY) sim --top $(BENCH_TOP) --timescale 1ns/1ps -I$(BENCH_INC) --cache $(BENCH_DIR)/sim/cache \
			--threads 4 --build-threads $(THREADS) \
			$(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) -v $(BENCH_CELLS) \
			$(call bench_args,$(RUN)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	else \
		timeout 120 $(BENCH_VERILATOR_BIN) $(call bench_args,$(RUN)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
		sed -i '/^- /d' $$log; \
	fi; \
	$(call bench_judge,$$log)
