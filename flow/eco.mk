# Metal-only ECO on the released layout (make metal-eco ECO=NAME), included by the top Makefile

ECO ?= rehearsal
ECO_BUILD ?= build/eco/$(ECO)
ECO_RELEASE_DIR ?= $(FLOW_BUILD)/final
ECO_RELEASE_NETLIST ?= $(SYNTH_NETLIST)
ECO_RELEASE_SHA ?= eco/release.sha256
ECO_PATCH := eco/$(ECO)/rtl.patch
ECO_BENCH_PATCH := $(wildcard eco/$(ECO)/bench.patch)
ECO_SRC := $(ECO_BUILD)/src
ECO_FINAL := $(ECO_BUILD)/final
ECO_LIBS := $(foreach lib,$(SLOW_LIBS),--lib $(lib))

# The ECO's own steps may run on another thread count than the build of the
# release. THREADS goes into the layout stages' stamps, so setting it here
# would rebuild the released layout first.
ECO_THREADS ?= $(THREADS)

# A probe of the tap cost may name the nets that it taps in its folder.
ECO_TAP_FILE := $(wildcard eco/$(ECO)/tap_nets)

# Spare kinds as the floorplan places them
ECO_SPARE_KINDS = $(shell printf 'source flow/config.tcl\nforeach {function master count} $$spare_cells {puts $$master}\n' | tclsh 2>/dev/null)

.PHONY: metal-eco metal-eco-equiv

metal-eco: $(ECO_FINAL)/narthex_seq.gds $(ECO_FINAL)/guard.txt $(if $(wildcard scripts/eco_design.py),$(ECO_BUILD)/design.json)

# The released database, checked against the checksum kept with the sources.
# A missing checksum stops make before the layout is rebuilt.
ifneq ($(filter metal-eco metal-eco-equiv,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_RELEASE_SHA)),)
$(error metal-eco: $(ECO_RELEASE_SHA) is missing; it must hold the sha256 of the released $(ECO_RELEASE_DIR)/narthex_seq.def)
endif
endif

$(ECO_BUILD)/release.ok: $(ECO_RELEASE_DIR)/narthex_seq.def $(ECO_RELEASE_DIR)/narthex_seq.odb $(ECO_RELEASE_SHA)
	@mkdir -p $(@D)
	@expected=$$(awk '{print $$1; exit}' $(ECO_RELEASE_SHA)); actual=$$(sha256sum $(ECO_RELEASE_DIR)/narthex_seq.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "metal-eco: $(ECO_RELEASE_DIR)/narthex_seq.def has sha256 $$actual, but the release recorded $$expected in $(ECO_RELEASE_SHA)."; \
	  echo "metal-eco: the layout rebuilt here is not the released one, so no ECO is applied to it."; exit 1; fi
	@echo "released layout $(ECO_RELEASE_DIR)/narthex_seq.def matches $(ECO_RELEASE_SHA)"
	@touch $@

# Sources with the change
$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_BENCH_PATCH) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 --batch --forward -d $(ECO_SRC) < $(ECO_PATCH)
	$(if $(ECO_BENCH_PATCH),patch -p1 --batch --forward -d $(ECO_SRC) < $(ECO_BENCH_PATCH))
	touch $@

# Synthesis of the changed sources with the release's script and settings
$(ECO_BUILD)/synth/narthex_seq.v: RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO_BUILD)/synth/narthex_seq.v: private THREADS = $(ECO_THREADS)
$(ECO_BUILD)/synth/narthex_seq.v: $(ECO_SRC)/applied tools/synth.tcl $(SDC_FUNC)
	mkdir -p $(@D)
	$(call synthesize,$(@D))

# Endpoints whose logic changed, and their cone cut at nets the layout keeps
$(ECO_BUILD)/patch.v $(ECO_BUILD)/points.tsv $(ECO_BUILD)/change.json &: $(ECO_BUILD)/synth/narthex_seq.v \
  $(ECO_RELEASE_NETLIST) scripts/eco_derive.py scripts/eco_netlist.py
	python3 scripts/eco_derive.py $(ECO_RELEASE_NETLIST) $< $(ECO_LIBS) --verilog $(ECO_BUILD)/patch.v \
	  --json $(ECO_BUILD)/change.json --points $(ECO_BUILD)/points.tsv | tee $(ECO_BUILD)/derive.log

