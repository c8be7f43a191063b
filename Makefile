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

# Port tests, which every revision's copy of the testbench gets as a patch. The design
# description runs them after the protocol run (+test=protocol +ports), since the sign-off
# takes at most 12 runs; the local benches run each alone.
PORT_TB_PATCH := eco/port_tb.patch
PORT_RUNS := fetch_order reg_reset hit_latency round_trip replay_hit tag_repair_hit upset_hit
BASE_SRC := $(BUILD)/base_src
BASE_DESIGN := $(BASE_SRC)/design.json

# Tracker depth: empty keeps the RTL's own default
TRK_DEPTH ?=
RTL_PARAMETERS := $(if $(TRK_DEPTH),TRK_DEPTH=$(TRK_DEPTH))

SDC_FUNC := constraints/mdc_func.sdc
SDC_SHIFT := constraints/mdc_shift.sdc
# A speed grade's constraints source the base's, which SDC_SOURCED then names.
SDC_SOURCED ?=
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SOURCED) constraints/mdc_common.tcl

# Layout settings of a speed grade, read after flow/settings.tcl by every layout step, and
# the pin table that the floorplan keeps: release 1.0's pins, since every later layout of
# any revision takes that layout's place in the SoC
FLOW_SETTINGS ?=
PIN_TABLE ?= constraints/mdc_pins.tsv
export FLOW_SETTINGS PIN_TABLE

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
# A revision that forks from another's global placement (FORK_BUILD, that one's build
# folder) takes its netlist from there and synthesizes nothing.
FORK_BUILD ?=
SYNTH_DIR := $(if $(FORK_BUILD),$(FORK_BUILD),$(BUILD))/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mdc.v
KEY_FILES_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
KEY_SETTINGS_synth = $(RTL_PARAMETERS) $(SYNTHESIS_VERSION) $(SLOW_LIBS) $(DONT_USE)
$(KEYS)/synth.key: $(KEY_FILES_synth)

ifeq ($(FORK_BUILD),)
$(SYNTH_NETLIST): $(KEYS)/synth.key
	$(run_synthesis)
endif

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
KEY_FILES_$(1) := $(2) $(call flow_files,$(1)) $(SDC_FILES) $(FLOW_SETTINGS)
KEY_SETTINGS_$(1) = $$(ROUTER_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(LEF_FILES)
$(KEYS)/$(1).key: $(2) $(call flow_files,$(1)) $(SDC_FILES) $(FLOW_SETTINGS)

$(BUILD)/$(1)/$(1).odb: $(KEYS)/$(1).key
	$$(call run_layout_step,$(1),$(2))
	test -s $$@

$(BUILD)/$(1)/$(1).def $(BUILD)/$(1)/$(1).v: $(BUILD)/$(1)/$(1).odb
	test -s $$@
endef

$(eval $(call layout_step,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_step,pdn,$(BUILD)/floorplan/floorplan.odb))
KEY_FILES_floorplan += $(PIN_TABLE)
$(KEYS)/floorplan.key: $(PIN_TABLE)
$(eval $(call layout_step,scan,$(BUILD)/pdn/pdn.odb))
# A fork places from the other build's global placement.
PLACE_INPUT := $(if $(FORK_BUILD),$(FORK_BUILD)/place/global_place.odb,$(BUILD)/scan/scan.odb)
export GLOBAL_PLACEMENT_FORKED := $(if $(FORK_BUILD),1,0)
$(eval $(call layout_step,place,$(PLACE_INPUT)))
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
# A speed grade names its own sign-off configuration, whose build folder is the top one.
PLACED_DEF := $(BUILD)/place/place.def
SIGNOFF_CONFIG ?= signoff/mdc.toml
SIGNOFF_DESIGN ?= $(BASE_DESIGN)
SIGNOFF_BUILD ?= $(BUILD)
TAG_BUDGET_PS ?= 800

early: $(PLACED_DEF) $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) --early $(PLACED_DEF) --out $(BUILD)/test/early

floorplan-check: $(PLACED_DEF)
	$(PYTHON) checks/floorplan_check.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
		--chains $(BUILD)/place/scan_chains.tsv

tag-path: $(PLACED_DEF)
	$(PYTHON) checks/tag_path.py --sdc $(SDC_FUNC) --budget-ps $(TAG_BUDGET_PS) $(PLACED_DEF)

# Threshold flavours of the latest layout, and the starting utilization over its core
CELL_MIX_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/final.def) $(BUILD)/place/place.def)

# A revision with spare cells counts them into the starting utilization (--spares PREFIX).
CELL_MIX_FLAGS ?=

cell-mix:
	$(PYTHON) checks/cell_mix.py $(CELL_MIX_LAYOUT) --netlist $(SYNTH_NETLIST) --lef $(LEF_FILES) $(CELL_MIX_FLAGS)

equivalence: $(BUILD)/place/place.v $(SYNTH_NETLIST)
	$(run_equivalence)

# The same proof on the final netlist
equivalence-final: private EQUIVALENCE_DIR := $(BUILD)/equivalence_final
equivalence-final: private EQUIVALENCE_NETLIST := $(BUILD)/final/final.v
equivalence-final: $(BUILD)/final/final.v $(SYNTH_NETLIST)
	$(run_equivalence)

# Worst setup paths by class, at placement and on the final layout (runs/path_classes.tcl)
path-classes-place: $(BUILD)/place/place.odb
	$(call run_layout_script,runs/path_classes.tcl,$(BUILD)/path_classes,IN_DB=$< REPORT=$(BUILD)/path_classes/place.txt)
	cat $(BUILD)/path_classes/place.txt

path-classes-final: $(BUILD)/final/final.odb
	$(call run_layout_script,runs/path_classes.tcl,$(BUILD)/path_classes,IN_DB=$< IN_SPEF=$(BUILD)/final/final.spef \
		CLOCK_TREE_BUILT=1 REPORT=$(BUILD)/path_classes/final.txt)
	cat $(BUILD)/path_classes/final.txt

.PHONY: path-classes-place path-classes-final

# Sign-off: the whole run on the final layout, then the project's own checks of what the
# command does not measure. Every check runs, and the target fails if any of them failed.
OWN_CHECKS := tag-path-final clock-report cell-mix scan-shift xcheck idle-power

