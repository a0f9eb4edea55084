# Layout stages, included by the top Makefile

FLOW_BUILD ?= build/flow
LAYOUT_NETLIST ?= $(FLOW_BUILD)/synth/narthex_seq.v
LAYOUT_SDC ?= constraints/func_950.sdc
OPENROAD ?= openroad

LAYOUT_COMMON := flow/config.tcl flow/common.tcl flow/netlist.tcl
LAYOUT_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) SDC=$(LAYOUT_SDC)

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/spares.tcl
PLACE_INPUTS := $(FLOW_BUILD)/floorplan/narthex_seq.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/global_place.tcl
SCAN_INPUTS := $(FLOW_BUILD)/place/narthex_seq.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/scan_stitch.tcl
DETAIL_INPUTS := $(FLOW_BUILD)/scan/narthex_seq.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) \
  flow/detail_place.tcl flow/hooks.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)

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
# The starting utilization is measured on the netlist that the floorplan read.
CHECK_DEF ?= $(PLACED_DEF)
CHECK_NETLIST ?= $(LAYOUT_NETLIST)
check-floorplan: $(CHECK_DEF) $(CHECK_NETLIST)
	DEF=$(CHECK_DEF) NETLIST=$(CHECK_NETLIST) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Hand-off folders, which the timing sessions of the recovery share
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work

# Run-time copies of the kit's sequential Liberty for the timing sessions. The
# clock gate's arc condition goes, because the timer reads it as false while
# SE is held high and would leave every gated register without a clock in
# shift mode (see flow/handoff_liberty.tcl).
export SEQUENTIAL_LIBERTY := $(HANDOFF_WORK)/liberty
SEQUENTIAL_COPIES := $(foreach flavor,LVT SLVT RVT,$(foreach tag,SS TT FF,\
  $(patsubst $(LIB_DIR)/%,$(SEQUENTIAL_LIBERTY)/%,$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(tag)_nldm_2*.lib))))

$(SEQUENTIAL_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@if cmp -s $< $@; then echo "$<: no clock gate condition to take out"; rm $@; exit 1; fi

# Clock trees, routing, ECO and fill
# The ECO stage runs on every build and changes nothing when the routed layout
# has no violation, so the final stage always reads its database.
MODE_SDC := constraints/func_950.sdc constraints/shift.sdc
TIMED_COMMON := $(LAYOUT_COMMON) $(MODE_SDC) flow/modes.tcl flow/hooks.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)
CTS_INPUTS := $(FLOW_BUILD)/detail/narthex_seq.odb $(TIMED_COMMON) flow/cts.tcl
ROUTE_INPUTS := $(FLOW_BUILD)/cts/narthex_seq.odb $(TIMED_COMMON) flow/route.tcl
ECO_INPUTS := $(FLOW_BUILD)/route/narthex_seq.odb $(TIMED_COMMON) flow/eco.tcl flow/handoff_extract.tcl
RECOVER_INPUTS := $(FLOW_BUILD)/eco/narthex_seq.odb $(FLOW_BUILD)/eco/narthex_seq.def $(LAYOUT_COMMON) \
  $(MODE_SDC) flow/recover.tcl flow/recover_config.tcl flow/recover_rules.tcl flow/recover_session.tcl \
  flow/recover_apply.tcl flow/session.tcl flow/margins.tcl flow/handoff_liberty.tcl flow/handoff_extract.tcl \
  $(SEQUENTIAL_COPIES)
FINAL_INPUTS := $(FLOW_BUILD)/recover/narthex_seq.odb $(TIMED_COMMON) flow/finish.tcl flow/handoff_extract.tcl

LAYOUT_STAGES += cts route eco recover final
.PHONY: cts route eco recover final gds

cts: $(FLOW_BUILD)/cts/narthex_seq.png $(FLOW_BUILD)/cts/clock_ss.rpt
route: $(FLOW_BUILD)/route/narthex_seq.png $(FLOW_BUILD)/route/clock_ss.rpt
eco: $(FLOW_BUILD)/eco/narthex_seq.png
recover: $(FLOW_BUILD)/recover/narthex_seq.png
final: $(FLOW_BUILD)/final/narthex_seq.png $(FLOW_BUILD)/final/narthex_seq.gds

$(eval $(call layout_stage,cts,cts,,$(CTS_INPUTS)))
$(eval $(call layout_stage,route,route,,$(ROUTE_INPUTS)))
$(eval $(call layout_stage,eco,eco,EXTRACTOR=$(OPENROAD),$(ECO_INPUTS)))