$(ECO_BUILD)/mapped.v: $(ECO_BUILD)/patch.v tools/eco_map.tcl
	@if [ -z "$(ECO_SPARE_KINDS)" ]; then echo "metal-eco: flow/config.tcl names no spare cells"; exit 1; fi
	$(call map_eco_patch,$<,$@,$(ECO_SPARE_KINDS))

# Parasitics of the released layout as sign-off extracts them, which the
# stage times before and after its edit
$(ECO_BUILD)/release/narthex_seq.spef: $(ECO_BUILD)/release.ok flow/handoff_extract.tcl flow/config.tcl
	mkdir -p $(@D)
	DEF=$(ECO_RELEASE_DIR)/narthex_seq.def SPEF=$@ NETLIST=$(@D)/narthex_seq.v \
	  $(OPENROAD) -exit -no_splash flow/handoff_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 30 $(@D)/extract.log; exit 1; }

# The change in metal on the released database. The stage writes nothing when
# the spares cannot take the patch or timing falls below its floor.
ECO_LAYOUT_INPUTS := $(ECO_BUILD)/release.ok $(ECO_BUILD)/mapped.v $(ECO_BUILD)/points.tsv \
  $(ECO_BUILD)/release/narthex_seq.spef $(TIMED_COMMON) flow/eco_metal.tcl flow/eco_config.tcl flow/margins.tcl \
  flow/session.tcl flow/eco_timing.tcl flow/handoff_extract.tcl scripts/eco_assign.py scripts/eco_netlist.py \
  scripts/eco_wiring.py $(ECO_TAP_FILE)

ECO_LAYOUT_OUTPUTS := $(addprefix $(ECO_FINAL)/,narthex_seq.odb narthex_seq.def narthex_seq.v eco_report.txt)
$(ECO_LAYOUT_OUTPUTS): private THREADS = $(ECO_THREADS)
$(ECO_LAYOUT_OUTPUTS) &: $(ECO_LAYOUT_INPUTS)
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_BUILD)/layout
	ECO=$(ECO) ECO_DIR=$(ECO_BUILD) ECO_RELEASE=$(ECO_RELEASE_DIR) ECO_RELEASE_SPEF=$(ECO_BUILD)/release/narthex_seq.spef \
	  ECO_EXTRACTOR=$(OPENROAD) ECO_TIMER=$(OPENROAD) $(if $(ECO_TAP_FILE),ECO_TAP_NETS="$$(cat $(ECO_TAP_FILE))") \
	  $(LAYOUT_ENV) $(LAYOUT) flow/eco_metal.tcl \
	  > $(ECO_BUILD)/layout/eco_metal.log 2>&1 || { grep -E '^(ECO STOP|Error|\[ERROR)' $(ECO_BUILD)/layout/eco_metal.log \
	  || tail -n 30 $(ECO_BUILD)/layout/eco_metal.log; exit 1; }
	cat $(ECO_FINAL)/eco_report.txt

$(ECO_FINAL)/narthex_seq.gds: $(ECO_FINAL)/narthex_seq.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=narthex_seq \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" \
	  -rd allow_empty='fakeram.*' > $(ECO_FINAL)/gds.log 2>&1 || { tail -n 20 $(ECO_FINAL)/gds.log; exit 1; }

# No cell added, removed, resized or moved, no connection changed but on the
# spares used and the endpoint pins moved, and every net with new wiring listed
$(ECO_FINAL)/guard.txt: $(ECO_FINAL)/narthex_seq.def $(ECO_FINAL)/eco_report.txt $(ECO_RELEASE_DIR)/narthex_seq.def \
  scripts/eco_guard.py scripts/eco_wiring.py
	python3 scripts/eco_guard.py $(ECO_RELEASE_DIR)/narthex_seq.def $< $(ECO_FINAL)/eco_report.txt > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The variant's design description for sign-off
$(ECO_BUILD)/design.json: $(ECO_SRC)/applied design.json scripts/eco_design.py $(wildcard eco/$(ECO)/plusargs)
	python3 scripts/eco_design.py --source $(ECO_SRC) --out $@ --plusargs-file eco/$(ECO)/plusargs

# Equivalence of the ECO's netlist with the changed RTL, which the ECO's own
# synthesis guides
metal-eco-equiv: private THREADS = $(ECO_THREADS)
metal-eco-equiv: $(ECO_FINAL)/narthex_seq.v $(ECO_BUILD)/synth/narthex_seq.v
	$(call prove_eco_equivalence,$(ECO_BUILD)/equiv,$<,$(ECO_BUILD)/synth/stages,$(addprefix $(ECO_SRC)/,$(RTL_FILES)))