tag-path-final: final
	$(PYTHON) checks/tag_path.py --sdc $(SDC_FUNC) --budget-ps $(TAG_BUDGET_PS) \
		--propagated --spef $(BUILD)/final/final.spef $(BUILD)/final/final.def

clock-report: final
	$(PYTHON) checks/clock_report.py $(BUILD)/final/reports/clock_branches.tsv

# SIGNOFF_FLAGS=--release holds both revisions to the release bars.
SIGNOFF_FLAGS ?=

# REVISION-signoff builds the layout, then runs the sign-off command and the own checks.
# REVISION-signoff-run and REVISION-own-checks run one of the two on a layout already built.
SIGNOFF_CORES ?=
SIGNOFF_CORES_FLAG = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

base-signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory base-signoff-run || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory base-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

base-signoff-run: $(BASE_DESIGN)
	signoff run signoff/mdc.toml -D build=$(BUILD) $(SIGNOFF_CORES_FLAG) $(SIGNOFF_FLAGS)

base-own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Release: every revision built and signed off, with its own checks
# One sign-off run holds a main process of about 14 GB and about 2.5 GB for each core
# that it is given, so two runs side by side do not fit the 47 GB build machine. The
# sign-off runs therefore go one after another on SIGNOFF_CORES cores, from the moment the
# base layout is written. The other layouts, each revision's own checks and the metal
# stage run beside them, in that order. Logs are $(SIGNOFF_LOG_DIR)/REVISION-PART.log,
# and memory.tsv samples the memory in use every 30 s.
SIGNOFF_REVISIONS := base eco grade spare metal
SIGNOFF_LOG_DIR := $(BUILD)/signoff_logs

signoff: private SIGNOFF_CORES := $(or $(SIGNOFF_CORES),7)
signoff:
	@rm -rf $(SIGNOFF_LOG_DIR) && mkdir -p $(SIGNOFF_LOG_DIR); \
	logs=$(SIGNOFF_LOG_DIR); \
	started=$$(date +%s); \
	while sleep 30; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')"; done > $$logs/memory.tsv & sampler=$$!; \
	step() { \
		echo "== $$1 $$2 started $$(date -u +%H:%M:%S)"; \
		status=0; \
		$(MAKE) --no-print-directory $$3 SIGNOFF_CORES=$(SIGNOFF_CORES) > $$logs/$$1-$$2.log 2>&1 || status=$$?; \
		echo $$status > $$logs/$$1-$$2.status; \
		echo "== $$1 $$2 ended $$(date -u +%H:%M:%S), exit $$status"; \
	}; \
	built() { \
		while [ ! -e $$logs/$$1-layout.status ]; do sleep 20; done; \
		[ "$$(cat $$logs/$$1-layout.status)" = 0 ]; \
	}; \
	{ \
		step grade layout grade-final; \
		step spare layout spare-final; \
		step metal layout metal; \
		if built base; then step eco layout lock; else echo 1 > $$logs/eco-layout.status; fi; \
		for revision in $(SIGNOFF_REVISIONS); do built $$revision && step $$revision checks $$revision-own-checks; done; \
	} & layouts=$$!; \
	{ \
		step base layout final; \
		for revision in $(SIGNOFF_REVISIONS); do built $$revision && step $$revision signoff $$revision-signoff-run; done; \
	} & signoffs=$$!; \
	wait $$layouts $$signoffs || true; \
	kill $$sampler; \
	failed=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
		echo "== $$revision"; \
		grep -h -E "^SIGNOFF |^failed:" $$logs/$$revision-signoff.log $$logs/$$revision-checks.log 2>/dev/null || true; \
		for part in layout signoff checks; do \
			[ "$$(cat $$logs/$$revision-$$part.status 2>/dev/null)" = 0 ] || failed="$$failed $$revision-$$part"; \
		done; \
	done; \
	elapsed=$$(( $$(date +%s) - started )); \
	peak=$$(sort -n -k 2 $$logs/memory.tsv | tail -n 1); \
	printf "release run: %d h %02d min, peak memory in use %s MB at %s\n" \
		$$((elapsed / 3600)) $$((elapsed % 3600 / 60)) "$${peak#* }" "$${peak%% *}"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all five revisions passed sign-off and their own checks"

.PHONY: signoff base-signoff base-signoff-run base-own-checks

# Protocol and pipeline models, outside CI
model:
	bash murphi/run.sh

# CI test
# The quick sign-off groups: the testbench, its coverage (from the RTL freeze on) and the
# mutants. The checks on the placed design run side by side, each with its own log under
# $(BUILD)/test. The speed grade runs beside the base: its lock, design and bench groups, its
# flow through placement, and the early sign-off run, floorplan check and equivalence on that
# placement. Each of the two places with half of the threads.
QUICK_CHECKS := lock,design,bench,coverage,mutants
GRADE_QUICK_CHECKS := lock,design,bench
PLACED_CHECKS := early floorplan-check equivalence
TEST_DIR := $(BUILD)/test
TEST_THREADS ?= 7

test-bench: $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) --only $(QUICK_CHECKS) --out $(BUILD)/test/quick

pytest:
	$(PYTHON) -m pytest -q tests

# One chain of CI steps: $(call test_chain,STEP PREFIX,EXTRA CHECKS,LOG FOLDER)
# The bench and the placement run first, in turn; the checks on the placement, and the extra
# ones, then run side by side. A check whose placement failed is counted as failed.
define test_chain
	@mkdir -p $(3)
	@passed=0; failed=0; steps="$(2)"; \
	for step in test-bench place; do \
		echo "== $(1)$$step"; \
		if $(MAKE) --no-print-directory $(1)$$step; then \
			echo "PASS $(1)$$step"; passed=$$((passed + 1)); \
			if [[ $$step == place ]]; then steps="$(addprefix $(1),$(PLACED_CHECKS)) $(2)"; fi; \
		else \
			echo "FAIL $(1)$$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	if [[ "$$steps" == "$(2)" ]]; then \
		for step in $(addprefix $(1),$(PLACED_CHECKS)); do echo "FAIL $$step (no placed design)"; failed=$$((failed + 1)); done; \
	fi; \
	pids=""; \
	for step in $$steps; do \
		$(MAKE) --no-print-directory $$step > $(3)/$$step.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $$steps; \
	for pid in $$pids; do \
		step=$$1; shift; \
		echo "== $$step"; \
		if wait $$pid; then result=PASS; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
		tail -n 40 $(3)/$$step.log; \
		echo "$$result $$step"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

