# Laterite-MDC build: synthesis, layout, sign-off and the CI test
#
# Every step keeps its database under $(BUILD)/STEP and runs again only when the content of
# its inputs changes: a key file per step holds the SHA-256 of those inputs, and is rewritten
# only when the sum differs, so file dates alone never restart a step.
#
# Layout steps run flow/STEP.tcl in the router from the repository root, with these
# environment variables:
#   IN_NETLIST    the synthesized netlist (floorplan only)
#   IN_DB         the previous step's database, $(BUILD)/PREVIOUS/PREVIOUS.odb
#   OUT_DIR       $(BUILD)/STEP; the script writes STEP.odb and STEP.def there, and STEP.v
#                 from place on
#   SDC_FILE      the functional constraints; SDC_SHIFT_FILE the shift constraints
#   LIB_FILES     slow-corner Liberty, macros last; FAST_LIB_FILES the fast corner
#   LEF_FILES     technology LEF first, then cells and macros
#   PLATFORM_DIR, THREADS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
KEYS := $(BUILD)/keys

empty :=
space := $(empty) $(empty)
comma := ,

# Sources
# design.json lists the RTL in compile order; the macro models stay out of synthesis.
RTL_FILES := $(filter-out macros/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ifeq ($(RTL_FILES),)
RTL_PACKAGES := $(wildcard rtl/mdc_pkg.sv) $(filter-out rtl/mdc_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/lib/*.sv rtl/*.sv))
endif

# Tracker depth: empty keeps the RTL's own default
TRK_DEPTH ?=
RTL_PARAMETERS := $(if $(TRK_DEPTH),TRK_DEPTH=$(TRK_DEPTH))

SDC_FUNC := constraints/mdc_func.sdc
SDC_SHIFT := constraints/mdc_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/mdc_common.tcl

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVOURS := LVT RVT SLVT
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
cell_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
SLOW_LIBS := $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIBS := $(call cell_libs,FF) $(MACRO_LIBS)
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Cells kept out of synthesis: the kit's fractional drives, flops without a scan twin,
# scan flops (swapped in by the flow), latches and clock gates other than the instantiated ones
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*

include tools/tools.mk

.PHONY: all synth floorplan place cts route eco final signoff model test early equivalence clean \
	floorplan-check tag-path tag-path-final clock-report cell-mix test-bench pytest FORCE
FORCE:

.DEFAULT_GOAL := all
all: final

# Content keys
# A key is remade on every call, and replaced only when the sum of its inputs changes. Each
# call sums into a file of its own, since the CI checks run make side by side.
$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@sum=$$(mktemp $@.XXXXXX); \
	{ echo "$(KEY_SETTINGS_$*)"; sha256sum $(KEY_FILES_$*); } | sha256sum > $$sum; \
	if cmp -s $$sum $@; then rm -f $$sum; else mv -f $$sum $@; echo "inputs of $* changed"; fi

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mdc.v
KEY_FILES_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
KEY_SETTINGS_synth = $(RTL_PARAMETERS) $(SYNTHESIS_VERSION) $(SLOW_LIBS) $(DONT_USE)
$(KEYS)/synth.key: $(KEY_FILES_synth)

$(SYNTH_NETLIST): $(KEYS)/synth.key
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# Layout steps
# A step's key covers its own script and the flow files that it sources, followed through
# `source [file join ... NAME.tcl]` lines; a flow file that no step is seen to source counts
# for every step.
LAYOUT_STEPS := floorplan pdn scan place cts route eco final
sourced = $(sort $(foreach name,$(shell sed -n 's/.*source .*[ /]\([A-Za-z0-9_]*\.tcl\)\].*/\1/p' $(1) 2>/dev/null),$(wildcard flow/$(name))))
flow_closure = $(if $(filter-out $(1),$(sort $(1) $(call sourced,$(1)))),$(call flow_closure,$(sort $(1) $(call sourced,$(1)))),$(1))
FLOW_USED := $(sort $(foreach step,$(LAYOUT_STEPS),$(call flow_closure,flow/$(step).tcl)))
FLOW_ORPHANS := $(filter-out $(FLOW_USED),$(wildcard flow/*.tcl))
flow_files = $(call flow_closure,flow/$(1).tcl) $(FLOW_ORPHANS)

define layout_step
KEY_FILES_$(1) := $(2) $(call flow_files,$(1)) $(SDC_FILES)
KEY_SETTINGS_$(1) = $$(ROUTER_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(LEF_FILES)
$(KEYS)/$(1).key: $(2) $(call flow_files,$(1)) $(SDC_FILES)

$(BUILD)/$(1)/$(1).odb: $(KEYS)/$(1).key
	$$(call run_layout_step,$(1),$(2))
	test -s $$@

$(BUILD)/$(1)/$(1).def $(BUILD)/$(1)/$(1).v: $(BUILD)/$(1)/$(1).odb
	test -s $$@
endef

$(eval $(call layout_step,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_step,pdn,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_step,scan,$(BUILD)/pdn/pdn.odb))
$(eval $(call layout_step,place,$(BUILD)/scan/scan.odb))
$(eval $(call layout_step,cts,$(BUILD)/place/place.odb))
$(eval $(call layout_step,route,$(BUILD)/cts/cts.odb))
$(eval $(call layout_step,eco,$(BUILD)/route/route.odb))
$(eval $(call layout_step,final,$(BUILD)/eco/eco.odb))

floorplan: $(BUILD)/scan/scan.odb $(BUILD)/scan/scan.def
place: $(BUILD)/place/place.odb $(BUILD)/place/place.def $(BUILD)/place/place.v
cts: $(BUILD)/cts/cts.odb $(BUILD)/cts/cts.def
route: $(BUILD)/route/route.odb $(BUILD)/route/route.def
eco: $(BUILD)/eco/eco.odb $(BUILD)/eco/eco.def
final: $(BUILD)/final/final.odb $(BUILD)/final/final.def $(BUILD)/final/final.v $(BUILD)/final/final.gds

# GDS: the final DEF streamed out with the kit's cell and macro layouts
$(BUILD)/final/final.gds: $(BUILD)/final/final.def flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" \
	$(PYTHON) flow/gds.py --def $(BUILD)/final/final.def --out $@ 2>&1 | tee $(BUILD)/final/gds.log

# Checks on the placed design
PLACED_DEF := $(BUILD)/place/place.def

early: $(PLACED_DEF)
	signoff run signoff/mdc.toml --early $(PLACED_DEF) --out $(BUILD)/test/early

floorplan-check: $(PLACED_DEF)
	$(PYTHON) checks/floorplan_check.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
		--chains $(BUILD)/place/scan_chains.tsv

tag-path: $(PLACED_DEF)
	$(PYTHON) checks/tag_path.py $(PLACED_DEF)

# Threshold flavours of the latest layout, and the starting utilization over its core
CELL_MIX_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/final.def) $(BUILD)/place/place.def)

cell-mix:
	$(PYTHON) checks/cell_mix.py $(CELL_MIX_LAYOUT) --netlist $(SYNTH_NETLIST) --lef $(LEF_FILES)

equivalence: $(BUILD)/place/place.v $(SYNTH_NETLIST)
	$(run_equivalence)

# Sign-off: the whole run on the final layout, then the project's own checks of what the
# command does not measure. Every check runs, and the target fails if any of them failed.
OWN_CHECKS := tag-path-final clock-report cell-mix scan-shift xcheck idle-power

tag-path-final: final
	$(PYTHON) checks/tag_path.py --propagated --spef $(BUILD)/final/final.spef $(BUILD)/final/final.def

clock-report: final
	$(PYTHON) checks/clock_report.py $(BUILD)/final/reports/clock_branches.tsv

signoff: final
	@failed=""; \
	signoff run signoff/mdc.toml || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Protocol and pipeline models, outside CI
model:
	bash murphi/run.sh

# CI test
# The quick sign-off groups: the testbench, its coverage (from the RTL freeze on) and the
# mutants. The checks on the placed design run side by side, each with its own log under
# $(BUILD)/test.
QUICK_CHECKS := lock,design,bench,coverage,mutants
PLACED_CHECKS := early floorplan-check equivalence
TEST_DIR := $(BUILD)/test

test-bench:
	signoff run signoff/mdc.toml --only $(QUICK_CHECKS) --out $(BUILD)/test/quick

pytest:
	$(PYTHON) -m pytest -q tests

test:
	@mkdir -p $(TEST_DIR)
	@passed=0; failed=0; steps="pytest"; \
	for step in test-bench place; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			echo "PASS $$step"; passed=$$((passed + 1)); \
			if [[ $$step == place ]]; then steps="$(PLACED_CHECKS) pytest"; fi; \
		else \
			echo "FAIL $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	if [[ $$steps == pytest ]]; then \
		for step in $(PLACED_CHECKS); do echo "FAIL $$step (no placed design)"; failed=$$((failed + 1)); done; \
	fi; \
	pids=""; \
	for step in $$steps; do \
		$(MAKE) --no-print-directory $$step > $(TEST_DIR)/$$step.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $$steps; \
	for pid in $$pids; do \
		step=$$1; shift; \
		echo "== $$step"; \
		if wait $$pid; then result=PASS; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
		tail -n 40 $(TEST_DIR)/$$step.log; \
		echo "$$result $$step"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(KEYS) $(SYNTH_DIR) $(foreach step,$(LAYOUT_STEPS),$(BUILD)/$(step)) \
		$(EQUIVALENCE_DIR) $(BUILD)/signoff
