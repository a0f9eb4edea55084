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

# The stage writes its database, DEF and netlist together, so they form one
# grouped target and make sees the new dates of all three.
$(FLOW_BUILD)/$(1)/narthex_seq.odb $(FLOW_BUILD)/$(1)/narthex_seq.def $(FLOW_BUILD)/$(1)/narthex_seq.v &: $(FLOW_BUILD)/$(1)/inputs.sha256
	$$(LAYOUT_ENV) $(3) $$(LAYOUT) flow/$(2).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }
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

# Clock trees, routing, ECO and fill
# The ECO stage runs on every build and changes nothing when the routed layout
# has no violation, so the final stage always reads its database.
MODE_SDC := constraints/func.sdc constraints/shift.sdc
TIMED_COMMON := $(LAYOUT_COMMON) $(MODE_SDC) flow/modes.tcl flow/hooks.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)
CTS_INPUTS := $(FLOW_BUILD)/detail/narthex_seq.odb $(TIMED_COMMON) flow/cts.tcl
ROUTE_INPUTS := $(FLOW_BUILD)/cts/narthex_seq.odb $(TIMED_COMMON) flow/route.tcl
ECO_INPUTS := $(FLOW_BUILD)/route/narthex_seq.odb $(TIMED_COMMON) flow/eco.tcl
FINAL_INPUTS := $(FLOW_BUILD)/eco/narthex_seq.odb $(TIMED_COMMON) flow/finish.tcl

LAYOUT_STAGES += cts route eco final
.PHONY: cts route eco final gds

cts: $(FLOW_BUILD)/cts/narthex_seq.png $(FLOW_BUILD)/cts/clock_ss.rpt
route: $(FLOW_BUILD)/route/narthex_seq.png $(FLOW_BUILD)/route/clock_ss.rpt
eco: $(FLOW_BUILD)/eco/narthex_seq.png
final: $(FLOW_BUILD)/final/narthex_seq.png $(FLOW_BUILD)/final/narthex_seq.gds

$(eval $(call layout_stage,cts,cts,,$(CTS_INPUTS)))
$(eval $(call layout_stage,route,route,,$(ROUTE_INPUTS)))
$(eval $(call layout_stage,eco,eco,,$(ECO_INPUTS)))
$(eval $(call layout_stage,final,finish,,$(FINAL_INPUTS)))

# GDS
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The platform has no layout of the SRAMs, so they stay empty cells.
$(FLOW_BUILD)/final/narthex_seq.gds: $(FLOW_BUILD)/final/narthex_seq.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=narthex_seq \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" \
	  -rd allow_empty='fakeram.*' > $(FLOW_BUILD)/final/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/final/gds.log; exit 1; }

gds: $(FLOW_BUILD)/final/narthex_seq.gds

# Clock reports of the tree and the routed layout, at each corner. They note a
# miss of the limits without failing, since the ECO and the final report follow.
# Before routing the wires are estimated, after it they are extracted.
CLOCK_REPORT_INPUTS := scripts/clock_report.tcl flow/config.tcl flow/netlist.tcl $(LAYOUT_SDC)

define clock_reports
$(FLOW_BUILD)/$(1)/clock_ss.rpt: $(FLOW_BUILD)/$(1)/narthex_seq.def $(CLOCK_REPORT_INPUTS)
	for corner in ss ff; do \
	  DEF=$$< CORNER=$$$$corner SDC=$(LAYOUT_SDC) PARASITICS=$(2) LIMITS=note REPORT=$(FLOW_BUILD)/$(1)/clock_$$$$corner.rpt \
	    $$(LAYOUT) scripts/clock_report.tcl > $(FLOW_BUILD)/$(1)/clock_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(FLOW_BUILD)/$(1)/clock_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call clock_reports,cts,estimate))
$(eval $(call clock_reports,route,extract))

# Hand-off views
HANDOFF := build/handoff
FINAL_DIR := $(FLOW_BUILD)/final
.PHONY: handoff

$(HANDOFF)/narthex_seq_ss.lib: $(FINAL_DIR)/narthex_seq.odb flow/handoff.tcl $(MODE_SDC)
	mkdir -p $(HANDOFF)
	cp $(MODE_SDC) $(FINAL_DIR)/narthex_seq.v $(FINAL_DIR)/narthex_seq.def $(FINAL_DIR)/narthex_seq.spef $(HANDOFF)/
	grep -v '^set_driving_cell' constraints/func.sdc > $(FINAL_DIR)/model.sdc
	for corner in ss ff; do \
	  CORNER=$$corner HANDOFF=$(HANDOFF) MODEL_SDC=$(FINAL_DIR)/model.sdc FLOW_BUILD=$(FLOW_BUILD) \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done

handoff: $(HANDOFF)/narthex_seq_ss.lib $(FINAL_DIR)/narthex_seq.gds
	cp $(FINAL_DIR)/narthex_seq.gds $(HANDOFF)/

# Project checks on the final layout
.PHONY: clock-report hold-area vt-share project-checks signoff

define clock_report
for corner in ss ff; do \
  DEF=$(FINAL_DIR)/narthex_seq.def CORNER=$$corner SDC=$(LAYOUT_SDC) PARASITICS=extract REPORT=$(FINAL_DIR)/clock_$$corner.rpt \
    $(LAYOUT) scripts/clock_report.tcl > $(FINAL_DIR)/clock_$$corner.log 2>&1 \
    || { tail -n 30 $(FINAL_DIR)/clock_$$corner.log; exit 1; }; \
done
endef

define hold_area
DEF=$(FINAL_DIR)/narthex_seq.def REPORT=$(FINAL_DIR)/hold_area.rpt $(LAYOUT) scripts/hold_area.tcl > $(FINAL_DIR)/hold_area.log 2>&1 \
  || { tail -n 30 $(FINAL_DIR)/hold_area.log; exit 1; }; \
cat $(FINAL_DIR)/hold_area.rpt
endef

define vt_share
DEF=$(FINAL_DIR)/narthex_seq.def REPORT=$(FINAL_DIR)/vt_share.rpt $(LAYOUT) scripts/vt_share.tcl > $(FINAL_DIR)/vt_share.log 2>&1 \
  || { tail -n 30 $(FINAL_DIR)/vt_share.log; exit 1; }; \
cat $(FINAL_DIR)/vt_share.rpt
endef

clock-report: $(FINAL_DIR)/narthex_seq.def
	$(clock_report)

hold-area: $(FINAL_DIR)/narthex_seq.def
	$(hold_area)

vt-share: $(FINAL_DIR)/narthex_seq.def
	$(vt_share)

# Every check runs, and the target fails if any of them failed.
project-checks: $(FINAL_DIR)/narthex_seq.def
	status=0; \
	( $(clock_report) ) || status=1; \
	( $(hold_area) ) || status=1; \
	( $(vt_share) ) || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: final handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/narthex_seq -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	( $(clock_report) ) || status=1; \
	( $(hold_area) ) || status=1; \
	( $(vt_share) ) || status=1; \
	( $(four_state_check) ) || status=1; \
	( $(scan_shift_check) ) || status=1; \
	exit $$status

# Small picture of the final layout for the README, committed with this rule
.PHONY: picture
picture: $(FINAL_DIR)/narthex_seq.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/narthex_seq.def IMAGE=runs/layout.png WIDTH=240 $(OPENROAD) -exit -no_splash flow/picture.tcl \
	  > $(FINAL_DIR)/picture_small.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture_small.log; exit 1; }