test-base:
	$(call test_chain,,pytest metal-test-bench,$(TEST_DIR))

test-grade:
	$(call test_chain,grade-,spare-test,$(TEST_DIR)/g1067)

clean:
	rm -rf $(KEYS) $(SYNTH_DIR) $(foreach step,$(LAYOUT_STEPS),$(BUILD)/$(step)) \
		$(EQUIVALENCE_DIR) $(BUILD)/signoff

# Hand-off views
# Each revision's views for the top go to $(HANDOFF_DIR)/REVISION: the GDS and netlist as
# built, a LEF abstract, a Liberty model and SPEF for each corner, the constraints of each mode
# as one file, and the scan chain order. The base revision is the final layout and the eco
# revision that of the victim-lock ECO. HANDOFF_BASE_DIR, HANDOFF_BASE_NAME and
# HANDOFF_BASE_CHAINS (HANDOFF_ECO_... alike) point a revision at other files.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_BASE_DIR ?= $(BUILD)/final
HANDOFF_BASE_NAME ?= final
HANDOFF_BASE_CHAINS ?= $(BUILD)/place/scan_chains.tsv
HANDOFF_ECO_DIR ?= $(BUILD)/lock
HANDOFF_ECO_NAME ?= lock
HANDOFF_ECO_CHAINS ?= $(BUILD)/lock/scan_chains.tsv
HANDOFF_G1067_DIR ?= $(BUILD)/g1067/final
HANDOFF_G1067_NAME ?= final
HANDOFF_G1067_CHAINS ?= $(BUILD)/g1067/place/scan_chains.tsv
HANDOFF_G1067_SPARE_DIR ?= $(BUILD)/g1067_spare/final
HANDOFF_G1067_SPARE_NAME ?= final
HANDOFF_G1067_SPARE_CHAINS ?= $(BUILD)/g1067_spare/place/scan_chains.tsv
# The metal stage changes no cell, so the spare revision's scan order stands.
HANDOFF_G1067_METAL_DIR ?= $(BUILD)/g1067_metal/metal
HANDOFF_G1067_METAL_NAME ?= metal
HANDOFF_G1067_METAL_CHAINS ?= $(BUILD)/g1067_spare/place/scan_chains.tsv
# Each revision's constraints: the speed grade has its own, which source the base's.
HANDOFF_BASE_SDC := mdc
HANDOFF_ECO_SDC := mdc
HANDOFF_G1067_SDC := mdc_1067
HANDOFF_G1067_SPARE_SDC := mdc_1067
HANDOFF_G1067_METAL_SDC := mdc_1067
HANDOFF_VIEWS := mdc.gds mdc.lef mdc.v mdc_scan_chains.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),mdc_$(corner).lib mdc_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),mdc_$(mode).sdc)

# The hand-off scripts sit in flow/handoff/, where the layout steps' keys don't count them,
# because they only read a finished layout.
HANDOFF_FLOW := flow/setup.tcl flow/settings.tcl

# Constraints of the timing models
# A driving cell on the inputs would be counted into every arc of the models, so the models
# are written from copies of the SDC without it.
HANDOFF_MODEL_SDC_DIR := $(HANDOFF_DIR)/constraints
HANDOFF_MODEL_SDC := $(addprefix $(HANDOFF_MODEL_SDC_DIR)/,$(notdir $(SDC_FILES) \
	constraints/mdc_1067_func.sdc constraints/mdc_1067_shift.sdc))

$(HANDOFF_MODEL_SDC_DIR)/%: constraints/%
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# Views of one revision: $(call handoff_revision,REVISION,VARIABLE PREFIX)
define handoff_revision
HANDOFF_$(2)_DB := $(HANDOFF_$(2)_DIR)/$(HANDOFF_$(2)_NAME).odb

$(HANDOFF_DIR)/$(1)/mdc.gds: $(HANDOFF_$(2)_DIR)/$(HANDOFF_$(2)_NAME).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/mdc.v: $(HANDOFF_$(2)_DIR)/$(HANDOFF_$(2)_NAME).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/mdc_scan_chains.tsv: $(HANDOFF_$(2)_CHAINS)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/mdc.lef: $(HANDOFF_$(2)_DIR)/$(HANDOFF_$(2)_NAME).odb flow/handoff/abstract.tcl $(HANDOFF_FLOW)
	$$(call run_handoff_session,flow/handoff/abstract.tcl,$$(@D),$$<,abstract)
	test -s $$@

handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS))
	$(PYTHON) checks/handoff_check.py $(HANDOFF_DIR)/$(1) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
endef

# Timing views of one revision at one corner, in a session of their own
define handoff_corner
$(HANDOFF_DIR)/$(1)/mdc_$(3).lib $(HANDOFF_DIR)/$(1)/mdc_$(3).spef &: $(HANDOFF_$(2)_DB) flow/handoff/corner.tcl $(HANDOFF_FLOW) $(HANDOFF_MODEL_SDC)
	$$(call run_handoff_session,flow/handoff/corner.tcl,$(HANDOFF_DIR)/$(1),$(HANDOFF_$(2)_DB),$(3),HANDOFF_CORNER=$(3) SDC_FILE=$(HANDOFF_MODEL_SDC_DIR)/$(HANDOFF_$(2)_SDC)_func.sdc)
	test -s $(HANDOFF_DIR)/$(1)/mdc_$(3).lib
	test -s $(HANDOFF_DIR)/$(1)/mdc_$(3).spef
endef

# Constraints of one revision in one mode
define handoff_mode
$(HANDOFF_DIR)/$(1)/mdc_$(3).sdc: $(HANDOFF_$(2)_DB) flow/handoff/mode.tcl $(HANDOFF_FLOW) $(SDC_FILES) constraints/$(HANDOFF_$(2)_SDC)_$(3).sdc
	$$(call run_handoff_session,flow/handoff/mode.tcl,$$(@D),$(HANDOFF_$(2)_DB),$(3),HANDOFF_MODE=$(3) SDC_FILE=constraints/$(HANDOFF_$(2)_SDC)_$(3).sdc)
	test -s $$@