# The recovery times with the open timer, whose readings equal sign-off's
# (run 30), on the timing ECO's DEF and its parasitics as sign-off extracts
# them, and writes the moves that the router's session then puts into the
# database.
$(FLOW_BUILD)/recover/inputs.sha256: $(RECOVER_INPUTS) layout-force
	@mkdir -p $(@D)
	@{ sha256sum $(RECOVER_INPUTS); echo "$(LAYOUT_VERSION) threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/recover/eco.spef: $(FLOW_BUILD)/eco/narthex_seq.def flow/handoff_extract.tcl flow/config.tcl
	mkdir -p $(@D)
	DEF=$< SPEF=$@ NETLIST=$(@D)/eco.v $(OPENROAD) -exit -no_splash flow/handoff_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 30 $(@D)/extract.log; exit 1; }

$(FLOW_BUILD)/recover/narthex_seq.odb $(FLOW_BUILD)/recover/narthex_seq.def $(FLOW_BUILD)/recover/narthex_seq.v &: \
  $(FLOW_BUILD)/recover/inputs.sha256 $(FLOW_BUILD)/recover/eco.spef
	$(LAYOUT_ENV) RECOVER_DEF=$(FLOW_BUILD)/eco/narthex_seq.def RECOVER_SPEF=$(FLOW_BUILD)/recover/eco.spef \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/recover.tcl > $(FLOW_BUILD)/recover/recover.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/recover/recover.log; exit 1; }
	$(LAYOUT_ENV) $(LAYOUT) flow/recover_apply.tcl > $(FLOW_BUILD)/recover/apply.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/recover/apply.log; exit 1; }
$(eval $(call layout_stage,final,finish,EXTRACTOR=$(OPENROAD),$(FINAL_INPUTS)))

# GDS
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The platform has no layout of the SRAMs, so they stay empty cells.
$(FLOW_BUILD)/final/narthex_seq.gds: $(FLOW_BUILD)/final/narthex_seq.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=narthex_seq \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" \
	  -rd allow_empty='fakeram.*' > $(FLOW_BUILD)/final/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/final/gds.log; exit 1; }

gds: $(FLOW_BUILD)/final/narthex_seq.gds

# Clock reports of the tree and the routed layout, at each corner. They note a
# miss of the limits without failing, since the ECO and the final report follow.
# Before routing the wires are estimated, after it they are extracted.
CLOCK_REPORT_INPUTS := scripts/clock_report.tcl scripts/one_corner.tcl flow/config.tcl flow/netlist.tcl $(LAYOUT_SDC)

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
# The parasitics are extracted again as sign-off extracts them, and the
# constraints, Liberty models and clock report all read that SPEF. Logs and
# intermediate files go into the work folder.
FINAL_DIR := $(FLOW_BUILD)/final
STA ?= sta

# Constraints by grade and corner. Shift runs at 100 MHz at both grades and
# shares one constraint file, so its views are written once.
HANDOFF_SOURCE_func850 := constraints/func.sdc
HANDOFF_SOURCE_func950 := constraints/func_950.sdc
HANDOFF_SOURCE_shift := constraints/shift.sdc
HANDOFF_CASES := $(foreach corner,ss ff,func850_$(corner) func950_$(corner) shift_$(corner))
HANDOFF_MODELS := func_ss func_ff shift_ss shift_ff
HANDOFF_PINS := $(foreach side,north south east west,$(HANDOFF)/pins_$(side).csv)
HANDOFF_VIEWS := $(HANDOFF)/narthex_seq.gds $(HANDOFF)/narthex_seq.def $(HANDOFF)/narthex_seq.lef \
  $(HANDOFF)/narthex_seq.v $(HANDOFF)/narthex_seq.spef $(HANDOFF_PINS) \
  $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/$(case).sdc) \
  $(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/narthex_seq_$(model).lib)
.PHONY: handoff handoff-check

# Sign-off extracts with OpenROAD, so the hand-off SPEF comes from it too.
$(HANDOFF)/narthex_seq.spef $(HANDOFF)/narthex_seq.v &: $(FINAL_DIR)/narthex_seq.def flow/handoff_extract.tcl flow/config.tcl
	mkdir -p $(HANDOFF_WORK)
	DEF=$< SPEF=$(HANDOFF)/narthex_seq.spef NETLIST=$(HANDOFF)/narthex_seq.v \
	  $(OPENROAD) -exit -no_splash flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/extract.log; exit 1; }

