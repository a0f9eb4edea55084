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

# Hooks that the layout stages source for the router's own commands and options
export LAYOUT_HOOKS := tools/hooks