endef

handoff_views = $(eval $(call handoff_revision,$(1),$(2)))\
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))\
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(mode))))

$(call handoff_views,base,BASE)
$(call handoff_views,eco,ECO)
$(call handoff_views,g1067,G1067)
$(call handoff_views,g1067_spare,G1067_SPARE)
$(call handoff_views,g1067_metal,G1067_METAL)

# Masks that the metal revision changes: a KLayout XOR of the two revisions' GDS, layer
# by layer
$(HANDOFF_DIR)/g1067_metal/mdc_mask_changes.tsv: $(HANDOFF_DIR)/g1067_spare/mdc.gds $(HANDOFF_DIR)/g1067_metal/mdc.gds \
		flow/handoff/mask_changes.py
	$(PYTHON) flow/handoff/mask_changes.py $(HANDOFF_DIR)/g1067_spare/mdc.gds $(HANDOFF_DIR)/g1067_metal/mdc.gds \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS) --out $@

# The speed grade's layout comes from its own make (handoff-grade, with the grade's rules
# below), which runs first; its views then follow from the finished layout.
.PHONY: handoff handoff-base handoff-eco handoff-g1067 handoff-grade handoff-g1067_spare handoff-g1067_metal \
	handoff-spare handoff-metal
handoff: handoff-base handoff-eco handoff-grade handoff-spare handoff-metal


# Base revision's sources
# The testbench is locked as released, so the port tests go in as a patch on a copy of the
# sources, as the ECO and metal revisions' tests do, and every revision's copy gets it. The
# base's sign-off reads the copy's design description; its RTL is the base's own.
BENCH_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + d["macros"]))' 2>/dev/null) $(wildcard tb/*.svh tb/*.rst)

KEY_FILES_base_src = $(RTL_FILES) $(BENCH_SOURCES) design.json $(PORT_TB_PATCH) eco/copy_design.py
$(KEYS)/base_src.key: $(KEY_FILES_base_src)

$(BASE_DESIGN): $(KEYS)/base_src.key
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	cp -r rtl tb macros design.json $(BASE_SRC)/
	patch -s -p1 -d $(BASE_SRC) < $(PORT_TB_PATCH)
	$(PYTHON) eco/copy_design.py $(BASE_SRC)

base-sources: $(BASE_DESIGN)

# The base's bench with the port tests
BASE_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BASE_DESIGN)"))["bench"]["files"]))')
BASE_BENCH_VARS = BENCH_DIR=$(BASE_SRC)/tb_build BENCH_INC=$(BASE_SRC)/tb BENCH_FILES="$(BASE_BENCH)" \
	BENCH_SOURCES="$(BASE_BENCH) $(wildcard $(BASE_SRC)/tb/*.svh)" BENCH_RUNS="$(BENCH_RUNS) $(PORT_RUNS)"

base-bench: $(BASE_DESIGN)
	$(MAKE) --no-print-directory bench-verilator $(BASE_BENCH_VARS)

base-bench-sim: $(BASE_DESIGN)
	$(MAKE) --no-print-directory bench-sim $(BASE_BENCH_VARS)

base-bench-run: $(BASE_DESIGN)
	$(MAKE) --no-print-directory bench-run $(BASE_BENCH_VARS) RUN=$(RUN)

.PHONY: base-sources base-bench base-bench-sim base-bench-run

# ECO revision: the victim lock
# The patches in eco/ go onto a copy of the sources, which is synthesized with the base's
# script. The ECO itself is a script on the base's final database, joined to the base
# netlist at the nets that eco/find_nets.py finds by function.
# Its folder is not $(BUILD)/eco, which the base's layout step of that name empties whenever it runs.
ECO_DIR := $(BUILD)/eco_lock
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/mdc.v
ECO_NETS := $(ECO_DIR)/eco_nets.tcl
LOCK_DIR := $(BUILD)/lock

KEY_FILES_eco_src = $(RTL_FILES) $(BENCH_SOURCES) design.json eco/rtl.patch eco/tb.patch $(PORT_TB_PATCH) \
	eco/copy_design.py
$(KEYS)/eco_src.key: $(KEY_FILES_eco_src)

$(ECO_DESIGN): $(KEYS)/eco_src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb macros design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	patch -s -p1 -d $(ECO_SRC) < $(PORT_TB_PATCH)
	$(PYTHON) eco/copy_design.py $(ECO_SRC)

eco-sources: $(ECO_DESIGN)

KEY_FILES_eco_synth = $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl
KEY_SETTINGS_eco_synth = $(RTL_PARAMETERS) $(SYNTHESIS_VERSION) $(SLOW_LIBS) $(DONT_USE)
$(KEYS)/eco_synth.key: $(ECO_DESIGN)