# Constraints and Liberty model of one constraint set and corner, each in a
# session of its own. OpenROAD resolves the constraints, so that the sign-off
# procedure picks the same reference registers as in sign-off. Arguments: the
# constraint set, the corner, the model's mode and the model's folder.
define handoff_case
$(HANDOFF)/$(1)_$(2).sdc $(HANDOFF_WORK)/ports_$(1)_$(2).txt &: $(HANDOFF)/narthex_seq.spef $(HANDOFF_SOURCE_$(1)) \
  flow/handoff_sdc.tcl flow/handoff_liberty.tcl flow/config.tcl $(SEQUENTIAL_COPIES)
	CORNER=$(2) SDC=$(HANDOFF_SOURCE_$(1)) DEF=$(FINAL_DIR)/narthex_seq.def SPEF=$(HANDOFF)/narthex_seq.spef \
	  OUT=$(HANDOFF)/$(1)_$(2).sdc PORT_SLACK=$(HANDOFF_WORK)/ports_$(1)_$(2).txt \
	  $(OPENROAD) -exit -no_splash flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }

$(4)/narthex_seq_$(1)_$(2).lib: $(HANDOFF)/$(1)_$(2).sdc $(FINAL_DIR)/narthex_seq.odb flow/handoff.tcl \
  flow/handoff_liberty.tcl flow/config.tcl
	grep -v '^set_driving_cell' $$< > $(HANDOFF_WORK)/model_$(1)_$(2).sdc
	CORNER=$(2) HANDOFF=$(HANDOFF) MODEL_SDC=$(HANDOFF_WORK)/model_$(1)_$(2).sdc FLOW_BUILD=$(FLOW_BUILD) \
	  MODEL=$$@ LIBRARY=narthex_seq_$(3)_$(2) ABSTRACT=$(if $(filter func950_ss,$(1)_$(2)),1,0) \
	  $$(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/views_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/views_$(1)_$(2).log; exit 1; }
endef

$(foreach corner,ss ff,\
  $(eval $(call handoff_case,func850,$(corner),func,$(HANDOFF_WORK))) \
  $(eval $(call handoff_case,func950,$(corner),func,$(HANDOFF_WORK))) \
  $(eval $(call handoff_case,shift,$(corner),shift,$(HANDOFF))))

# A model's arcs are delays and setup and hold margins, which do not depend on
# the clock period, so both grades share one functional model a corner. Make
# writes it from the constraints of each grade and ships the 950 MHz one only
# if the two agree as sign-off compares rebuilt Liberty, within 1% or 0.5 ps.
$(HANDOFF)/narthex_seq_func_%.lib: $(HANDOFF_WORK)/narthex_seq_func850_%.lib $(HANDOFF_WORK)/narthex_seq_func950_%.lib \
  scripts/check_handoff_liberty.py
	python3 scripts/check_handoff_liberty.py $(word 1,$^) $(word 2,$^) > $(HANDOFF_WORK)/grades_func_$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/grades_func_$*.log; exit 1; }
	cp $(word 2,$^) $@

# The 950 MHz functional session at SS also writes the abstract and pin order.
$(HANDOFF)/narthex_seq.lef $(HANDOFF_PINS): $(HANDOFF_WORK)/narthex_seq_func950_ss.lib ;

$(HANDOFF)/narthex_seq.gds $(HANDOFF)/narthex_seq.def: $(HANDOFF)/%: $(FINAL_DIR)/%
	mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS)

# Each view is read once into a fresh session of the open tools, as the chip
# team will read it, and any warning or error fails the check. No port may read
# more slack under a grade's hand-off constraints than under its committed ones,
# and the functional models written at the two grades must agree.
# CHECK_VIEWS names another folder of views to check, and the logs go into its
# work folder. The abstract and pin order must stay those of the released
# boundary in BOUNDARY_REFERENCE.
CHECK_VIEWS ?= $(HANDOFF)
BOUNDARY_RELEASE ?= 1.1
BOUNDARY_REFERENCE ?= handoff/release_$(BOUNDARY_RELEASE)

