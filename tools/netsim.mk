# Scan shift and four-state reset check in Poppy, included from tools/tools.mk
#
#   make scan-shift      shift a pattern through every chain of NETSIM_NETLIST
#   make xcheck          reset check on the RTL, then on NETSIM_NETLIST
#   make xcheck-rtl      the RTL only
#   make xcheck-netlist  the netlist only
#
# Each run keeps its harness and log in $(NETSIM_DIR)/<check>.

BUILD ?= build
PYTHON ?= python3
SIMULATOR ?= poppy
NETSIM_THREADS ?= 3
NETSIM_DIR ?= $(BUILD)/netsim
NETSIM_NETLIST ?= $(BUILD)/final/final.v
NETSIM_CHAINS ?= $(BUILD)/place/scan_chains.tsv
NETSIM_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
NETSIM_MACROS := $(wildcard macros/*.v)

# Kit cell models
# The kit ships RVT models only. LVT and SLVT cells have the same functions, so their models
# are copies of the RVT ones under the other suffix, without the shared primitives.
NETSIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_MODELS := $(wildcard $(NETSIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v $(NETSIM_CELL_DIR)/empty.v)
NETSIM_VT_MODELS := $(NETSIM_DIR)/cells_vt.v
NETSIM_LIBRARY = $(foreach model,$(NETSIM_KIT_MODELS) $(NETSIM_VT_MODELS) $(NETSIM_MACROS),-v $(model))

# $(call netsim_run,CHECK,TOP,OPTIONS AND FILES): four-state from X, log in $(NETSIM_DIR)/CHECK
define netsim_run
$(SIMULATOR) sim --top $(2) --timescale 1ns/1ps --threads $(NETSIM_THREADS) \
	--build-threads $(NETSIM_THREADS) $(3) $(NETSIM_LIBRARY) \
	> $(NETSIM_DIR)/$(1)/$(1).log 2>&1 \
	|| { tail -n 20 $(NETSIM_DIR)/$(1)/$(1).log; echo "FAIL $(1): the simulation stopped with an error"; exit 1; }
endef

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist netsim-models netsim-netlist

# The copies go through a file of their own, since the checks may run side by side.
netsim-models:
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(NETSIM_KIT_MODELS))" \
		|| { echo "FAIL missing kit cell models in $(NETSIM_CELL_DIR)"; exit 1; }
	@mkdir -p $(NETSIM_DIR)
	@copy=$$(mktemp $(NETSIM_VT_MODELS).XXXXXX); \
	for vt in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' \
			-e "s/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R\b/module \1_ASAP7_75t_$$vt/" $(NETSIM_KIT_MODELS); \
	done > $$copy && mv -f $$copy $(NETSIM_VT_MODELS)

netsim-netlist:
	@test -s $(NETSIM_NETLIST) || { echo "FAIL missing netlist $(NETSIM_NETLIST)"; exit 1; }

# Scan shift
# Both clocks run at the shift rate with scan_en and scan_mode high.
scan-shift: netsim-models netsim-netlist
	@rm -rf $(NETSIM_DIR)/scan_shift && mkdir -p $(NETSIM_DIR)/scan_shift
	$(PYTHON) checks/scan_shift.py prepare --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) \
		--out $(NETSIM_DIR)/scan_shift
	$(call netsim_run,scan_shift,mdc_scan_tb,-nospecify $(NETSIM_DIR)/scan_shift/scan_tb.sv $(NETSIM_NETLIST))
	$(PYTHON) checks/scan_shift.py judge --chains $(NETSIM_CHAINS) --out $(NETSIM_DIR)/scan_shift

# Reset check
# The RTL takes the kit's clock-gate model; the netlist runs without specify blocks.
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: netsim-models
	@test -n "$(NETSIM_RTL)" || { echo "FAIL no RTL files: design.json cannot be read"; exit 1; }
	@rm -rf $(NETSIM_DIR)/xcheck_rtl && mkdir -p $(NETSIM_DIR)/xcheck_rtl
	$(call netsim_run,xcheck_rtl,mdc_xcheck_tb,tb/mdc_xcheck_tb.sv $(NETSIM_RTL))
	$(PYTHON) checks/xcheck.py $(NETSIM_DIR)/xcheck_rtl/xcheck_rtl.log

xcheck-netlist: netsim-models netsim-netlist
	@rm -rf $(NETSIM_DIR)/xcheck_netlist && mkdir -p $(NETSIM_DIR)/xcheck_netlist
	$(call netsim_run,xcheck_netlist,mdc_xcheck_tb,-nospecify tb/mdc_xcheck_tb.sv $(NETSIM_NETLIST))
	$(PYTHON) checks/xcheck.py $(NETSIM_DIR)/xcheck_netlist/xcheck_netlist.log