$(ECO_SYNTH_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(KEYS)/eco_synth.key
	$(run_synthesis)

$(ECO_NETS): $(BUILD)/final/final.v eco/find_nets.py
	mkdir -p $(ECO_DIR)
	$(PYTHON) eco/find_nets.py $(BUILD)/final/final.v --lib $(SLOW_LIBS) --out $@.part \
		| tee $(ECO_DIR)/find_nets.log
	mv -f $@.part $@

# The stage reads the base's final database, which the final key stands for.
KEY_FILES_lock = eco/lock.tcl flow/setup.tcl flow/settings.tcl flow/clock_report.tcl $(SDC_FILES) \
	$(KEYS)/final.key $(ECO_NETS)
KEY_SETTINGS_lock = $(ROUTER_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(LEF_FILES)
$(KEYS)/lock.key: $(BUILD)/final/final.odb $(ECO_NETS)

$(LOCK_DIR)/lock.odb: $(KEYS)/lock.key
	rm -rf $(LOCK_DIR)
	$(call run_layout_script,eco/lock.tcl,$(LOCK_DIR),IN_DB=$(BUILD)/final/final.odb \
		IN_SPEF=$(BUILD)/final/final.spef ECO_NETS=$(ECO_NETS) CHAINS_IN=$(BUILD)/place/scan_chains.tsv)
	test -s $@

$(LOCK_DIR)/lock.def $(LOCK_DIR)/lock.v $(LOCK_DIR)/lock.spef $(LOCK_DIR)/scan_chains.tsv: $(LOCK_DIR)/lock.odb
	test -s $@

$(LOCK_DIR)/lock.gds: $(LOCK_DIR)/lock.def flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" \
	$(PYTHON) flow/gds.py --def $(LOCK_DIR)/lock.def --out $@ 2>&1 | tee $(LOCK_DIR)/gds.log

lock: $(LOCK_DIR)/lock.odb $(LOCK_DIR)/lock.gds $(ECO_SYNTH_NETLIST)

# Equivalence of the ECO's netlist with the patched RTL
eco-equivalence: private EQUIVALENCE_DIR := $(ECO_DIR)/equivalence
eco-equivalence: private EQUIVALENCE_NETLIST := $(LOCK_DIR)/lock.v
eco-equivalence: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equivalence: private RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(LOCK_DIR)/lock.odb $(ECO_SYNTH_NETLIST)
	$(run_equivalence)

# The project's own checks on the ECO revision, as on the base
ECO_OWN_CHECKS := eco-equivalence eco-tag-path eco-clock-report eco-cell-mix eco-scan-shift eco-xcheck eco-idle-power
ECO_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

eco-tag-path: lock
	$(PYTHON) checks/tag_path.py --propagated --spef $(LOCK_DIR)/lock.spef $(LOCK_DIR)/lock.def

# The four new registers are clocked by gclk_trk in the patched RTL, which is the output
# of u_clk.u_gate_trk: each must hang on a leaf below that gate's cell.
ECO_NEW_FLOPS := u_trk.w_way*
ECO_NEW_FLOPS_GATE := u_clk.u_gate_trk.u_cell

$(ECO_DIR)/clock/reports/clock_sinks.tsv: $(LOCK_DIR)/lock.odb checks/clock_sinks.tcl flow/setup.tcl flow/settings.tcl
	$(call run_layout_script,checks/clock_sinks.tcl,$(ECO_DIR)/clock,IN_DB=$(LOCK_DIR)/lock.odb \
		IN_SPEF=$(LOCK_DIR)/lock.spef) > /dev/null
	test -s $@

eco-clock-report: lock $(ECO_DIR)/clock/reports/clock_sinks.tsv
	$(PYTHON) checks/clock_report.py $(LOCK_DIR)/reports/clock_branches.tsv \
		--sinks $(ECO_DIR)/clock/reports/clock_sinks.tsv --expect '$(ECO_NEW_FLOPS)=$(ECO_NEW_FLOPS_GATE)' \
		--leaves $(LOCK_DIR)/reports/leaf_insertion.tsv

eco-cell-mix: lock
	$(PYTHON) checks/cell_mix.py $(LOCK_DIR)/lock.def --netlist $(ECO_SYNTH_NETLIST) --lef $(LEF_FILES)

eco-scan-shift: lock
	$(MAKE) --no-print-directory scan-shift NETSIM_NETLIST=$(LOCK_DIR)/lock.v \
		NETSIM_CHAINS=$(LOCK_DIR)/scan_chains.tsv NETSIM_DIR=$(ECO_DIR)/netsim

eco-xcheck: lock
	$(MAKE) --no-print-directory xcheck NETSIM_NETLIST=$(LOCK_DIR)/lock.v NETSIM_DIR=$(ECO_DIR)/netsim \
		NETSIM_RTL="$(ECO_RTL_FILES) $(wildcard macros/*.v)"

eco-idle-power: lock
	$(MAKE) --no-print-directory idle-power POWER_NETLIST=$(LOCK_DIR)/lock.v POWER_SPEF=$(LOCK_DIR)/lock.spef \
		POWER_DIR=$(ECO_DIR)/power POWER_BENCH="$(ECO_BENCH)" POWER_BENCH_INCLUDES=$(ECO_SRC)/tb

# The patched testbench on the patched RTL: every base run, the port tests and the lock run
ECO_BENCH_VARS = BENCH_DIR=$(ECO_DIR)/tb BENCH_INC=$(ECO_SRC)/tb BENCH_FILES="$(ECO_BENCH)" \
	BENCH_SOURCES="$(ECO_BENCH) $(wildcard $(ECO_SRC)/tb/*.svh)" \
	BENCH_RTL="$(ECO_RTL_FILES)" BENCH_RUNS="$(BENCH_RUNS) $(PORT_RUNS) lock"

eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench-verilator $(ECO_BENCH_VARS)

eco-bench-run: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench-run $(ECO_BENCH_VARS) RUN=$(RUN)

eco-signoff: lock
	@failed=""; \
	$(MAKE) --no-print-directory eco-signoff-run || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

eco-signoff-run:
	signoff run signoff/mdc_eco.toml -D build=$(BUILD) $(SIGNOFF_CORES_FLAG) $(SIGNOFF_FLAGS)

eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: eco-sources lock eco-equivalence eco-bench eco-bench-run eco-signoff eco-signoff-run eco-own-checks \
	$(ECO_OWN_CHECKS)

# Speed grade 1067
# The grade is the ECO revision's function implemented again from synthesis with clk at
# 937.5 ps, in the base's outline and with its pins. Its sources are the base's with the
# ECO's patches and then the grade's own, its design description gives clk the new period,
# and its whole build sits in $(GRADE_DIR), where a make of its own runs the base's steps
# and checks on them.
GRADE_DIR := $(BUILD)/g1067
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_RTL_PATCHES := eco/rtl.patch $(sort $(wildcard grade/rtl_*.patch))
GRADE_PERIOD_NS := 0.9375
GRADE_SDC_FUNC := constraints/mdc_1067_func.sdc
GRADE_SDC_SHIFT := constraints/mdc_1067_shift.sdc

# Pins of release 1.0, which the grade keeps
# flow/pin_table.py writes the table from the base's final layout: make pin-table.
GRADE_PIN_TABLE := constraints/mdc_pins.tsv

pin-table: $(BUILD)/final/final.def
	$(PYTHON) flow/pin_table.py $< --out $(GRADE_PIN_TABLE) --source "release 1.0's final layout"

KEY_FILES_grade_src = $(RTL_FILES) $(BENCH_SOURCES) design.json $(GRADE_RTL_PATCHES) eco/tb.patch \
	$(PORT_TB_PATCH) eco/copy_design.py
KEY_SETTINGS_grade_src = $(GRADE_PERIOD_NS) $(GRADE_SDC_FUNC)
$(KEYS)/grade_src.key: $(KEY_FILES_grade_src)

$(GRADE_DESIGN): $(KEYS)/grade_src.key
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb macros design.json $(GRADE_SRC)/
	for patch in $(GRADE_RTL_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	patch -s -p1 -d $(GRADE_SRC) < eco/tb.patch
	patch -s -p1 -d $(GRADE_SRC) < $(PORT_TB_PATCH)
	$(PYTHON) eco/copy_design.py $(GRADE_SRC) --period clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_FUNC)

grade-sources: $(GRADE_DESIGN)

GRADE_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["bench"]["files"]))')
GRADE_VARIABLES = RTL_FILES="$(GRADE_RTL_FILES)" QUICK_CHECKS=$(GRADE_QUICK_CHECKS) \
	SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) SDC_SOURCED="$(SDC_FUNC) $(SDC_SHIFT)" \
	PIN_TABLE=$(GRADE_PIN_TABLE) SIGNOFF_BUILD=$(BUILD) SIGNOFF_DESIGN=$(GRADE_DESIGN) \
	TAG_BUDGET_PS=750 NETSIM_RTL="$(GRADE_RTL_FILES) $(wildcard macros/*.v)" \
	POWER_BENCH="$(GRADE_BENCH)" POWER_BENCH_INCLUDES=$(GRADE_SRC)/tb POWER_PERIOD_NS=$(GRADE_PERIOD_NS) \
	BENCH_DIR=$(GRADE_DIR)/tb BENCH_INC=$(GRADE_SRC)/tb BENCH_FILES="$(GRADE_BENCH)" \
	BENCH_SOURCES="$(GRADE_BENCH) $(wildcard $(GRADE_SRC)/tb/*.svh)" BENCH_RTL="$(GRADE_RTL_FILES)" \
	BENCH_RUNS="$(BENCH_RUNS) $(PORT_RUNS) lock" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) FLOW_SETTINGS="$(wildcard grade/settings.tcl)" \
	SIGNOFF_CONFIG=signoff/mdc_1067.toml $(GRADE_VARIABLES)