handoff-check: handoff
	mkdir -p $(CHECK_VIEWS)/work
	status=0; \
	check() { \
	  local name=$$1; \
	  local log=$(CHECK_VIEWS)/work/check_$$1.log; \
	  shift; \
	  if "$$@" > $$log 2>&1 && ! grep -Eiq '^\[?(warning|error)' $$log; then \
	    echo "handoff-check $$name: pass"; \
	  else \
	    grep -Ei '^\[?(warning|error)|^FAIL' $$log | head -n 20 || tail -n 20 $$log; \
	    echo "handoff-check $$name: FAIL"; \
	    status=1; \
	  fi; \
	}; \
	check pins env VIEWS=$(CHECK_VIEWS) $(OPENROAD) -exit -no_splash scripts/check_handoff_views.tcl; \
	check gds $(KLAYOUT) -zz -r scripts/check_handoff_gds.py -rd gds=$(CHECK_VIEWS)/narthex_seq.gds -rd lef=$(CHECK_VIEWS)/narthex_seq.lef; \
	check boundary python3 scripts/check_handoff_boundary.py $(CHECK_VIEWS) $(BOUNDARY_REFERENCE); \
	for model in $(HANDOFF_MODELS); do \
	  check liberty_$$model env VIEWS=$(CHECK_VIEWS) CASE=$$model $(OPENROAD) -exit -no_splash scripts/check_handoff_views.tcl; \
	done; \
	for corner in ss ff; do \
	  check liberty_grades_$$corner python3 scripts/check_handoff_liberty.py \
	    $(HANDOFF_WORK)/narthex_seq_func850_$$corner.lib $(HANDOFF_WORK)/narthex_seq_func950_$$corner.lib; \
	done; \
	for case in $(HANDOFF_CASES); do \
	  check sdc_$$case env CORNER=$${case#*_} HANDOFF=$(CHECK_VIEWS) SDC=$(CHECK_VIEWS)/$$case.sdc PORT_SLACK=$(HANDOFF_WORK)/ports_$$case.txt \
	    $(STA) -no_init -no_splash -exit scripts/check_handoff_timing.tcl; \
	done; \
	exit $$status

# The released boundary, written from the views of that release once it is
# handed over: make boundary-reference RELEASED_VIEWS=FOLDER BOUNDARY_RELEASE=N
RELEASED_VIEWS ?= $(HANDOFF)
.PHONY: boundary-reference
boundary-reference:
	python3 scripts/check_handoff_boundary.py --write $(BOUNDARY_RELEASE) $(RELEASED_VIEWS) $(BOUNDARY_REFERENCE)

# Project checks on the final layout
.PHONY: clock-report hold-area vt-share project-checks signoff

# The clock report reads the hand-off parasitics, and its excerpt puts the sink
# groups of both corners side by side.
define clock_report
mkdir -p $(HANDOFF_WORK); \
for corner in ss ff; do \
  DEF=$(FINAL_DIR)/narthex_seq.def CORNER=$$corner SDC=$(LAYOUT_SDC) PARASITICS=$(HANDOFF)/narthex_seq.spef \
    REPORT=$(HANDOFF)/clock_$$corner.rpt $(LAYOUT) scripts/clock_report.tcl > $(HANDOFF_WORK)/clock_$$corner.log 2>&1 \
    || { tail -n 30 $(HANDOFF_WORK)/clock_$$corner.log; exit 1; }; \
done; \
tclsh scripts/clock_summary.tcl $(HANDOFF)/clock_ss_groups.txt $(HANDOFF)/clock_ff_groups.txt $(HANDOFF)/clock_summary.txt
endef

# The final layout's hold-buffer area and SLVT share may not exceed those of
# the timing ECO's layout, which is measured first by the same scripts.
TIMING_ECO_DIR := $(FLOW_BUILD)/eco

$(TIMING_ECO_DIR)/hold_area.rpt $(TIMING_ECO_DIR)/vt_share.rpt: $(TIMING_ECO_DIR)/%.rpt: \
  $(TIMING_ECO_DIR)/narthex_seq.def scripts/%.tcl flow/config.tcl flow/common.tcl flow/netlist.tcl
	DEF=$< REPORT=$@ $(LAYOUT) scripts/$*.tcl > $(TIMING_ECO_DIR)/$*.log 2>&1 \
	  || { tail -n 30 $(TIMING_ECO_DIR)/$*.log; exit 1; }

define hold_area
$(MAKE) --no-print-directory $(TIMING_ECO_DIR)/hold_area.rpt || exit 1; \
reference=$$(sed -n 's/^hold-buffer area \([0-9.]*\) um2$$/\1/p' $(TIMING_ECO_DIR)/hold_area.rpt); \
DEF=$(FINAL_DIR)/narthex_seq.def REFERENCE_AREA=$$reference REPORT=$(FINAL_DIR)/hold_area.rpt \
  $(LAYOUT) scripts/hold_area.tcl > $(FINAL_DIR)/hold_area.log 2>&1 \
  || { tail -n 30 $(FINAL_DIR)/hold_area.log; exit 1; }; \
cat $(FINAL_DIR)/hold_area.rpt
endef

define vt_share
$(MAKE) --no-print-directory $(TIMING_ECO_DIR)/vt_share.rpt || exit 1; \
read slvt cells <<< "$$(sed -n 's/^SLVT cells \([0-9]*\) of \([0-9]*\)$$/\1 \2/p' $(TIMING_ECO_DIR)/vt_share.rpt)"; \
DEF=$(FINAL_DIR)/narthex_seq.def REFERENCE_SLVT=$$slvt REFERENCE_CELLS=$$cells REPORT=$(FINAL_DIR)/vt_share.rpt \
  $(LAYOUT) scripts/vt_share.tcl > $(FINAL_DIR)/vt_share.log 2>&1 \
  || { tail -n 30 $(FINAL_DIR)/vt_share.log; exit 1; }; \
cat $(FINAL_DIR)/vt_share.rpt
endef

clock-report: $(FINAL_DIR)/narthex_seq.def $(HANDOFF)/narthex_seq.spef
	$(clock_report)

# Leakage of the standard cells at SS, TT and FF by flavour and cell group,
# the macros apart as an estimate, with each cell's worst setup slack at the
# slow corner under the 950 MHz constraints on the hand-off parasitics, timed
# in a session of the open timer as sign-off opens it. The goal is half of
# release 1.3's figure at SS, summed by the same script; a miss fails unless
# signoff/pending lists it under leakage_goal.
LEAKAGE_DIR := $(HANDOFF)/leakage
LEAKAGE_REFERENCE_UW := 1563.51
LEAKAGE_GOAL_SHARE := 0.5
LEAKAGE_LEFS := $(filter %_1x_220121a.lef,$(STREAM_LEFS)) $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
LEAKAGE_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)

