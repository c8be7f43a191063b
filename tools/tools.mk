# Tool commands for the top Makefile: synthesis, place and route, simulation, equivalence

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(ROUTER) --version; $(EQUIVALENCE) --version)
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version)
ROUTER_VERSION = $(shell $(ROUTER) --version)

# Synthesis
# gatesyn runs tools/synth.tcl, which takes its inputs from these variables.
define run_synthesis
rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEF_FILES)" SYNTH_DONT_USE="$(DONT_USE)" \
SYNTH_SDC=$(SDC_FUNC) THREADS=$(THREADS) \
$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# One step of the layout flow: $(call run_layout_step,STEP,INPUT)
# The floorplan starts from the netlist, every later step from the previous database.
define run_layout_step
rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
$(if $(filter %.v,$(2)),IN_NETLIST=$(2),IN_DB=$(2)) OUT_DIR=$(BUILD)/$(1) \
SDC_FILE=$(SDC_FUNC) SDC_SHIFT_FILE=$(SDC_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" LEF_FILES="$(LEF_FILES)" \
$(ROUTER) -exit -no_splash -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
endef

# A layout script of its own: $(call run_layout_script,SCRIPT,FOLDER,VARIABLES)
# The script reads the inputs that VARIABLES name and writes into FOLDER.
define run_layout_script
mkdir -p $(2)
OUT_DIR=$(2) $(3) SDC_FILE=$(SDC_FUNC) SDC_SHIFT_FILE=$(SDC_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" LEF_FILES="$(LEF_FILES)" \
$(ROUTER) -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(2)/$(notdir $(basename $(1))).log
endef

# Views for the top, one session a corner or mode
include tools/handoff.mk

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs are taken off both sides, and
# scan_en is held at 0.
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_NETLIST ?= $(BUILD)/place/place.v
# Spare flops that a metal ECO made into RTL registers (EQUIVALENCE_RENAME, a list of spare
# and register) take the synthesized register's name in the checker's copy, so that the
# search finds their partners; the claim is on the outputs, whatever the names.
EQUIVALENCE_RENAME ?=

define run_equivalence
rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
$(SYNTHESIS) ref --top mdc $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	$(foreach setting,$(RTL_PARAMETERS),-G $(setting)) \
	--findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES)
$(PYTHON) tools/hooks/drop_output.py scan_out $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v \
	$(if $(EQUIVALENCE_RENAME),--rename $(EQUIVALENCE_RENAME) --names $(SYNTH_DIR)/mdc.v)
cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	-e "s|@THREADS@|$(THREADS)|" tools/equivalence.job > $(EQUIVALENCE_DIR)/job.yaml
cd -P $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee equivalence.log
endef

# Testbench rules, kept beside the simulator's other settings
-include tools/bench.mk

# Gate-level checks: scan shift and the four-state reset check
-include tools/netsim.mk

# Idle power from a gate-level run of the workload
-include tools/power.mk
