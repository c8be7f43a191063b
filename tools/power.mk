# Idle power in Poppy and laypnr, included from tools/tools.mk
#
#   make idle-power   standard-cell power of the workload's idle and load windows, from a
#                     gate-level run of POWER_NETLIST (the final one, with its SPEF, by default)
#
# It reads what the build folder holds and builds nothing. Give POWER_NETLIST=build/place/place.v
# to measure the placed netlist, which has no parasitics.

BUILD ?= build
PYTHON ?= python3
SIMULATOR ?= poppy
ROUTER ?= laypnr
POWER_THREADS ?= 3
POWER_DIR ?= $(BUILD)/power
POWER_RUN_DIR := $(POWER_DIR)/workload
POWER_NETLIST ?= $(BUILD)/final/final.v
POWER_PERIOD_NS ?= 1
POWER_SPEF ?= $(if $(filter $(BUILD)/final/final.v,$(POWER_NETLIST)),$(BUILD)/final/final.spef)

# Kit cell models
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so their models are
# the RVT ones under the other suffix, with the shared primitives left out of the copies.
POWER_CELL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
POWER_KIT_MODELS := $(wildcard $(POWER_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(POWER_CELL_DIR)/empty.v)
POWER_VT_MODELS := $(POWER_DIR)/cells_vt.v
POWER_LIBRARY = $(foreach model,$(POWER_KIT_MODELS) $(POWER_VT_MODELS) $(wildcard macros/*.v),-v $(model))

# The testbench with the netlist in place of the RTL, scan inputs held at 0 by the bench
POWER_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
POWER_BENCH_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))' 2>/dev/null)

power_sim = timeout 3600 $(SIMULATOR) sim --top mdc_tb --timescale 1ns/1ps -nospecify \
	$(addprefix -I,$(POWER_BENCH_INCLUDES)) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	--cache $(POWER_DIR)/cache $(POWER_NETLIST) $(POWER_BENCH) $(POWER_LIBRARY) +test=workload +period_ns=$(POWER_PERIOD_NS)

# $(call power_window,WINDOW,BEGIN_PS,END_PS): power report of one window
define power_window
POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_RUN_DIR)/window.vcd \
POWER_BEGIN_PS=$(2) POWER_END_PS=$(3) POWER_REPORT=$(POWER_RUN_DIR)/$(1).rpt \
LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(LEF_FILES)" SDC_FILE=$(SDC_FUNC) \
$(ROUTER) -exit -no_splash -threads $(POWER_THREADS) tools/power_window.tcl > $(POWER_RUN_DIR)/$(1).log 2>&1 \
	|| { tail -n 20 $(POWER_RUN_DIR)/$(1).log; echo "FAIL power analysis of the $(1) window"; exit 1; }
endef

.PHONY: idle-power power-inputs

power-inputs:
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(POWER_KIT_MODELS))" || { echo "FAIL missing kit cell models in $(POWER_CELL_DIR)"; exit 1; }
	@test -n "$(POWER_BENCH)" || { echo "FAIL no testbench files in design.json"; exit 1; }
	@for file in $(POWER_NETLIST) $(POWER_SPEF); do \
		test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@for vt in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' \
			-e "s/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R\b/module \1_ASAP7_75t_$$vt/" $(POWER_KIT_MODELS); \
	done > $(POWER_VT_MODELS)

# A first run finds the windows. The second dumps the block's nets from one cycle before
# the idle window to one cycle after the load window, and must show the same windows.
idle-power: power-inputs
	rm -rf $(POWER_RUN_DIR) && mkdir -p $(POWER_RUN_DIR)
	$(power_sim) > $(POWER_RUN_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(POWER_RUN_DIR)/reference.log; echo "FAIL gate-level workload run"; exit 1; }
	windows=$$($(PYTHON) checks/power_idle.py windows $(POWER_RUN_DIR)/reference.log) || { echo "$$windows"; exit 1; }; \
	set -- $$windows; \
	$(power_sim) --top mdc_power_dump checks/power_dump.sv +dump_file=$(POWER_RUN_DIR)/window.vcd \
		+dump_from_ps=$$(($$1 - 1000)) +dump_to_ps=$$(($$4 + 1000)) > $(POWER_RUN_DIR)/dump.log 2>&1 \
		|| { tail -n 20 $(POWER_RUN_DIR)/dump.log; echo "FAIL gate-level workload run with the dump"; exit 1; }; \
	dumped=$$($(PYTHON) checks/power_idle.py windows $(POWER_RUN_DIR)/dump.log) || { echo "$$dumped"; exit 1; }; \
	test "$$dumped" = "$$windows" || { echo "FAIL windows moved between runs: $$windows, then $$dumped"; exit 1; }; \
	$(call power_window,idle,$$1,$$2); \
	$(call power_window,load,$$3,$$4)
	$(PYTHON) checks/power_idle.py check --log $(POWER_RUN_DIR)/dump.log \
		--idle $(POWER_RUN_DIR)/idle.rpt --load $(POWER_RUN_DIR)/load.rpt
