# Layout stages, included by the top Makefile

FLOW_BUILD ?= build/flow
LAYOUT_NETLIST ?= $(FLOW_BUILD)/synth/narthex_seq.v
LAYOUT_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

LAYOUT_COMMON := flow/config.tcl flow/common.tcl flow/netlist.tcl
LAYOUT_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) SDC=$(LAYOUT_SDC)

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(FLOW_BUILD)/floorplan/narthex_seq.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/global_place.tcl
SCAN_INPUTS := $(FLOW_BUILD)/place/narthex_seq.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/scan_stitch.tcl
DETAIL_INPUTS := $(FLOW_BUILD)/scan/narthex_seq.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/detail_place.tcl

LAYOUT_STAGES := floorplan place scan detail

.PHONY: $(LAYOUT_STAGES) check-floorplan layout-force

floorplan: $(FLOW_BUILD)/floorplan/narthex_seq.png
place: $(FLOW_BUILD)/place/narthex_seq.png
scan: $(FLOW_BUILD)/scan/narthex_seq.png
detail: $(FLOW_BUILD)/detail/narthex_seq.png

layout-force:

# Stages
# A stage runs again only when the content of its inputs changes. It depends on
# a stamp of the checksums of its inputs, the router's version and the thread
# count, and the stamp is rewritten only when that text changes.
define layout_stage
$(FLOW_BUILD)/$(1)/inputs.sha256: $(4) layout-force
	@mkdir -p $$(@D)
	@{ sha256sum $(4); echo "$$(LAYOUT_VERSION) threads $$(THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/narthex_seq.odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	$$(LAYOUT_ENV) $(3) $$(LAYOUT) flow/$(2).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }

$(FLOW_BUILD)/$(1)/narthex_seq.def $(FLOW_BUILD)/$(1)/narthex_seq.v: $(FLOW_BUILD)/$(1)/narthex_seq.odb
endef

$(eval $(call layout_stage,floorplan,floorplan,NETLIST=$(LAYOUT_NETLIST),$(FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,place,global_place,,$(PLACE_INPUTS)))
$(eval $(call layout_stage,scan,scan_stitch,,$(SCAN_INPUTS)))
$(eval $(call layout_stage,detail,detail_place,,$(DETAIL_INPUTS)))

# Pictures
$(FLOW_BUILD)/%/narthex_seq.png: $(FLOW_BUILD)/%/narthex_seq.def flow/picture.tcl flow/config.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl \
	  > $(FLOW_BUILD)/$*/picture.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$*/picture.log; exit 1; }

# The stitched placement is the last result of the flow in continuous
# integration: equivalence and the early sign-off read it.
PLACED_DEF := $(FLOW_BUILD)/scan/narthex_seq.def
PLACED_NETLIST := $(FLOW_BUILD)/scan/narthex_seq.v

# Floorplan and scan targets
CHECK_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