define leakage
mkdir -p $(LEAKAGE_DIR); \
THREADS=$(THREADS) CORNER=ss DEF=$(FINAL_DIR)/narthex_seq.def SDC=constraints/func_950.sdc PARASITICS=$(HANDOFF)/narthex_seq.spef \
  REPORT=$(LEAKAGE_DIR)/cell_slack.csv $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/cell_slack.tcl \
  > $(LEAKAGE_DIR)/cell_slack.log 2>&1 \
  || { tail -n 30 $(LEAKAGE_DIR)/cell_slack.log; exit 1; }; \
python3 scripts/leakage.py $(FINAL_DIR)/narthex_seq.def $(LEAKAGE_DIR)/leakage.rpt --liberty-dir $(LIB_DIR) \
  --lef $(LEAKAGE_LEFS) --macro-lib $(LEAKAGE_MACRO_LIBS) --slack $(LEAKAGE_DIR)/cell_slack.csv \
  --slack-label "950 MHz constraints, SS, hand-off parasitics" --cells $(LEAKAGE_DIR)/cells.csv --label "the final layout" \
  --reference-uw $(LEAKAGE_REFERENCE_UW) --goal-share $(LEAKAGE_GOAL_SHARE) --pending signoff/pending --pending-key leakage_goal
endef

# Setup and hold margins of the final layout against the timing ECO's layout,
# by endpoint class, and the SRAM paths through each cell (see
# scripts/margin_check.py), each layout on its parasitics as sign-off extracts
# them. Each corner and the SRAM paths take a session of their own in the open
# timer, opened as sign-off opens it, so that every figure is sign-off's. The
# SRAM floors and keeps come from flow/margins.tcl, the other margins from the
# recovery's settings.
MARGIN_DIR := $(HANDOFF)/margins
MARGIN_TABLES := func_ss:ss:constraints/func_950.sdc func_ff:ff:constraints/func_950.sdc shift_ff:ff:constraints/shift.sdc
SRAM_SETTINGS = $(shell printf 'source flow/config.tcl\nsource flow/margins.tcl\nforeach {key value} [array get sram_floor] {puts "--sram-floor $$key=$$value"}\nforeach {key value} [array get sram_keep] {puts "--sram-keep $$key=$$value"}\n' | FLOW_HOME=$(FLOW_HOME) tclsh)
MARGIN_SETTINGS = $(shell printf 'source flow/config.tcl\nsource flow/recover_config.tcl\nputs "--margin $$recover_setup_margin --rvt-margin $$recover_rvt_margin --hold-margin $$recover_hold_margin"\n' | FLOW_HOME=$(FLOW_HOME) tclsh) \
  $(SRAM_SETTINGS)
TIMING_SESSION := flow/config.tcl flow/common.tcl flow/session.tcl flow/handoff_liberty.tcl $(SEQUENTIAL_COPIES)

# SRAM path table of a layout at SS under the 950 MHz constraints:
# $(call sram_table,DEF,SPEF,FOLDER). A layout takes most of an hour in one
# session, and a session gains little from threads (a pin takes about half as
# long at six threads as at one). So SRAM_SLICES sessions run side by side on
# the threads shared out among them, one each by default, each with every
# SRAM_SLICES-th pin, and the merge puts their rows back in the order of a
# single session.
SRAM_SLICES ?= $(THREADS)
SRAM_SESSIONS = $(shell echo $$(( $(SRAM_SLICES) < $(THREADS) ? $(SRAM_SLICES) : $(THREADS) )))

