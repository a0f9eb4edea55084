# Tool commands for each step of the flow, included by the Makefile

SYNTH := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

# Versions go into the stamps, so a new tool reruns its steps.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# One layout stage: $(LAYOUT) SCRIPT, with the stage's settings in the environment
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Synthesis into $(1), from the functional constraints. SDC-002 is a constraint
# that failed or matched nothing, which the synthesis only warns of.
define synthesize
	rm -rf $(1)/stages
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl $(1) $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@if grep -q 'SDC-002' $(1)/synth.log; then grep 'SDC-002' $(1)/synth.log; echo "synthesis: constraints that fail or match nothing"; exit 1; fi
	@grep -E 'FLOW-040|FLOW-041|FLOW-042' $(1)/synth.log
endef

# Equivalence of the netlist $(2) with the RTL, in the folder $(1)
define prove_equivalence
	tools/equiv.sh $(1) $(2) $(SYNTH_DIR)/stages $(THREADS) $(RTL_FILES)
endef

# The same for an ECO's netlist $(2), with its synthesis stages $(3) and its
# sources $(4)
define prove_eco_equivalence
	tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)
endef

# Hooks that the layout stages source for the router's own commands and options
export LAYOUT_HOOKS := tools/hooks

# Simulation models of the library cells, without delays, into the file $(1).
# Clock gates and physical cells get none, so model/cells holds those.
define cell_models
mkdir -p $(dir $(1)); \
$(SYNTH) models $(foreach lib,$(or $(NETLIST_LIBS),$(SLOW_LIBS)),--lib $(lib)) -o $(1) > $(basename $(1)).log 2>&1 \
  || { cat $(basename $(1)).log; exit 1; }
endef

# Four-state reset simulation of the RTL in the folder $(1), with the plusargs $(2)
define simulate_four_state
mkdir -p $(1); \
$(SIMULATOR) sim --top xcheck_tb --timescale 1ns/1ps --threads $(THREADS) model/macros/*.v model/cells/*.v \
  $(RTL_FILES) tb/xcheck_tb.sv $(2) > $(1)/xcheck.log 2>&1 || { tail -n 24 $(1)/xcheck.log; exit 1; }; \
tail -n 1 $(1)/xcheck.log; \
tail -n 1 $(1)/xcheck.log | grep -q '^no unknown control output'
endef

# Scan shift simulation in the folder $(1) of the netlist $(2), with the cell
# models $(3), the chain list $(4) and the plusargs $(5). A cell that the models
# lack is looked up by name in model/cells.
define simulate_scan_shift
mkdir -p $(1); \
$(SIMULATOR) sim --top scan_shift_tb --timescale 1ns/1ps --threads $(THREADS) $(3) -y model/cells +libext+.v \
  model/macros/*.v $(2) tb/scan_shift_tb.sv +chains=$(4) $(5) > $(1)/scan_shift.log 2>&1 \
  || { grep -E '^(chain|ERROR|SCAN SHIFT)' $(1)/scan_shift.log || tail -n 24 $(1)/scan_shift.log; exit 1; }; \
grep -E '^(chain|SCAN SHIFT)' $(1)/scan_shift.log; \
tail -n 1 $(1)/scan_shift.log | grep -q '^SCAN SHIFT PASS'
endef

# ECO patch $(1) mapped by synthesis onto the spare cell kinds $(3), into the
# netlist $(2)
define map_eco_patch
$(SYNTH) tools/eco_map.tcl $(1) $(2) "$(3)" > $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }
endef