# Any step or check of the base, on the grade: make grade-synth, grade-place, grade-final,
# grade-tag-path-final and so on.
grade-%: $(GRADE_DESIGN) FORCE
	@$(GRADE_MAKE) $*

# Sign-off of the grade, then the project's own checks on it
GRADE_OWN_CHECKS := equivalence-final tag-path-final clock-report cell-mix scan-shift xcheck idle-power

grade-signoff: $(GRADE_DESIGN)
	@$(GRADE_MAKE) final
	@failed=""; \
	$(MAKE) --no-print-directory grade-signoff-run || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory grade-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

grade-signoff-run:
	signoff run signoff/mdc_1067.toml -D build=$(BUILD) $(SIGNOFF_CORES_FLAG) $(SIGNOFF_FLAGS)

grade-own-checks: $(GRADE_DESIGN)
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS); do \
		echo "== $$check"; \
		$(GRADE_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Hand-off views of the grade: its make builds the layout, then the views follow.
handoff-grade: $(GRADE_DESIGN)
	@$(GRADE_MAKE) final
	$(MAKE) --no-print-directory handoff-g1067

.PHONY: grade-sources grade-signoff grade-signoff-run grade-own-checks pin-table test test-base test-grade

# Spare revision of the speed grade 1067
# The grade's sources and flow with the spare step switched on by its settings. Up to its
# global placement it is the grade, so it forks from there: its make places from the
# grade's global placement database and reads the grade's netlist.
SPARE_DIR := $(BUILD)/g1067_spare
SPARE_SETTINGS := grade/settings.tcl grade/spare_settings.tcl
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) FORK_BUILD=$(GRADE_DIR) FLOW_SETTINGS="$(SPARE_SETTINGS)" \
	SIGNOFF_CONFIG=signoff/mdc_1067_spare.toml CELL_MIX_FLAGS="--spares spare_" $(GRADE_VARIABLES)

# Any step or check of the grade, on the spare revision: make spare-place, spare-final and
# so on. The grade's global placement comes first.
spare-%: $(GRADE_DESIGN) FORCE
	@$(GRADE_MAKE) $(GRADE_DIR)/place/place.odb
	@$(SPARE_MAKE) $*

# Distance from every logic cell to its nearest spare of each function
SPARE_LAYOUT ?= $(SPARE_DIR)/final/final.def

SPARE_DROPPED ?=

spare-distance:
	$(PYTHON) checks/spare_distance.py $(SPARE_LAYOUT) --lef $(LEF_FILES) $(foreach name,$(SPARE_DROPPED),--drop '$(name)')

# Sign-off of the spare revision, then the grade's own checks and the spare distance on it
SPARE_OWN_CHECKS := $(GRADE_OWN_CHECKS)

spare-signoff: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory spare-final
	@failed=""; \
	$(MAKE) --no-print-directory spare-signoff-run || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory spare-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

spare-signoff-run:
	signoff run signoff/mdc_1067_spare.toml -D build=$(BUILD) $(SIGNOFF_CORES_FLAG) $(SIGNOFF_FLAGS)

spare-own-checks: $(GRADE_DESIGN)
	@failed=""; \
	for check in $(SPARE_OWN_CHECKS); do \
		echo "== $$check"; \
		$(SPARE_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "== spare-distance"; \
	$(MAKE) --no-print-directory spare-distance || failed="$$failed spare-distance"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: spare-distance spare-signoff spare-signoff-run spare-own-checks

# Metal revision: sources and bench
# The metal revision's sources are the grade's with CTRL.lock (eco/metal_rtl.patch) and the
# bench's metal run (eco/metal_tb.patch), each applied after the victim-lock ECO's patch.
# Synthesis runs in a make of its own with the grade's constraints, as for the grade.
METAL_DIR := $(BUILD)/g1067_metal
METAL_SRC := $(METAL_DIR)/src
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_RTL_PATCHES := $(GRADE_RTL_PATCHES) eco/metal_rtl.patch
METAL_TB_PATCHES := eco/tb.patch eco/metal_tb.patch $(PORT_TB_PATCH)

KEY_FILES_metal_src = $(RTL_FILES) $(BENCH_SOURCES) design.json $(METAL_RTL_PATCHES) $(METAL_TB_PATCHES) \
	eco/copy_design.py
KEY_SETTINGS_metal_src = $(GRADE_PERIOD_NS) $(GRADE_SDC_FUNC)
$(KEYS)/metal_src.key: $(KEY_FILES_metal_src)

$(METAL_DESIGN): $(KEYS)/metal_src.key
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb macros design.json $(METAL_SRC)/
	for patch in $(METAL_RTL_PATCHES) $(METAL_TB_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch; done
	$(PYTHON) eco/copy_design.py $(METAL_SRC) --period clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_FUNC)

metal-sources: $(METAL_DESIGN)

METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
	SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) SDC_SOURCED="$(SDC_FUNC) $(SDC_SHIFT)"