define sram_table
mkdir -p $(3); \
rm -f $(3)/sram_paths.csv $(3)/sram_paths_*.csv; \
pids=(); \
for ((slice = 0; slice < $(SRAM_SESSIONS); slice++)); do \
  threads=$$(( $(THREADS) / $(SRAM_SESSIONS) + (slice < $(THREADS) % $(SRAM_SESSIONS)) )); \
  SLICE=$$slice COUNT=$(SRAM_SESSIONS) THREADS=$$threads CORNER=ss DEF=$(1) SDC=constraints/func_950.sdc \
    PARASITICS=$(2) REPORT=$(3)/sram_paths_$$slice.csv \
    $(OPENROAD) -exit -no_splash -threads $$threads scripts/sram_paths.tcl > $(3)/sram_paths_$$slice.log 2>&1 & \
  pids+=($$!); \
done; \
failed=0; \
for ((slice = 0; slice < $(SRAM_SESSIONS); slice++)); do \
  wait $${pids[$$slice]} || { tail -n 30 $(3)/sram_paths_$$slice.log; failed=1; }; \
done; \
[ $$failed = 0 ] || exit 1; \
python3 scripts/sram_merge.py $(3)/sram_paths.csv \
  $$(for ((slice = 0; slice < $(SRAM_SESSIONS); slice++)); do echo $(3)/sram_paths_$$slice.csv; done) || exit 1
endef

# Reference tables of the timing ECO's layout, on the parasitics that the
# recovery extracts from it as sign-off does. They sit beside that layout, so
# that a build in another folder never reads them.
TIMING_ECO_DEF := $(TIMING_ECO_DIR)/narthex_seq.def
TIMING_ECO_SPEF := $(FLOW_BUILD)/recover/eco.spef
MARGIN_REFERENCE_DIR := $(TIMING_ECO_DIR)/margins
MARGIN_REFERENCE := $(MARGIN_REFERENCE_DIR)/margins.csv
SRAM_REFERENCE := $(MARGIN_REFERENCE_DIR)/sram_reference.csv

$(MARGIN_REFERENCE_DIR)/func_ss.csv $(MARGIN_REFERENCE_DIR)/func_ff.csv: $(MARGIN_REFERENCE_DIR)/func_%.csv: \
  $(TIMING_ECO_DEF) $(TIMING_ECO_SPEF) constraints/func_950.sdc scripts/endpoint_slack.tcl $(TIMING_SESSION)
	mkdir -p $(@D)
	THREADS=$(THREADS) CORNER=$* DEF=$(TIMING_ECO_DEF) SDC=constraints/func_950.sdc PARASITICS=$(TIMING_ECO_SPEF) \
	  REPORT=$@ $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/endpoint_slack.tcl > $(@D)/func_$*.log 2>&1 \
	  || { tail -n 30 $(@D)/func_$*.log; exit 1; }

$(MARGIN_REFERENCE_DIR)/sram_paths.csv: $(TIMING_ECO_DEF) $(TIMING_ECO_SPEF) constraints/func_950.sdc \
  scripts/sram_paths.tcl scripts/sram_merge.py flow/margins.tcl $(TIMING_SESSION)
	$(call sram_table,$(TIMING_ECO_DEF),$(TIMING_ECO_SPEF),$(@D))

$(MARGIN_REFERENCE): $(MARGIN_REFERENCE_DIR)/func_ss.csv $(MARGIN_REFERENCE_DIR)/func_ff.csv scripts/margin_check.py \
  flow/recover_config.tcl
	python3 scripts/margin_check.py --write-reference $@ --func-ss $(word 1,$^) --func-ff $(word 2,$^) \
	  $(MARGIN_SETTINGS) --label "the timing ECO's layout"

$(SRAM_REFERENCE): $(MARGIN_REFERENCE_DIR)/sram_paths.csv $(MARGIN_REFERENCE_DIR)/func_ff.csv scripts/margin_check.py
	python3 scripts/margin_check.py --write-sram-reference $@ --sram-paths $(word 1,$^) --func-ff $(word 2,$^) \
	  --label "the timing ECO's layout"

.PHONY: margin-reference
margin-reference: $(MARGIN_REFERENCE) $(SRAM_REFERENCE)

define margin_check
mkdir -p $(MARGIN_DIR); \
$(MAKE) --no-print-directory margin-reference \
  || { echo "margin-check: no reference tables of the timing ECO's layout"; exit 1; }; \
