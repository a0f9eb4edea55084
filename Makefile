# Narthex-SEQ build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Every step runs on this many threads, and a run at one count repeats exactly.
THREADS := 8
export THREADS

DESIGN := narthex_seq
BUILD := build/flow
export FLOW_BUILD := $(BUILD)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The layout is closed at the 950 MHz grade and signed off at both grades.
SDC_FUNC := constraints/func_950.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Slow-corner libraries: LVT first, since the first sets the units, then SLVT
# and RVT, and the macros last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach flavour,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))
SLOW_LIBS += $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)
export SLOW_LIBS

# The cells that a netlist of the layout may hold, for the equivalence check
# and the cell models: those of synthesis, in all three flavours
NETLIST_LIBS := $(SLOW_LIBS)
export NETLIST_LIBS

include tools/tools.mk

# A stamp of file contents and settings. The recipe rewrites it only when that
# content changes, so the steps behind it rerun on content, not on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth place equiv early ci-flow bench ci-bench xcheck scan-shift formal clean FORCE

all: ci-flow

# synthesis

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SLOW_LIBS),$(SYNTH_VERSION) threads $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(SYNTH_DIR))

# setup paths of the netlist at the slow corner, with ideal clocks and no wires
$(SYNTH_DIR)/timing.rpt: $(SYNTH_NETLIST) scripts/synth_timing.tcl
	NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) REPORT=$@ $(LAYOUT) scripts/synth_timing.tcl > $(SYNTH_DIR)/timing.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/timing.log; exit 1; }

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/timing.rpt

# layout stages, which set PLACED_DEF and PLACED_NETLIST to the last result of the CI flow

include flow/stages.mk
include flow/eco.mk

# equivalence of the placed netlist with the RTL

EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/inputs.stamp: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_NETLIST) tools/equiv.sh scripts/drop_ports.py,$(EQUIV_VERSION) threads $(THREADS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.stamp
	rm -f $@
	$(call prove_equivalence,$(EQUIV_DIR),$(PLACED_NETLIST))
	touch $@

equiv: $(EQUIV_DIR)/passed

# early sign-off of the placed layout at both speed grades

early: $(PLACED_DEF)
	status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml --early $(PLACED_DEF) --out $(BUILD)/early/$$name -j $(THREADS) || status=1; \
	done; \
	exit $$status

# four-state reset simulation of the RTL
# XCHECK_ARGS and SCAN_ARGS pass plusargs to the testbenches, such as the ones
# that break a run on purpose (+float_llr_valid, +flip_scan_in=N).

CHECKS_DIR := build/checks

define four_state_check
$(call simulate_four_state,$(CHECKS_DIR)/xcheck,$(XCHECK_ARGS))
endef

xcheck:
	$(four_state_check)

# scan shift through every chain of the routed netlist

SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST := $(FINAL_DIR)/narthex_seq.v
SCAN_CHAIN_LIST := $(BUILD)/scan/chains.txt

define scan_shift_check
$(call cell_models,$(SCAN_DIR)/cells.v); \
python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_DIR)/chains.txt \
  --models $(SCAN_DIR)/cells.v model/cells/*.v > $(SCAN_DIR)/chains.log || { cat $(SCAN_DIR)/chains.log; exit 1; }; \
$(call simulate_scan_shift,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_DIR)/cells.v,$(SCAN_DIR)/chains.txt,$(SCAN_ARGS))
endef

scan-shift: $(SCAN_NETLIST)
	$(scan_shift_check)

# proof of the completion queue's staging bound

FORMAL_DIR := build/formal

formal:
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)
	cd formal && sby -f completion_margin.sby -d ../$(FORMAL_DIR)/prove prove
	cd formal && sby -f completion_margin.sby -d ../$(FORMAL_DIR)/reach reach

# checks of every landing

ci-flow: synth place check-floorplan equiv early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).bench -j $(THREADS)

ci-bench: bench

clean:
	rm -rf $(BUILD) build/signoff/$(DESIGN).bench