metal-synth: $(METAL_DESIGN)
	@$(METAL_MAKE) synth

# The patched bench on the patched RTL at the grade's clock: every base run and the metal
# run, which holds the victim-lock cases and then those of the bit
METAL_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))')
METAL_BENCH_VARS = BENCH_DIR=$(METAL_DIR)/tb BENCH_INC=$(METAL_SRC)/tb BENCH_FILES="$(METAL_BENCH)" \
	BENCH_SOURCES="$(METAL_BENCH) $(wildcard $(METAL_SRC)/tb/*.svh)" BENCH_RTL="$(METAL_RTL_FILES)" \
	BENCH_RUNS="$(BENCH_RUNS) $(PORT_RUNS) metal" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

metal-bench: $(METAL_DESIGN)
	$(MAKE) --no-print-directory bench-verilator $(METAL_BENCH_VARS)

metal-bench-sim: $(METAL_DESIGN)
	$(MAKE) --no-print-directory bench-sim $(METAL_BENCH_VARS)

metal-bench-run: $(METAL_DESIGN)
	$(MAKE) --no-print-directory bench-run $(METAL_BENCH_VARS) RUN=$(RUN)

.PHONY: metal-sources metal-synth metal-bench metal-bench-sim metal-bench-run

# Metal revision: layout
# The metal stage is a script on the spare revision's final database that only rewires
# spare cells, at the nets that eco/find_metal_nets.py finds by function in the spare
# revision's netlist. It runs as soon as that database is written.
METAL_NETS := $(METAL_DIR)/metal_nets.tcl
METAL_LAYOUT := $(METAL_DIR)/metal
# The RTL's register that carries the bit into the tracker; a spare flop beside the
# lookup takes its place.
METAL_STAGE_REGISTER := u_trk.lk_lock_q
# The RTL's register of CTRL.lock, which a spare flop beside the register port holds
METAL_LOCK_REGISTER := u_reg.ctrl[4]

KEY_FILES_metal_nets = $(SPARE_DIR)/final/final.v eco/find_metal_nets.py eco/find_nets.py
KEY_SETTINGS_metal_nets = $(SLOW_LIBS)
$(KEYS)/metal_nets.key: $(KEY_FILES_metal_nets)

$(METAL_NETS): $(KEYS)/metal_nets.key
	mkdir -p $(METAL_DIR)
	$(PYTHON) eco/find_metal_nets.py $(SPARE_DIR)/final/final.v --lib $(SLOW_LIBS) --out $@.part \
		| tee $(METAL_DIR)/find_metal_nets.log
	mv -f $@.part $@

KEY_FILES_metal = eco/metal.tcl flow/setup.tcl flow/settings.tcl flow/clock_report.tcl $(SPARE_SETTINGS) \
	$(SDC_FILES) $(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) $(SPARE_DIR)/final/final.odb $(SPARE_DIR)/final/final.spef \
	$(METAL_NETS)