for table in $(MARGIN_TABLES); do \
  IFS=: read name corner sdc <<< "$$table"; \
  THREADS=$(THREADS) CORNER=$$corner DEF=$(FINAL_DIR)/narthex_seq.def SDC=$$sdc PARASITICS=$(HANDOFF)/narthex_seq.spef \
    REPORT=$(MARGIN_DIR)/$$name.csv $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/endpoint_slack.tcl \
    > $(MARGIN_DIR)/$$name.log 2>&1 \
    || { tail -n 30 $(MARGIN_DIR)/$$name.log; exit 1; }; \
done; \
$(call sram_table,$(FINAL_DIR)/narthex_seq.def,$(HANDOFF)/narthex_seq.spef,$(MARGIN_DIR)); \
python3 scripts/margin_check.py --func-ss $(MARGIN_DIR)/func_ss.csv --func-ff $(MARGIN_DIR)/func_ff.csv \
  --shift-ff $(MARGIN_DIR)/shift_ff.csv --sram-paths $(MARGIN_DIR)/sram_paths.csv --reference $(MARGIN_REFERENCE) \
  --sram-reference $(SRAM_REFERENCE) --cells $(LEAKAGE_DIR)/cells.csv \
  $(MARGIN_SETTINGS) --report $(MARGIN_DIR)/margins.rpt --label "the final layout" \
  --reference-label "the timing ECO's layout" --pending signoff/pending --pending-key sram_floor
endef

.PHONY: leakage margin-check
leakage: $(FINAL_DIR)/narthex_seq.def $(HANDOFF)/narthex_seq.spef $(SEQUENTIAL_COPIES)
	$(leakage)

margin-check: leakage $(SEQUENTIAL_COPIES)
	$(margin_check)

project-checks: $(HANDOFF)/narthex_seq.spef

# The clock path of every sink, and a summary of the tree by level. PATHS
# names the path files of other builds to set beside it, as LABEL FILE pairs.
.PHONY: clock-paths
clock-paths: $(FINAL_DIR)/narthex_seq.def $(HANDOFF)/narthex_seq.spef scripts/clock_paths.tcl scripts/one_corner.tcl
	mkdir -p $(HANDOFF_WORK)
	DEF=$(FINAL_DIR)/narthex_seq.def SDC=$(LAYOUT_SDC) PARASITICS=$(HANDOFF)/narthex_seq.spef \
	  REPORT=$(HANDOFF)/clock_paths.tsv $(LAYOUT) scripts/clock_paths.tcl > $(HANDOFF_WORK)/clock_paths.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/clock_paths.log; exit 1; }
	python3 scripts/clock_tree_summary.py this $(HANDOFF)/clock_paths.tsv $(PATHS) | tee $(HANDOFF)/clock_tree.txt

hold-area: $(FINAL_DIR)/narthex_seq.def
	$(hold_area)

# Threshold flavours of the clock tree, the registers and the logic of the
# final layout, against the flavours that the recovery's settings name
define flavour_check
THREADS=$(THREADS) DEF=$(FINAL_DIR)/narthex_seq.def FINAL=1 $(OPENROAD) -exit -no_splash scripts/check_flavours.tcl > $(FINAL_DIR)/flavours.log 2>&1 \
  || { grep -E '^FAIL|failures' $(FINAL_DIR)/flavours.log | head -n 20; tail -n 5 $(FINAL_DIR)/flavours.log; exit 1; }; \
grep -E 'by flavour|flavour check' $(FINAL_DIR)/flavours.log
endef

.PHONY: flavour-check
flavour-check: $(FINAL_DIR)/narthex_seq.def
	$(flavour_check)

vt-share: $(FINAL_DIR)/narthex_seq.def
	$(vt_share)

# Every check runs, and the target fails if any of them failed.
project-checks: $(FINAL_DIR)/narthex_seq.def
	status=0; \
	( $(clock_report) ) || status=1; \
	( $(hold_area) ) || status=1; \
	( $(vt_share) ) || status=1; \
	( $(flavour_check) ) || status=1; \
	( ( $(leakage) ) && ( $(margin_check) ) ) || status=1; \
	exit $$status

# One layout is signed off at both speed grades, each under its own name and
# into its own folder. The runs go one after the other, since each takes every
# thread and a large share of the memory.
SIGNOFF_NAMES := narthex_seq narthex_seq_950

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: final handoff
	status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml -D flow=$(FLOW_BUILD) --out build/signoff/$$name -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory cell-census || status=1; \
	$(MAKE) --no-print-directory gds-outline-check || status=1; \
	( $(clock_report) ) || status=1; \
	( $(hold_area) ) || status=1; \
	( $(vt_share) ) || status=1; \
	( $(flavour_check) ) || status=1; \
	( ( $(leakage) ) && ( $(margin_check) ) ) || status=1; \
	( $(four_state_check) ) || status=1; \
	( $(scan_shift_check) ) || status=1; \
	exit $$status