KEY_SETTINGS_metal = $(ROUTER_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(LEF_FILES) $(METAL_STAGE_REGISTER) $(METAL_LOCK_REGISTER)
$(KEYS)/metal.key: $(METAL_NETS)

$(METAL_LAYOUT)/metal.odb: private SDC_FUNC := $(GRADE_SDC_FUNC)
$(METAL_LAYOUT)/metal.odb: private SDC_SHIFT := $(GRADE_SDC_SHIFT)
$(METAL_LAYOUT)/metal.odb: private FLOW_SETTINGS := $(SPARE_SETTINGS)
$(METAL_LAYOUT)/metal.odb: $(KEYS)/metal.key
	rm -rf $(METAL_LAYOUT)
	$(call run_layout_script,eco/metal.tcl,$(METAL_LAYOUT),IN_DB=$(SPARE_DIR)/final/final.odb \
		IN_SPEF=$(SPARE_DIR)/final/final.spef METAL_NETS=$(METAL_NETS) STAGE_REGISTER=$(METAL_STAGE_REGISTER) LOCK_REGISTER='$(METAL_LOCK_REGISTER)')
	test -s $@

$(METAL_LAYOUT)/metal.def $(METAL_LAYOUT)/metal.v $(METAL_LAYOUT)/metal.spef: $(METAL_LAYOUT)/metal.odb
	test -s $@

$(METAL_LAYOUT)/metal.gds: $(METAL_LAYOUT)/metal.def flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" \
	$(PYTHON) flow/gds.py --def $< --out $@ 2>&1 | tee $(METAL_LAYOUT)/gds.log

# The spare revision's final database first, from its own make
metal: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory spare-final
	@$(MAKE) --no-print-directory $(METAL_LAYOUT)/metal.gds metal-synth

# The project's own checks on the metal revision
METAL_OWN_CHECKS := metal-equivalence metal-tag-path metal-clock-report metal-cell-mix metal-scan-shift \
	metal-xcheck metal-idle-power metal-spare-distance
METAL_CHAINS := $(SPARE_DIR)/place/scan_chains.tsv

metal-equivalence: private EQUIVALENCE_DIR := $(METAL_DIR)/equivalence
metal-equivalence: private EQUIVALENCE_NETLIST := $(METAL_LAYOUT)/metal.v
metal-equivalence: private SYNTH_DIR := $(METAL_DIR)/synth
metal-equivalence: private RTL_FILES := $(METAL_RTL_FILES)
metal-equivalence: private EQUIVALENCE_RENAME := $(METAL_LAYOUT)/reports/spare_registers.tsv
metal-equivalence: metal
	$(run_equivalence)

metal-tag-path: metal
	$(PYTHON) checks/tag_path.py --sdc $(GRADE_SDC_FUNC) --budget-ps 750 \
		--propagated --spef $(METAL_LAYOUT)/metal.spef $(METAL_LAYOUT)/metal.def

metal-clock-report: metal
	$(PYTHON) checks/clock_report.py $(METAL_LAYOUT)/reports/clock_branches.tsv

# The metal revision holds the spare revision's cells, which come from the grade's synthesis,
# so its starting utilization counts that netlist and the spares.
metal-cell-mix: metal
	$(PYTHON) checks/cell_mix.py $(METAL_LAYOUT)/metal.def --netlist $(GRADE_DIR)/synth/mdc.v --lef $(LEF_FILES) \
		--spares spare_

metal-scan-shift: metal
	$(MAKE) --no-print-directory scan-shift NETSIM_NETLIST=$(METAL_LAYOUT)/metal.v \
		NETSIM_CHAINS=$(METAL_CHAINS) NETSIM_DIR=$(METAL_DIR)/netsim

metal-xcheck: metal
	$(MAKE) --no-print-directory xcheck NETSIM_NETLIST=$(METAL_LAYOUT)/metal.v NETSIM_DIR=$(METAL_DIR)/netsim \
		NETSIM_RTL="$(METAL_RTL_FILES) $(wildcard macros/*.v)"

metal-idle-power: metal
	$(MAKE) --no-print-directory idle-power POWER_NETLIST=$(METAL_LAYOUT)/metal.v POWER_SPEF=$(METAL_LAYOUT)/metal.spef \
		POWER_DIR=$(METAL_DIR)/power POWER_BENCH="$(METAL_BENCH)" POWER_BENCH_INCLUDES=$(METAL_SRC)/tb \
		POWER_PERIOD_NS=$(GRADE_PERIOD_NS)

# Worst setup paths by class on the metal layout, against the spare revision's budgets
metal-path-classes: private SDC_FUNC := $(GRADE_SDC_FUNC)
metal-path-classes: private SDC_SHIFT := $(GRADE_SDC_SHIFT)
metal-path-classes: private FLOW_SETTINGS := $(SPARE_SETTINGS)
metal-path-classes: metal
	$(call run_layout_script,runs/path_classes.tcl,$(METAL_DIR)/path_classes,IN_DB=$(METAL_LAYOUT)/metal.odb \
		IN_SPEF=$(METAL_LAYOUT)/metal.spef CLOCK_TREE_BUILT=1 REPORT=$(METAL_DIR)/path_classes/metal.txt)
	cat $(METAL_DIR)/path_classes/metal.txt

# The spare plan stands in the metal revision, the used spares included. The free spares
# alone are reported beside it: a later fix near this one finds its spares further away.
metal-spare-distance: metal
	$(MAKE) --no-print-directory spare-distance SPARE_LAYOUT=$(METAL_LAYOUT)/metal.def
	-$(MAKE) --no-print-directory spare-distance SPARE_LAYOUT=$(METAL_LAYOUT)/metal.def \
		SPARE_DROPPED="$$(cat $(METAL_LAYOUT)/reports/spares_used.txt)"

metal-signoff: metal
	@failed=""; \
	$(MAKE) --no-print-directory metal-signoff-run || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory metal-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

metal-signoff-run:
	signoff run signoff/mdc_1067_metal.toml -D build=$(BUILD) $(SIGNOFF_CORES_FLAG) $(SIGNOFF_FLAGS)

metal-own-checks:
	@failed=""; \
	for check in $(METAL_OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: metal $(METAL_OWN_CHECKS) metal-signoff metal-signoff-run metal-own-checks metal-path-classes

# CI steps of the spare and metal revisions
# The spare revision forks from the grade's global placement, as in the release: its spare
# step, stitching and detailed placement, then the checks on that placement side by side.
SPARE_TEST_DIR := $(TEST_DIR)/g1067_spare

spare-test:
	@mkdir -p $(SPARE_TEST_DIR)
	@$(MAKE) --no-print-directory spare-place > $(SPARE_TEST_DIR)/place.log 2>&1 || \
		{ tail -n 40 $(SPARE_TEST_DIR)/place.log; echo "FAIL spare-place"; exit 1; }
	@echo "PASS spare-place"
	@pids=""; \
	for step in $(PLACED_CHECKS); do \
		$(MAKE) --no-print-directory spare-$$step > $(SPARE_TEST_DIR)/$$step.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $(PLACED_CHECKS); failed=0; \
	for pid in $$pids; do \
		step=$$1; shift; \
		if wait $$pid; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
		tail -n 20 $(SPARE_TEST_DIR)/$$step.log; \
		echo "$$result spare-$$step"; \
	done; \
	test $$failed -eq 0

# The metal revision's quick groups: its lock, design and bench
metal-test-bench: $(METAL_DESIGN)
	signoff run signoff/mdc_1067_metal.toml -D build=$(BUILD) --only $(GRADE_QUICK_CHECKS) \
		--out $(METAL_DIR)/test/quick

test:
	@mkdir -p $(TEST_DIR)
	@$(MAKE) --no-print-directory test-base THREADS=$(TEST_THREADS) > $(TEST_DIR)/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory test-grade THREADS=$(TEST_THREADS) > $(TEST_DIR)/grade.log 2>&1 & grade=$$!; \
	failed=""; \
	wait $$base || failed="$$failed base"; \
	wait $$grade || failed="$$failed grade"; \
	echo "==== base"; cat $(TEST_DIR)/base.log; \
	echo "==== speed grade 1067 and its spare revision"; cat $(TEST_DIR)/grade.log; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi; \
	echo "PASS: base, speed grade 1067, spare and metal revisions"

.PHONY: spare-test metal-test-bench

# Hand-off views of the spare and metal revisions; each make builds its layout first.
handoff-spare: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory spare-final
	$(MAKE) --no-print-directory handoff-g1067_spare

handoff-metal: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory metal
	$(MAKE) --no-print-directory handoff-g1067_metal $(HANDOFF_DIR)/g1067_metal/mdc_mask_changes.tsv