# The release bars of both grades on the layout that make signoff judged
.PHONY: signoff-release
signoff-release: final
	status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml -D flow=$(FLOW_BUILD) --release --out build/signoff/$$name.release -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Cells of the final layout by kind, against the synthesized netlist, and the
# spare cells against the floorplan that placed them
SPARE_PLAN := $(FLOW_BUILD)/floorplan/narthex_seq.def
SPARE_REACH := $(shell sed -n 's/^set spare_reach //p' flow/config.tcl)
.PHONY: cell-census
cell-census: $(FINAL_DIR)/narthex_seq.def $(LAYOUT_NETLIST) $(SPARE_PLAN)
	python3 scripts/cell_census.py $(FINAL_DIR)/narthex_seq.def $(LAYOUT_NETLIST) $(FINAL_DIR)/cell_census.rpt \
	  --plan $(SPARE_PLAN) --lef $(STREAM_LEFS) --reach $(SPARE_REACH)

# Every shape of the final GDS inside the die of the final DEF
OUTLINE_GDS ?= $(FINAL_DIR)/narthex_seq.gds
OUTLINE_DEF ?= $(FINAL_DIR)/narthex_seq.def
.PHONY: gds-outline-check
gds-outline-check: $(OUTLINE_GDS) $(OUTLINE_DEF)
	$(KLAYOUT) -zz -r scripts/check_gds_outline.py -rd gds=$(OUTLINE_GDS) -rd def_file=$(OUTLINE_DEF)

# Pictures of the final layout: cells by unit at 240 and 800 px, and the
# routing density by layer. The README and runs/ take copies of them.
PICTURE_DEF ?= $(FINAL_DIR)/narthex_seq.def
PICTURE_DIR ?= $(FINAL_DIR)/pictures
PICTURES := $(PICTURE_DIR)/layout_small.png $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/routing.png
.PHONY: picture
picture: $(PICTURES)

$(PICTURES) &: $(PICTURE_DEF) flow/layout_picture.py
	mkdir -p $(PICTURE_DIR)
	$(KLAYOUT) -zz -r flow/layout_picture.py -rd def_file=$(PICTURE_DEF) -rd lefs="$(STREAM_LEFS)" -rd out_dir=$(PICTURE_DIR) \
	  > $(PICTURE_DIR)/picture.log 2>&1 || { tail -n 20 $(PICTURE_DIR)/picture.log; exit 1; }

# Endpoint slack of the flow's timing sessions against sign-off's, on the
# final layout at both grades, SS and FF: make correlate SIGNOFF_RUNS=FOLDER,
# the folder that holds the sign-off runs of both names
SIGNOFF_RUNS ?= build/signoff
CORRELATE_DIR := $(HANDOFF)/correlate
CORRELATE_TIMER ?= $(OPENROAD)
CORRELATE_CASES := narthex_seq:func narthex_seq_950:func_950
.PHONY: correlate
correlate: $(FINAL_DIR)/narthex_seq.def $(HANDOFF)/narthex_seq.spef $(SEQUENTIAL_COPIES)
	mkdir -p $(CORRELATE_DIR)
	status=0; \
	for case in $(CORRELATE_CASES); do \
	  IFS=: read name sdc <<< "$$case"; \
	  for corner in ss ff; do \
	    CORNER=$$(echo $$corner | tr a-z A-Z); \
	    THREADS=$(THREADS) LAYOUT=$(FINAL_DIR)/narthex_seq.def CORNER=$$corner SDC=constraints/$$sdc.sdc \
	      PARASITICS=$(HANDOFF)/narthex_seq.spef REPORT=$(CORRELATE_DIR)/$${name}_$$corner.csv \
	      $(CORRELATE_TIMER) -exit -no_splash -threads $(THREADS) scripts/timing_table.tcl > $(CORRELATE_DIR)/$${name}_$$corner.log 2>&1 \
	      || { tail -n 20 $(CORRELATE_DIR)/$${name}_$$corner.log; status=1; continue; }; \
	    python3 scripts/correlate.py $(CORRELATE_DIR)/$${name}_$$corner.csv $(SIGNOFF_RUNS)/$$name/timing/func/$$CORNER/sta.tsv \
	      --label "$$name, $$CORNER" --report $(CORRELATE_DIR)/$${name}_$$corner.rpt \
	      --rows $(CORRELATE_DIR)/$${name}_$${corner}_rows.csv || status=1; \
	  done; \
	done; \
	exit $$status
