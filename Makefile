# Fowey-ASU

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := fowey_asu

# Layout under check: the 1.0 GHz base, its metal-only ECO (VARIANT=eco), the 1.1 GHz speed grade (VARIANT=g1100) or
# the three-lane derivative (VARIANT=3lane). The base and the ECO share the base's layout stages; the speed grade and
# the derivative each have their own sources, settings, stages and folder.
VARIANT ?= base
GRADE := build/g1100
GRADE_PERIOD_NS := 0.909
DERIVATIVE := build/3lane
ifeq ($(VARIANT),g1100)
BUILD := $(GRADE)/flow
SOURCE_DESIGN := $(GRADE)/design.json
LIMITS := signoff/$(TOP)_1100.limits.toml
GRADE_SETTINGS := flow/settings_1100.tcl
export CLK_PERIOD_PS := 909
else ifeq ($(VARIANT),3lane)
BUILD := $(DERIVATIVE)/flow
SOURCE_DESIGN := $(DERIVATIVE)/design.json
LIMITS := signoff/$(TOP)_3lane.limits.toml
GRADE_SETTINGS := flow/settings_3lane.tcl
export CLK_PERIOD_PS := 1000
else
BUILD := build/flow
SOURCE_DESIGN := design.json
LIMITS := signoff/$(TOP).limits.toml
GRADE_SETTINGS :=
export CLK_PERIOD_PS := 1000
endif
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)

$(shell mkdir -p $(BUILD))

# sed edit that moves the first descriptor pin on the notch's south edge 0.2 um north, into the notch, for the faults
ifeq ($(VARIANT),3lane)
NOTCH_PIN_EDIT := 0,/ 93.22 \(\S*\) 93.42 ;/s// 93.42 \1 93.62 ;/
else
NOTCH_PIN_EDIT := 0,/ 87.82 \(\S*\) 88.02 ;/s// 88.02 \1 88.22 ;/
endif

SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOURCE_DESIGN)"))["files"]))')
NETLIST := $(BUILD)/synth/$(TOP).v
FLOW_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/lib.tcl constraints/func.sdc $(FLOW_HOOKS)
FLOW_ENV := FLOW_BUILD=$(BUILD) FLOW_SDC=constraints/func.sdc FLOW_NETLIST=$(NETLIST)

# metal-only ECO of release 1.2: sources with eco/*.patch applied, their synthesis and the layout made on the routed base
ECO := build/eco
ECO_LAYOUT := build/metal_eco
ECO_NETLIST := $(ECO)/synth/$(TOP).v
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')

# synthesized netlists' proofs against the RTL, in the real folder because the checker refuses links
EQUIV_SYNTH_DIR := $(realpath build)/$(BUILD:build/%=%)/equiv_synth
ECO_EQUIV_SYNTH_DIR := $(realpath build)/eco/equiv_synth

# Final layout of each variant, the routed ECO of the base or of the speed grade, or the metal-only ECO. The own checks,
# faults, GDS, views and records read these variables, and the layout stages do not.
ifeq ($(VARIANT),base)
FINAL := eco
FINAL_DIR := $(BUILD)
DESIGN := design.json
SOURCE_ROOT :=
CHECK_SOURCES = $(SOURCES)
CHECK_PROVED := $(NETLIST)
CHECK_EQUIV := $(EQUIV_SYNTH_DIR)/pass
VIEWS := build/views
CHECKS := build/checks
TRIAL := build/top_trial
SIGNOFF_NAME := $(TOP)
else ifeq ($(VARIANT),eco)
FINAL := metal_eco
FINAL_DIR := $(ECO_LAYOUT)
DESIGN := $(ECO)/design.json
SOURCE_ROOT := $(ECO)/src/
CHECK_SOURCES = $(ECO_SOURCES)
CHECK_PROVED := $(ECO_NETLIST)
CHECK_EQUIV := $(ECO_EQUIV_SYNTH_DIR)/pass
VIEWS := $(ECO_LAYOUT)/views
CHECKS := build/checks_eco
TRIAL := $(CHECKS)/top_trial
SIGNOFF_NAME := $(TOP)_eco
# Name the final stage to the layout tool's scripts and the view checks, which default to the base's.
export FLOW_FINAL := $(FINAL)
export FLOW_FINAL_DIR := $(FINAL_DIR)
else ifeq ($(VARIANT),g1100)
FINAL := eco
FINAL_DIR := $(BUILD)
DESIGN := $(SOURCE_DESIGN)
SOURCE_ROOT := $(GRADE)/src/
CHECK_SOURCES = $(SOURCES)
CHECK_PROVED := $(NETLIST)
CHECK_EQUIV := $(EQUIV_SYNTH_DIR)/pass
VIEWS := $(GRADE)/views
CHECKS := build/checks_1100
TRIAL := $(CHECKS)/top_trial
SIGNOFF_NAME := $(TOP)_1100
export FLOW_FINAL := $(FINAL)
export FLOW_FINAL_DIR := $(FINAL_DIR)
else ifeq ($(VARIANT),3lane)
FINAL := eco
FINAL_DIR := $(BUILD)
DESIGN := $(SOURCE_DESIGN)
SOURCE_ROOT := $(DERIVATIVE)/src/
CHECK_SOURCES = $(SOURCES)
CHECK_PROVED := $(NETLIST)
CHECK_EQUIV := $(EQUIV_SYNTH_DIR)/pass
VIEWS := $(DERIVATIVE)/views
CHECKS := build/checks_3lane
TRIAL := $(CHECKS)/top_trial
SIGNOFF_NAME := $(TOP)_3lane
export FLOW_FINAL := $(FINAL)
export FLOW_FINAL_DIR := $(FINAL_DIR)
else
$(error VARIANT is base, eco, g1100 or 3lane, not $(VARIANT))
endif

.PHONY: all synth floorplan place early equiv equiv-synth check-floorplan clean-flow FORCE

all: place

# Content stamps: a stage reruns when the hash of its inputs changes, whatever their dates.
# $(call stamp,FILE,INPUTS)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis, with the function mode's constraints and the additions for synthesis alone
SYNTH_SDC := constraints/func.sdc constraints/synth.sdc
synth: $(NETLIST)

$(BUILD)/synth.sum: $(SOURCE_DESIGN) FORCE
	$(call stamp,$@,$(SOURCE_DESIGN) $(SOURCES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC))

# $(call synthesize,FOLDER,SOURCES)
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(TOP) from $(words $(2)) sources"
	$(SYNTH) $(TOP) $(1) "$(SYNTH_SDC)" $(2) 2>&1 | tee $(1)/synth.log
	@grep -m1 '^ *[0-9]* *[0-9.]* cells' $(1)/cells.rpt | sed 's/^/synthesis: /'
endef

$(NETLIST): $(BUILD)/synth.sum
	$(call synthesize,$(BUILD)/synth,$(SOURCES))

# layout stages, each from the saved database of the one before
# $(call layout_stage,STAGE,PREVIOUS_OUTPUT)
define layout_stage
$(BUILD)/$(1).sum: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/$(1).tcl $(FLOW_COMMON))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@echo "layout: $(1)"
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; false; }
	@grep -E '^($(1)|floorplan|scan|clone)[ :]' $(BUILD)/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,spares,$(BUILD)/place.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/spares.odb))
$(eval $(call layout_stage,clone,$(BUILD)/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/clone.odb))

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/detail_place.odb

# sign-off's early checks on the placed design
early: $(BUILD)/detail_place.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(BUILD)/detail_place.def --out build/signoff/$(SIGNOFF_NAME).early

# equivalence of the placed netlist with the RTL, in the real folder because the checker refuses links
EQUIV_DIR := $(realpath build)/$(BUILD:build/%=%)/equiv

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(BUILD)/detail_place.odb $(BUILD)/synth.sum
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(TOP),$(EQUIV_DIR)/in/ref.v,$(SOURCES))
	$(call strip_scan_outputs,$(BUILD)/$(TOP).v,$(EQUIV_DIR)/in/net.v)
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(TOP),$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml
	sha256sum $(BUILD)/$(TOP).v > $@

# equivalence of the synthesized netlist with the RTL, which continuous integration proves
equiv-synth: $(EQUIV_SYNTH_DIR)/pass

# $(call prove_synthesis,FOLDER,NETLIST,SOURCES)
define prove_synthesis
	rm -rf $(1) && mkdir -p $(1)/in
	$(call equiv_reference,$(TOP),$(1)/in/ref.v,$(3))
	$(call strip_scan_outputs,$(2),$(1)/in/net.v)
	cp -r $(dir $(2))stages $(1)/in/stages
	$(call equiv_job,$(TOP),$(1))
	cd $(1) && $(EQUIV) job.yaml
	sha256sum $(2) > $(1)/pass
endef

$(EQUIV_SYNTH_DIR)/pass: $(NETLIST) $(BUILD)/synth.sum
	$(call prove_synthesis,$(EQUIV_SYNTH_DIR),$(NETLIST),$(SOURCES))

# Sign-off's RTL checks of one configuration, in a folder of its own because every run empties its folder, with the
# core count pinned. The verdict line is repeated at the end, so that a bench row held open by the pending list reads
# plainly, and a run that prints no verdict fails.
SIGNOFF := signoff run
RTL_CHECKS := lock,design,bench,coverage,mutants
RTL_JOBS := 4
RTL_LOGS := build/signoff_rtl

# $(call rtl_signoff,CONFIGURATION)
define rtl_signoff
	@mkdir -p $(RTL_LOGS)
	@echo "rtl sign-off: $(1), $(RTL_CHECKS), $(RTL_JOBS) cores"
	$(SIGNOFF) signoff/$(1).toml --only $(RTL_CHECKS) -j $(RTL_JOBS) --out build/signoff/$(1).rtl 2>&1 | tee $(RTL_LOGS)/$(1).log; \
	  status=$$?; \
	  grep -q '^SIGNOFF ' $(RTL_LOGS)/$(1).log || { echo "rtl sign-off: $(1) printed no verdict"; status=1; }; \
	  grep '^SIGNOFF ' $(RTL_LOGS)/$(1).log | sed 's/; not run:.*//; s/^/rtl sign-off: /'; \
	  exit $$status
endef

# Copy the sources and apply every ECO patch in name order. The copy is made again whenever a patch or a copied file changes.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := design.json $(shell find rtl tb model tests doc -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)

.PHONY: eco-source eco-synth eco-equiv-synth eco-bench

eco-source: $(ECO)/design.json

$(ECO)/source.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_COPY))

$(ECO)/design.json: $(ECO)/source.sum scripts/design_copy.py
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp --parents $(ECO_COPY) $(ECO)/src/
	@echo "eco source: $(words $(ECO_COPY)) files, $(words $(ECO_PATCHES)) patches"
	for patch in $(ECO_PATCHES); do \
	  echo "eco source: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO)/src < $$patch || exit 1; \
	done
	python3 scripts/design_copy.py $(ECO)/src/design.json $(ECO)/src/ $@

# Sources of the 1.1 GHz speed grade: the same copy with the ECO patches and then the grade's own applied in name order,
# and a design description that gives clk the grade's period.
GRADE_PATCHES := $(sort $(wildcard grade_1100/*.patch))

.PHONY: grade-source grade-bench

grade-source: $(GRADE)/design.json

$(GRADE)/source.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(GRADE_PATCHES) $(ECO_COPY))

$(GRADE)/design.json: $(GRADE)/source.sum scripts/design_copy.py
	rm -rf $(GRADE)/src && mkdir -p $(GRADE)/src
	cp --parents $(ECO_COPY) $(GRADE)/src/
	@echo "grade source: $(words $(ECO_COPY)) files, $(words $(ECO_PATCHES) $(GRADE_PATCHES)) patches"
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	  echo "grade source: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE)/src < $$patch || exit 1; \
	done
	python3 scripts/design_copy.py $(GRADE)/src/design.json $(GRADE)/src/ $@ --period clk=$(GRADE_PERIOD_NS)

# sign-off's RTL checks on the grade's sources at its clock
grade-bench: $(GRADE)/design.json
	$(call rtl_signoff,$(TOP)_1100)

# Sources of the three-lane derivative: the same copy with the ECO patches and then the derivative's own applied in
# name order, which set the lane count, carry the changes that its rate needs and give its bench the values that
# follow from the lane count.
DERIVATIVE_PATCHES := $(sort $(wildcard three_lane/*.patch))

.PHONY: derivative-source derivative-bench

derivative-source: $(DERIVATIVE)/design.json

$(DERIVATIVE)/source.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(DERIVATIVE_PATCHES) $(ECO_COPY))

$(DERIVATIVE)/design.json: $(DERIVATIVE)/source.sum scripts/design_copy.py
	rm -rf $(DERIVATIVE)/src && mkdir -p $(DERIVATIVE)/src
	cp --parents $(ECO_COPY) $(DERIVATIVE)/src/
	@echo "derivative source: $(words $(ECO_COPY)) files, $(words $(ECO_PATCHES) $(DERIVATIVE_PATCHES)) patches"
	for patch in $(ECO_PATCHES) $(DERIVATIVE_PATCHES); do \
	  echo "derivative source: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(DERIVATIVE)/src < $$patch || exit 1; \
	done
	python3 scripts/design_copy.py $(DERIVATIVE)/src/design.json $(DERIVATIVE)/src/ $@

# sign-off's RTL checks on the derivative's sources
derivative-bench: $(DERIVATIVE)/design.json
	$(call rtl_signoff,$(TOP)_3lane)

# synthesis of the patched sources, with the base's script and constraints, and its proof against them
eco-synth: $(ECO_NETLIST)

$(ECO)/synth.sum: $(ECO)/design.json FORCE
	$(call stamp,$@,$(ECO)/design.json $(ECO_SOURCES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC))

$(ECO_NETLIST): $(ECO)/synth.sum
	$(call synthesize,$(ECO)/synth,$(ECO_SOURCES))

eco-equiv-synth: $(ECO_EQUIV_SYNTH_DIR)/pass

$(ECO_EQUIV_SYNTH_DIR)/pass: $(ECO_NETLIST) $(ECO)/synth.sum
	$(call prove_synthesis,$(ECO_EQUIV_SYNTH_DIR),$(ECO_NETLIST),$(ECO_SOURCES))

# sign-off's RTL checks on the patched sources
eco-bench: $(ECO)/design.json
	$(call rtl_signoff,$(TOP)_eco)

# Judge the build as it stands with AS_BUILT=1: the checks then rebuild none of their inputs,
# as in the copies where sign-off plants the project's faults.
AS_BUILT ?= 0
as_built = $(if $(filter 1,$(AS_BUILT)),,$(1))

# floorplan and scan targets held against the placed design
check-floorplan: $(call as_built,$(BUILD)/detail_place.odb)
	$(FLOW_ENV) $(PNR) scripts/check_floorplan.tcl
	$(FLOW_ENV) FLOW_CHECK_EXTRA='set vertical_pin_layer M7' $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1 \
	  && { echo "check-floorplan: a wrong pin layer passed the check"; false; } \
	  || echo "check-floorplan: a wrong pin layer failed the check, as it must"

clean-flow:
	rm -rf $(BUILD)

FORCE:

# back end: clock tree, routing and the routed ECO, each from the database before it
$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb))
$(eval $(call layout_stage,route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,eco,$(BUILD)/route.odb))

.PHONY: cts route eco gds views check-views check-signed-off integration-tables report-integration picture signoff

cts: $(BUILD)/cts.odb

route: $(BUILD)/route.odb

eco: $(BUILD)/eco.odb

# Metal-only ECO on the routed database, into a folder of its own with its own chain list: the patch mapped onto
# spares and its nets routed with every other net held, their wiring spliced into the base's DEF, then the views.
# The patched synthesis is an input, so that a change of the patches remakes the stage.
.PHONY: metal-eco

metal-eco: $(ECO_LAYOUT)/metal_eco.odb

METAL_ECO_INPUTS := $(BUILD)/eco.odb $(BUILD)/scan_chains.txt $(ECO_NETLIST) flow/metal_eco.tcl flow/metal_eco_patch.tcl \
  flow/metal_eco_finish.tcl flow/def_splice.py $(FLOW_COMMON)
METAL_ECO_ENV := $(FLOW_ENV) FLOW_FINAL=metal_eco FLOW_FINAL_DIR=$(ECO_LAYOUT)

$(ECO_LAYOUT)/metal_eco.sum: $(BUILD)/eco.odb $(ECO_NETLIST) FORCE
	$(call stamp,$@,$(METAL_ECO_INPUTS))

$(ECO_LAYOUT)/metal_eco.odb: $(ECO_LAYOUT)/metal_eco.sum
	@echo "layout: metal_eco"
	$(METAL_ECO_ENV) $(PNR) flow/metal_eco.tcl > $(ECO_LAYOUT)/metal_eco.log 2>&1 || { tail -20 $(ECO_LAYOUT)/metal_eco.log; false; }
	@grep -E '^metal eco: ([0-9]+ gates|group|router|[0-9]+ nets held)' $(ECO_LAYOUT)/metal_eco.log
	python3 flow/def_splice.py $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed_patch.def $(ECO_LAYOUT)/patch_nets.txt $(ECO_LAYOUT)/spliced.def
	rm -f $(ECO_LAYOUT)/metal_eco.paths.rpt
	$(METAL_ECO_ENV) $(PNR) flow/metal_eco_finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 || { tail -20 $(ECO_LAYOUT)/finish.log; false; }
	@grep -E '^metal( eco|_eco): ' $(ECO_LAYOUT)/finish.log | grep -v registers

# GDS from the final DEF and the cells' own layouts; the SRAMs have none and stay black boxes
PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
GDS := $(FINAL_DIR)/$(TOP).gds
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(GDS)

$(FINAL_DIR)/gds.sum: $(FINAL_DIR)/$(FINAL).odb FORCE
	$(call stamp,$@,$(FINAL_DIR)/$(FINAL).def flow/gds.py)

$(GDS): $(FINAL_DIR)/gds.sum
	@echo "layout: gds"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/$(FINAL).def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box fakeram --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; false; }
	@grep '^gds:' $(FINAL_DIR)/gds.log

# hand-off views: GDS, abstract, Liberty of each corner from a session of its own, netlist, SPEF and SDC
VIEW_CORNERS := ss tt ff

views: $(VIEWS)/done

$(FINAL_DIR)/views.sum: $(FINAL_DIR)/$(FINAL).odb FORCE
	$(call stamp,$@,$(FINAL_DIR)/$(FINAL).odb flow/views.tcl flow/sdc_view.tcl scripts/lef_cutouts.py $(FLOW_COMMON) constraints/shift.sdc)

# SDC views of each mode and corner, with every budget written out against the reference register chosen there
VIEW_MODES := func shift

$(VIEWS)/done: $(FINAL_DIR)/views.sum $(GDS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS)/func_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  FLOW_BUILD=$(BUILD) FLOW_SDC=$(VIEWS)/func_views.sdc FLOW_CORNER=$$corner FLOW_VIEWS=$(VIEWS) \
	    $(PNR) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    FLOW_BUILD=$(BUILD) FLOW_SDC=constraints/$$mode.sdc FLOW_CORNER=$$corner FLOW_SDC_VIEW=$(VIEWS)/$(TOP)_$${mode}_$$corner.sdc \
	      $(PNR) flow/sdc_view.tcl > $(VIEWS)/sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEWS)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  cp $(FINAL_DIR)/$(FINAL).$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef; \
	done
	rm $(VIEWS)/func_views.sdc
	cp $(GDS) $(VIEWS)/
	$(KLAYOUT_PYTHON) scripts/lef_cutouts.py $(VIEWS)/$(TOP).lef --gds $(GDS) --restore > $(VIEWS)/cutouts.log 2>&1 \
	  || { cat $(VIEWS)/cutouts.log; exit 1; }
	grep 'put back' $(VIEWS)/cutouts.log
	touch $@

# Read the views back against the specification, after a copy of the abstract with one descriptor pin moved into the notch
# and a copy of an SDC view that still sources the procedures it was written with.
# The netlist part compares the layout with the one that sign-off read, so it fails until sign-off has run on this layout.
VIEWS_CHECKS := $(CHECKS)/views
VIEWS_CHECK = python3 scripts/check_views.py --views $(VIEWS) --flow $(FINAL_DIR) --logs $(VIEWS_CHECKS) --timer "$(PNR_CHECK)"$(if $(SOURCE_ROOT), --rtl $(SOURCE_ROOT)rtl/$(TOP).sv)

views: check-views

check-views: $(call as_built,$(VIEWS)/done)
	@mkdir -p $(VIEWS_CHECKS)
	sed '$(NOTCH_PIN_EDIT)' $(VIEWS)/fowey_asu.lef > $(VIEWS_CHECKS)/notch_pin.lef
	$(call show_failure,$(VIEWS_CHECKS)/notch_pin.log,views:,$(VIEWS_CHECK) --parts abstract --lef $(VIEWS_CHECKS)/notch_pin.lef,check-views: an abstract with one descriptor pin in the notch)
	{ grep "^source" constraints/func.sdc; cat $(VIEWS)/$(TOP)_func_ss.sdc; } > $(VIEWS_CHECKS)/$(TOP)_func_ss.sdc
	$(call show_failure,$(VIEWS_CHECKS)/sourcing_sdc.log,views:,$(VIEWS_CHECK) --parts constraints --sdc $(VIEWS_CHECKS)/$(TOP)_func_ss.sdc,check-views: an SDC view that sources the budget procedures)
	$(call run_check,$(VIEWS_CHECKS)/views.log,views:,$(VIEWS_CHECK))

# the layout of the views against the one that the last sign-off run read, and against a report of another layout
SIGNOFF_REPORT := build/signoff/$(SIGNOFF_NAME)/report.json
SIGNED_OFF_DEF := $(subst /,\/,$(FINAL_DIR)/$(FINAL).def)

check-signed-off: $(call as_built,$(VIEWS)/done)
	@mkdir -p $(VIEWS_CHECKS)
	sed 's/"$(SIGNED_OFF_DEF)": "[0-9a-f]/"$(SIGNED_OFF_DEF)": "x/' $(SIGNOFF_REPORT) > $(VIEWS_CHECKS)/other_report.json
	$(call show_failure,$(VIEWS_CHECKS)/other_report.log,views:,$(VIEWS_CHECK) --parts signoff --signoff $(VIEWS_CHECKS)/other_report.json,check-signed-off: a report of another layout)
	$(call run_check,$(VIEWS_CHECKS)/signed_off.log,views:,$(VIEWS_CHECK) --parts signoff --signoff $(SIGNOFF_REPORT))

# GDS and abstract against the final DEF and the L, after a copy of the GDS with one fakeram_256x128 reference removed
# The kit's cell layouts lie on a 0.25 nm grid, so the GDS keeps that database unit.
GDS_CHECKS := $(CHECKS)/gds
GDS_CHECK = $(KLAYOUT_PYTHON) scripts/check_gds.py --lef $(VIEWS)/$(TOP).lef --def $(FINAL_DIR)/$(FINAL).def --top $(TOP) \
  --sram-masters fakeram_256x64,fakeram_256x128 --layer-properties $(PLATFORM)/KLayout/asap7.lyp --database-unit 0.00025

.PHONY: check-gds
views: check-gds

check-gds: $(call as_built,$(VIEWS)/done)
	@mkdir -p $(GDS_CHECKS)
	$(KLAYOUT_PYTHON) scripts/gds_fault.py $(VIEWS)/$(TOP).gds $(GDS_CHECKS)/sram_removed.gds --drop-one fakeram_256x128
	$(call show_failure,$(GDS_CHECKS)/sram_removed.log,gds:,$(GDS_CHECK) --gds $(GDS_CHECKS)/sram_removed.gds,check-gds: a GDS with one fakeram_256x128 reference removed)
	@$(if $(filter 0,$(SHOW_FAILURES)),true,grep -q 'gds: FAIL srams' $(GDS_CHECKS)/sram_removed.log) \
	  || { echo "check-gds: the GDS with one SRAM removed failed without an SRAM count"; false; }
	rm -f $(GDS_CHECKS)/sram_removed.gds
	$(call run_check,$(GDS_CHECKS)/gds.log,gds:,$(GDS_CHECK) --gds $(VIEWS)/$(TOP).gds)

# Port slack of the timing views against the flat block at SS and FF, one corner a session, within VIEW_TIMING_TOLERANCE ps,
# after the FF view timed at SS and the SS view with the arcs of desc_ready 10 ps later, which must both fail.
VIEW_TIMING_CHECKS := $(CHECKS)/view_timing
VIEW_TIMING_TOLERANCE ?= 5
VIEW_TIMING_CORNERS ?= ss,ff
VIEW_TIMING_CHECK = python3 scripts/compare_view_timing.py --timer "$(PNR_CHECK)" --flow $(FINAL_DIR) --views $(VIEWS) \
  --tolerance $(VIEW_TIMING_TOLERANCE)

# the SS view with every delay of desc_ready 10 ps later
VIEW_TIMING_LATE_ARC = awk '/pin\("desc_ready"\)/ { inside = 1 } inside && /cell_(rise|fall)\(/ { table = 1 } /transition\(/ { table = 0 } \
  table && /"[-0-9.,]+"/ { match($$0, /"[-0-9.,]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
  row = values[1] + 10; for (i = 2; i <= count; i++) row = row "," values[i] + 10; \
  $$0 = substr($$0, 1, RSTART) row substr($$0, RSTART + RLENGTH - 1) } inside && /^    }$$/ { inside = 0 } { print }'

.PHONY: check-view-timing

check-view-timing: $(call as_built,$(VIEWS)/done)
	@mkdir -p $(VIEW_TIMING_CHECKS)/late_arc
	$(call show_failure,$(VIEW_TIMING_CHECKS)/other_corner.log,view timing:,$(VIEW_TIMING_CHECK) --corners ss --view ss=$(VIEWS)/$(TOP)_ff.lib --logs $(VIEW_TIMING_CHECKS)/other_corner,check-view-timing: the FF view timed at SS)
	$(VIEW_TIMING_LATE_ARC) $(VIEWS)/$(TOP)_ss.lib > $(VIEW_TIMING_CHECKS)/late_arc/$(TOP)_ss.lib
	$(call show_failure,$(VIEW_TIMING_CHECKS)/late_arc.log,view timing:,$(VIEW_TIMING_CHECK) --corners ss --view ss=$(VIEW_TIMING_CHECKS)/late_arc/$(TOP)_ss.lib --logs $(VIEW_TIMING_CHECKS)/late_arc,check-view-timing: the SS view with desc_ready 10 ps later)
	$(call run_check,$(VIEW_TIMING_CHECKS)/view_timing.log,view timing:,$(VIEW_TIMING_CHECK) --corners $(VIEW_TIMING_CORNERS) --logs $(VIEW_TIMING_CHECKS))

# top-level routing trial around the abstract, not shipped
include tests/top_trial/top_trial.mk

# generated tables of the integration notes, from the abstract, the chain list and the timing view check; the grade's
# and the derivative's tables carry their names
TABLES := $(if $(filter g1100,$(VARIANT)),_1100)$(if $(filter 3lane,$(VARIANT)),_3lane)

integration-tables: $(VIEWS)/done check-view-timing
	python3 scripts/pin_table.py $(VIEWS)/$(TOP).lef doc/pins$(TABLES).rst
	python3 scripts/scan_table.py $(FINAL_DIR)/scan_chains.txt doc/scan_chains$(TABLES).rst
	cp $(VIEW_TIMING_CHECKS)/view_timing.rst doc/view_timing$(TABLES).rst

# clock insertion at the port registers and the share of gated flops, one corner a session
report-integration: $(FINAL_DIR)/$(FINAL).odb
	@mkdir -p $(CHECKS)
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) FLOW_CORNER=$$corner $(PNR_CHECK) scripts/report_integration.tcl > $(CHECKS)/integration_$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS)/integration_$$corner.log; exit 1; }; \
	  grep '^integration:' $(CHECKS)/integration_$$corner.log; \
	done

# layout picture for the documents, without supply straps and fill
PICTURE := doc/layout$(if $(filter g1100,$(VARIANT)),_1100)$(if $(filter 3lane,$(VARIANT)),_3lane).png

picture: $(PICTURE)

$(PICTURE): $(FINAL_DIR)/$(FINAL).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(FINAL).def PICTURE_WIDTH=400 PICTURE_PNG=$@ \
	  openroad -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; false; }

# Sign-off of the four layouts, built from the checkout as it stands, each followed by its own checks. SIGNOFF_ARGS=--record
# keeps the figures in runs/. The ECO's, the speed grade's and the derivative's GDS, views and proofs are made with
# VARIANT=eco, VARIANT=g1100 and VARIANT=3lane, whose rules name their folders. The grade's footprint is held against the
# ECO's layout.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
ECO_SIGNOFF_INPUTS := $(ECO_LAYOUT)/$(TOP).gds $(ECO_LAYOUT)/views/done $(ECO_EQUIV_SYNTH_DIR)/pass
GRADE_SIGNOFF_INPUTS := $(GRADE)/flow/$(TOP).gds $(GRADE)/views/done $(realpath build)/g1100/flow/equiv_synth/pass
DERIVATIVE_SIGNOFF_INPUTS := $(DERIVATIVE)/flow/$(TOP).gds $(DERIVATIVE)/views/done $(realpath build)/3lane/flow/equiv_synth/pass

$(if $(and $(filter signoff,$(MAKECMDGOALS)),$(filter-out base,$(VARIANT))),$(error make signoff judges every layout, without VARIANT))

.PHONY: eco-signoff-inputs grade-signoff-inputs derivative-signoff-inputs

eco-signoff-inputs: $(BUILD)/eco.odb
	$(MAKE) VARIANT=eco $(ECO_SIGNOFF_INPUTS)

grade-signoff-inputs:
	$(MAKE) VARIANT=g1100 $(GRADE_SIGNOFF_INPUTS)

derivative-signoff-inputs:
	$(MAKE) VARIANT=3lane $(DERIVATIVE_SIGNOFF_INPUTS)

# The sign-off runs and the own checks of the four layouts, scheduled by scripts/signoff_all.sh within the machine's
# memory: one sign-off run with 6 jobs took up to 21 GB with the tools it starts, and two 41 GB together. One lane
# for every SIGNOFF_SLOT_GB of memory available when the runs start, at most two, each running one sign-off run or one
# layout's own checks at a time (SIGNOFF_SLOTS=1 or 2 sets the count). Each log is in build/ and is printed at the end.
SIGNOFF_LOGS := build/signoff_$(TOP)
SIGNOFF_SLOTS ?=
SIGNOFF_SLOT_GB ?= 21

signoff: $(GDS) $(VIEWS)/done $(EQUIV_SYNTH_DIR)/pass eco-signoff-inputs grade-signoff-inputs derivative-signoff-inputs
	SIGNOFF_SLOTS="$(SIGNOFF_SLOTS)" SIGNOFF_SLOT_GB="$(SIGNOFF_SLOT_GB)" SIGNOFF_JOBS="$(SIGNOFF_JOBS)" \
	  SIGNOFF_ARGS="$(SIGNOFF_ARGS)" MAKE="$(MAKE)" bash scripts/signoff_all.sh $(TOP) $(SIGNOFF_LOGS)

# trials of the derivative's rtl item on a build of its first layout, each in a folder of build/rtl_trials
.PHONY: rtl-trials
rtl-trials:
	SYNTH="$(SYNTH)" PNR="$(PNR)" sh runs/release_1_4/rtl_trials/trials.sh build/rtl_trials

# DRC on further windows: sign-off's drc check with other seeds, each in a folder of its own, and the windows
# that these runs and the last sign-off run drew together
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
DRC_OUT := build/signoff/$(SIGNOFF_NAME).drc_seed
DRC_WINDOWS = python3 scripts/drc_windows.py --def $(CHECK_DEF) --macro-lef $(PLATFORM)/lef/fakeram_256x64.lef \
  --macro-lef $(PLATFORM)/lef/fakeram_256x128.lef signoff=build/signoff/$(SIGNOFF_NAME) $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_OUT)$(seed))

.PHONY: drc-draws drc-windows

drc-draws: $(GDS)
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) signoff/$(SIGNOFF_NAME).toml --only drc --seed $$seed -j 4 --out $(DRC_OUT)$$seed || exit 1; \
	done
	$(DRC_WINDOWS)

drc-windows:
	$(DRC_WINDOWS)

# model checks
.PHONY: check test-model test-units test-bench

test-model:
	python3 -m model.gen_cases --check
	python3 -m pytest -q tests/test_model.py

# unit testbenches of the lane, parent buffer, registers and delta unit, the last with traffic from 40 seeds, and the
# parent write test
DELTA_SEEDS := $(shell seq 1 40)
test-units:
	$(call unit_sim,tests/lane/files.f,asu_lane_unit_tb,) | tee build/unit_lane.log | tail -3
	grep -q ' 0 failed' build/unit_lane.log
	$(call unit_sim,tests/parent_buffer/files.f,parent_buffer_tb,) | tee build/unit_parent_buffer.log | tail -3
	grep -q ' 0 failed' build/unit_parent_buffer.log
	$(call unit_sim,tests/regs/files.f,asu_regs_tb,) | tee build/unit_regs.log | tail -3
	grep -q ' 0 failed' build/unit_regs.log
	for seed in $(DELTA_SEEDS); do \
	  $(call unit_sim,tests/delta/files.f,asu_delta_unit_tb,+seed=$$seed) > build/unit_delta_$$seed.log; \
	  tail -1 build/unit_delta_$$seed.log | sed "s/^/delta seed $$seed: /"; \
	  grep -q ' 0 failed' build/unit_delta_$$seed.log || exit 1; \
	done
	$(MAKE) --no-print-directory test-parent-writes

# the block with a parent beat offered in every cycle while PRIMs wait for their rows, at two lanes and on the
# three-lane derivative's sources
PARENT_WRITES := build/parent_writes
PARENT_WRITES_BENCH := tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v tb/models/fakeram_256x64.v \
  tb/models/fakeram_256x128.v tb/fowey_asu_ref_pkg.sv tests/parent_writes/parent_writes_tb.sv
design_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: test-parent-writes
test-parent-writes: $(DERIVATIVE)/design.json
	@mkdir -p $(PARENT_WRITES)
	printf '%s\n' $(call design_sources,design.json) $(PARENT_WRITES_BENCH) > $(PARENT_WRITES)/two_lane.f
	printf '%s\n' $(call design_sources,$(DERIVATIVE)/design.json) $(PARENT_WRITES_BENCH) > $(PARENT_WRITES)/three_lane.f
	for lanes in two three; do \
	  $(call unit_sim,$(PARENT_WRITES)/$${lanes}_lane.f,parent_writes_tb,+seed=1) | tee $(PARENT_WRITES)/$${lanes}_lane.log || exit 1; \
	  grep -q ' 0 failed' $(PARENT_WRITES)/$${lanes}_lane.log || exit 1; \
	done

# sign-off's RTL checks on the base's sources
test-bench:
	$(call rtl_signoff,$(TOP))

# Everything that continuous integration runs, each group to the end even where one fails, with a count. The RTL
# checks cover every delivered configuration: the base, the 1.0 GHz hand-off's ECO, the 1.1 GHz grade and the
# three-lane derivative. Their verdicts are listed again before the count.
CHECK_GROUPS := test-model test-units test-bench eco-bench grade-bench derivative-bench place check-floorplan equiv-synth early

check:
	@rm -rf $(RTL_LOGS); \
	passed=0; failed=""; \
	for group in $(CHECK_GROUPS); do \
	  echo "check: $$group"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$group; then passed=$$((passed + 1)); else failed="$$failed $$group"; fi; \
	  echo "check: $$group took $$(( $$(date +%s) - start )) s"; \
	done; \
	grep -h '^SIGNOFF ' $(RTL_LOGS)/*.log 2>/dev/null | sed 's/; not run:.*//; s/^/check: /'; \
	count=$$(echo $$failed | wc -w); \
	echo "check: $$passed passed, $$count failed$${failed:+ (}$${failed# }$${failed:+)}"; \
	test $$count -eq 0

# own checks of the targets that sign-off does not measure
.PHONY: own-checks check-scan check-unknown check-sram-reset check-vt check-fanout check-lane-balance records

# database and netlist under check, with the parasitics and equivalence proof that go with them
CHECK_DB := $(FINAL_DIR)/$(FINAL).odb
CHECK_NETLIST := $(FINAL_DIR)/$(FINAL).v
CHECK_DEF := $(FINAL_DIR)/$(FINAL).def
CHECK_SPEF := $(FINAL_DIR)/$(FINAL).ss.spef
CHECK_CHAINS := $(FINAL_DIR)/scan_chains.txt
CHECK_ENV := $(FLOW_ENV) CHECK_DATABASE=$(CHECK_DB) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) CHECK_EQUIV=$(CHECK_EQUIV) CHECK_PROVED=$(CHECK_PROVED)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODELS := $(SOURCE_ROOT)tb/models/fakeram_256x64.v $(SOURCE_ROOT)tb/models/fakeram_256x128.v
RTL_CELL_MODELS := $(SOURCE_ROOT)tb/models/ICGx1_ASAP7_75t_L.v $(SOURCE_ROOT)tb/models/AO22x1_ASAP7_75t_L.v

$(shell mkdir -p $(CHECKS))

# Run a check with its log in LOG, showing the lines that start with PREFIX as they come.
# $(call run_check,LOG,PREFIX,COMMAND)
run_check = { $(3) 2>&1 | tee $(1) | grep --line-buffered '$(2)'; } || { echo "$(2) see $(1)"; false; }

# Run a check on a bad input, which must fail with its FAIL line; SHOW_FAILURES=0 leaves these out,
# as sign-off's planted faults need, whose FAIL lines must come from the check itself.
# $(call show_failure,LOG,PREFIX,COMMAND,INPUT)
SHOW_FAILURES ?= 1
show_failure = $(if $(filter 0,$(SHOW_FAILURES)),echo "$(4): demonstration left out",$(show_failure_run))
show_failure_run = if $(3) > $(1) 2>&1; then echo "$(4) passed the check"; false; \
  elif grep -h '$(2) FAIL' $(1); then echo "$(4) failed the check, as it must"; \
  else echo "$(4) did not run, see $(1)"; false; fi

# Run every check even where one fails: make -k own-checks
own-checks: check-spares check-scan check-unknown check-sram-reset check-vt check-fanout check-lane-balance check-views check-gds check-view-timing top-trial-views top-trial check-signed-off \
  $(if $(filter g1100,$(VARIANT)),check-footprint)

# Copy the kit's cell models under the netlist's names, because the platform has them under the RVT names alone.
# Sequential cells come from LVT only, as in synthesis and layout.
$(CHECKS)/cells/cells.f:
	@mkdir -p $(@D)
	for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODELS)/empty.v; do \
	  for vt in L SL; do \
	    case $$model-$$vt in *SEQ*-SL) continue;; esac; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

# scan shift through every chain of the netlist, and through a copy with one flop bypassed
check-scan: $(CHECKS)/cells/cells.f $(call as_built,$(CHECK_DB))
	@mkdir -p $(CHECKS)/scan
	{ cat $<; printf '%s\n' $(MEMORY_MODELS) $(SOURCE_ROOT)tests/scan/scan_shift_tb.sv; } > $(CHECKS)/scan/files.f
	python3 scripts/check_scan_fault.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS)/scan/fault.v
	$(call show_failure,$(CHECKS)/scan/fault.log,scan:,$(call check_gate_sim,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan/fault.v +chains=$(CHECK_CHAINS)),check-scan: a chain with one flop bypassed)
	$(call run_check,$(CHECKS)/scan/scan.log,scan:,$(call check_gate_sim,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECK_NETLIST) +chains=$(CHECK_CHAINS)))

# control outputs after reset, on the RTL and on the netlist, and on the RTL with rst_n undriven
check-unknown: $(CHECKS)/cells/cells.f $(call as_built,$(CHECK_DB))
	@mkdir -p $(CHECKS)/unknown
	printf '%s\n' $(CHECK_SOURCES) $(MEMORY_MODELS) $(RTL_CELL_MODELS) $(SOURCE_ROOT)tests/xcheck/unknown_outputs_tb.sv > $(CHECKS)/unknown/rtl.f
	{ cat $<; printf '%s\n' $(MEMORY_MODELS) $(CHECK_NETLIST) $(SOURCE_ROOT)tests/xcheck/unknown_outputs_tb.sv; } > $(CHECKS)/unknown/netlist.f
	$(call show_failure,$(CHECKS)/unknown/float_reset.log,unknown:,$(call check_sim,$(CHECKS)/unknown/rtl.f,unknown_outputs_tb,+float_reset),check-unknown: the RTL with rst_n undriven)
	status=0; \
	echo "unknown: RTL"; \
	$(call run_check,$(CHECKS)/unknown/rtl.log,unknown:,$(call check_sim,$(CHECKS)/unknown/rtl.f,unknown_outputs_tb,)) || status=1; \
	echo "unknown: netlist $(CHECK_NETLIST)"; \
	$(call run_check,$(CHECKS)/unknown/netlist.log,unknown:,$(call check_gate_sim,$(CHECKS)/unknown/netlist.f,unknown_outputs_tb,)) || status=1; \
	exit $$status

# SRAM enables and pins through the core reset, with the SRAM checks bound into the block testbench, on five faulty copies of a parent bank wrapper,
# then on the RTL and both netlists from unknown, all-zeros, all-ones and random register states.
# The netlists' flops hold QN, so their all-zeros start is the RTL's all-ones and the other way round.
.PHONY: check-sram-reset

SRAM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))') $(SOURCE_ROOT)tb/fowey_asu_sram_check.sv
SRAM_CHECKS := $(CHECKS)/sram_reset
SRAM_TEST := +test=reset_core
SRAM_STARTS := unknown zeros ones seed1 seed2 seed3
# faults of the demonstration; sign-off's planted fault runs the check with none, since it patches the same wrapper
SRAM_FAULTS ?= reset release unknown_enable unknown_address unknown_data

# Run the bench on a copy with FAULT patched into the parent bank wrapper; it must fail with MESSAGE.
# $(call sram_fault,FAULT,MESSAGE)
sram_fault = patch -s -o - $(SOURCE_ROOT)rtl/asu_sram_256x64.sv $(SOURCE_ROOT)tests/sram_reset/fault_$(1).patch > $(SRAM_CHECKS)/fault_$(1).sv \
  && sed 's|^$(SOURCE_ROOT)rtl/asu_sram_256x64.sv$$|$(SRAM_CHECKS)/fault_$(1).sv|' $(SRAM_CHECKS)/rtl.f > $(SRAM_CHECKS)/fault_$(1).f \
  && { $(call show_failure,$(SRAM_CHECKS)/fault_$(1).log,sram:,$(call check_sim,$(SRAM_CHECKS)/fault_$(1).f,$(TOP)_tb,$(SRAM_TEST)),check-sram-reset: the $(1) fault); } \
  && { grep -q '$(2)' $(SRAM_CHECKS)/fault_$(1).log || { echo "check-sram-reset: the $(1) fault failed without '$(2)'"; false; }; }

# Run the bench on one design from one start state; SIM is check_sim or check_gate_sim.
# $(call sram_start,NAME,FILE_LIST,SIM,START)
sram_start = echo "sram: $(1), $(4) start"; \
  { $(call run_check,$(SRAM_CHECKS)/$(1)_$(4).log,sram:,$(call $(3),$(2),$(TOP)_tb,$(SRAM_TEST) $(if $(filter unknown,$(4)),,$(call sim_start,$(4),$(TOP))))); } \
    && grep -q '^BENCH PASS' $(SRAM_CHECKS)/$(1)_$(4).log && grep -q 'sram: PASS' $(SRAM_CHECKS)/$(1)_$(4).log \
    || { echo "sram: $(1), $(4) start failed, see $(SRAM_CHECKS)/$(1)_$(4).log"; status=1; };

check-sram-reset: $(CHECKS)/cells/cells.f $(call as_built,$(CHECK_DB))
	@mkdir -p $(SRAM_CHECKS)
	@for netlist in $(CHECK_PROVED) $(CHECK_NETLIST); do \
	  test -f $$netlist || { echo "sram: no netlist at $$netlist"; exit 1; }; \
	done
	printf '%s\n' $(CHECK_SOURCES) $(MEMORY_MODELS) $(RTL_CELL_MODELS) $(SRAM_BENCH) > $(SRAM_CHECKS)/rtl.f
	{ cat $<; printf '%s\n' $(MEMORY_MODELS) $(CHECK_PROVED) $(SRAM_BENCH); } > $(SRAM_CHECKS)/synth.f
	{ cat $<; printf '%s\n' $(MEMORY_MODELS) $(CHECK_NETLIST) $(SRAM_BENCH); } > $(SRAM_CHECKS)/final.f
	@$(if $(filter reset,$(SRAM_FAULTS)),$(call sram_fault,reset,enabled in the core reset))
	@$(if $(filter release,$(SRAM_FAULTS)),$(call sram_fault,release,enabled in the cycle the core reset ends))
	@$(if $(filter unknown_enable,$(SRAM_FAULTS)),$(call sram_fault,unknown_enable,ce_in unknown))
	@$(if $(filter unknown_address,$(SRAM_FAULTS)),$(call sram_fault,unknown_address,enabled with we_in))
	@$(if $(filter unknown_data,$(SRAM_FAULTS)),$(call sram_fault,unknown_data,write of unknown data))
	@status=0; \
	$(foreach start,$(SRAM_STARTS),$(call sram_start,rtl,$(SRAM_CHECKS)/rtl.f,check_sim,$(start))) \
	$(foreach start,$(SRAM_STARTS),$(call sram_start,synth,$(SRAM_CHECKS)/synth.f,check_gate_sim,$(start))) \
	$(foreach start,$(SRAM_STARTS),$(call sram_start,final,$(SRAM_CHECKS)/final.f,check_gate_sim,$(start))) \
	exit $$status

# share of SLVT cells, and the same with every LVT logic cell swapped for SLVT
check-vt: $(call as_built,$(CHECK_DB))
	$(call show_failure,$(CHECKS)/vt_fault.log,vt:,$(CHECK_ENV) FLOW_CHECK_EXTRA='source scripts/check_vt_fault.tcl' $(PNR_CHECK) scripts/check_vt.tcl,check-vt: the design with its LVT logic swapped for SLVT)
	$(call run_check,$(CHECKS)/vt.log,vt:,$(CHECK_ENV) $(PNR_CHECK) scripts/check_vt.tcl)

# register fan-out with its equivalence proof, and the same against a limit of 10
check-fanout: $(call as_built,$(CHECK_DB) $(CHECK_EQUIV))
	$(call show_failure,$(CHECKS)/fanout_fault.log,fanout:,$(CHECK_ENV) FLOW_CHECK_EXTRA='set max_flop_fanout 10' $(PNR_CHECK) scripts/check_fanout.tcl,check-fanout: a fan-out limit of 10)
	$(call run_check,$(CHECKS)/fanout.log,fanout:,$(CHECK_ENV) $(PNR_CHECK) scripts/check_fanout.tcl)

# registers over the fan-out limit, from scan stitching through cloning to the database under check,
# and the join with the uncloned database taken as the final one
CLONE_BEFORE := $(BUILD)/scan_stitch.odb
CLONE_STAGE := $(BUILD)/clone.odb
CLONE_REPORTS := $(CHECKS)/clone

.PHONY: clone-report

clone-report: $(call as_built,$(CHECK_DB) $(CLONE_BEFORE) $(CLONE_STAGE))
	@mkdir -p $(CLONE_REPORTS)
	$(call run_check,$(CLONE_REPORTS)/before.log,clone report:,$(CHECK_ENV) CHECK_DATABASE=$(CLONE_BEFORE) CHECK_SPEF= CLONE_REPORT=$(CLONE_REPORTS)/before.txt $(PNR_CHECK) scripts/clone_report.tcl)
	$(call run_check,$(CLONE_REPORTS)/final.log,clone report:,$(CHECK_ENV) CLONE_LIST=$(CLONE_REPORTS)/before.txt CLONE_REPORT=$(CLONE_REPORTS)/final.txt $(PNR_CHECK) scripts/clone_report.tcl)
	$(call run_check,$(CLONE_REPORTS)/cloned.log,clone report:,$(CHECK_ENV) CHECK_DATABASE=$(CLONE_STAGE) CHECK_SPEF= CLONE_LIST="$(CLONE_REPORTS)/before.txt $(CLONE_REPORTS)/final.txt" CLONE_REPORT=$(CLONE_REPORTS)/cloned.txt $(PNR_CHECK) scripts/clone_report.tcl)
	$(call show_failure,$(CLONE_REPORTS)/uncloned.log,clone report:,python3 scripts/clone_report.py $(CLONE_REPORTS)/before.txt $(CLONE_REPORTS)/cloned.txt $(CLONE_REPORTS)/before.txt,clone-report: the database before cloning taken as the final one)
	python3 scripts/clone_report.py $(CLONE_REPORTS)/before.txt $(CLONE_REPORTS)/cloned.txt $(CLONE_REPORTS)/final.txt | tee $(CLONE_REPORTS)/report.log | grep -v '_DFF\|_SDFF'

# stage slack of each lane after scan stitching, after placement and on the database under check,
# and the record given a report without lane figures
LANE_BEFORE := $(BUILD)/scan_stitch.odb
LANE_PLACED := $(BUILD)/detail_place.odb
LANE_REPORTS := $(CHECKS)/lane_record

.PHONY: lane-balance-record

lane-balance-record: $(call as_built,$(CHECK_DB) $(LANE_BEFORE) $(LANE_PLACED))
	@mkdir -p $(LANE_REPORTS)
	$(call run_check,$(LANE_REPORTS)/before.log,lane balance:,$(CHECK_ENV) CHECK_DATABASE=$(LANE_BEFORE) CHECK_SPEF= CHECK_REPORT=$(LANE_REPORTS)/before.txt $(PNR_CHECK) scripts/check_lane_balance.tcl)
	$(call run_check,$(LANE_REPORTS)/placed.log,lane balance:,$(CHECK_ENV) CHECK_DATABASE=$(LANE_PLACED) CHECK_SPEF= CHECK_REPORT=$(LANE_REPORTS)/placed.txt $(PNR_CHECK) scripts/check_lane_balance.tcl)
	$(call run_check,$(LANE_REPORTS)/routed.log,lane balance:,$(CHECK_ENV) CHECK_REPORT=$(LANE_REPORTS)/routed.txt $(PNR_CHECK) scripts/check_lane_balance.tcl)
	awk '{ print $$1, $$2, $$3 }' $(LANE_REPORTS)/routed.txt > $(LANE_REPORTS)/no_lanes.txt
	$(call show_failure,$(LANE_REPORTS)/no_lanes.log,lane balance record:,python3 scripts/lane_balance_record.py before=$(LANE_REPORTS)/before.txt routed=$(LANE_REPORTS)/no_lanes.txt,lane-balance-record: a report without lane figures)
	python3 scripts/lane_balance_record.py before=$(LANE_REPORTS)/before.txt placed=$(LANE_REPORTS)/placed.txt routed=$(LANE_REPORTS)/routed.txt \
	  | tee $(LANE_REPORTS)/record.log

# cells of a database by role, and its hold buffers by the endpoints they protect at FF
# The census takes its names from the synthesized netlist, so a netlist with every instance renamed must stop it.
.PHONY: cell-census
CHECK_SPEF_FF := $(CHECK_DB:.odb=.ff.spef)
CENSUS_ENV := $(CHECK_ENV) CHECK_SPEF_FF=$(CHECK_SPEF_FF)

cell-census: $(call as_built,$(CHECK_DB))
	@mkdir -p $(CHECKS)/census
	sed -E 's/^(\s*[A-Za-z]\S*\s+)\\?(\S+\s*\()$$/\1\\renamed.\2/' $(CHECK_PROVED) > $(CHECKS)/census/renamed.v
	$(call show_failure,$(CHECKS)/census/renamed.log,census:,$(CENSUS_ENV) CHECK_PROVED=$(CHECKS)/census/renamed.v $(PNR_CHECK) scripts/cell_census.tcl,cell-census: a netlist with every instance renamed)
	$(call run_check,$(CHECKS)/census/census.log,census:,$(CENSUS_ENV) CENSUS_ROLES=$(CHECKS)/census/roles.tsv $(PNR_CHECK) scripts/cell_census.tcl)

# Sign-off's power of the workload by class, from the census roles and sign-off's table of instances,
# after a copy of that table with an instance that the layout does not hold.
.PHONY: power-classes si-hold hold-compare
SIGNOFF_RESULTS := build/signoff/$(SIGNOFF_NAME)
POWER_CLASSES = python3 scripts/power_classes.py --roles $(CHECKS)/census/roles.tsv --report $(SIGNOFF_RESULTS)/report.json \
  --limits $(LIMITS)

power-classes: cell-census
	@mkdir -p $(CHECKS)/power
	{ cat $(SIGNOFF_RESULTS)/power/instances.tsv; printf 'made_up_instance\tBUFx2_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0\n'; } > $(CHECKS)/power/made_up.tsv
	$(call show_failure,$(CHECKS)/power/made_up.log,power classes:,$(POWER_CLASSES) --power $(CHECKS)/power/made_up.tsv,power-classes: a power table with an instance that the layout does not hold)
	rm $(CHECKS)/power/made_up.tsv
	$(call run_check,$(CHECKS)/power/power_classes.log,power classes:,$(POWER_CLASSES) --power $(SIGNOFF_RESULTS)/power/instances.tsv \
	  --tsv $(CHECKS)/power/power_classes.tsv --rst $(CHECKS)/power/power_classes.rst)

# every scan SI hold path at FF split into clock, clock-to-output, buffer, wire and hold time, after a table with one slack 5 ps off
si-hold: $(call as_built,$(CHECK_DB))
	@mkdir -p $(CHECKS)/si_hold
	$(call run_check,$(CHECKS)/si_hold/si_hold.log,si hold:,$(CENSUS_ENV) SI_HOLD_TABLE=$(CHECKS)/si_hold/si_hold.tsv $(PNR_CHECK) scripts/si_hold.tcl)
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $$6 += 5 } { print }' $(CHECKS)/si_hold/si_hold.tsv > $(CHECKS)/si_hold/shifted.tsv
	$(call show_failure,$(CHECKS)/si_hold/shifted.log,si hold summary:,python3 scripts/si_hold_summary.py $(CHECKS)/si_hold/shifted.tsv,si-hold: a table with one slack 5 ps off its components)
	$(call run_check,$(CHECKS)/si_hold/summary.log,si hold summary:,python3 scripts/si_hold_summary.py $(CHECKS)/si_hold/si_hold.tsv --rst $(CHECKS)/si_hold/si_hold_summary.rst)

# the flow's hold slack on the final database against sign-off's, endpoint by endpoint, in both modes
HOLD_COMPARE := $(CHECKS)/hold_compare

hold-compare: $(call as_built,$(CHECK_DB))
	@mkdir -p $(HOLD_COMPARE)
	for mode in func shift; do \
	  $(call run_check,$(HOLD_COMPARE)/$$mode.log,flow hold:,$(FLOW_ENV) FLOW_SDC=constraints/$$mode.sdc FLOW_HOLD_TABLE=$(HOLD_COMPARE)/$$mode.tsv $(PNR_CHECK) scripts/flow_hold.tcl) || exit 1; \
	done
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "ff" && !done { $$3 = "slack?"; done = 1 } { print }' $(HOLD_COMPARE)/func.tsv > $(HOLD_COMPARE)/broken.tsv
	$(call show_failure,$(HOLD_COMPARE)/broken.log,hold compare:,python3 scripts/hold_compare.py --flow $(HOLD_COMPARE)/broken.tsv --corner ff --signoff $(SIGNOFF_RESULTS)/timing/func/FF/sta.tsv,hold-compare: a flow table with a slack that is not a number)
	for item in func:ff:FF func:ss:SS shift:ff:FF shift:ss:SS; do \
	  IFS=: read mode corner tag <<< "$$item"; \
	  $(call run_check,$(HOLD_COMPARE)/compare_$${mode}_$$corner.log,hold compare:,python3 scripts/hold_compare.py --flow $(HOLD_COMPARE)/$$mode.tsv --corner $$corner \
	    --signoff $(SIGNOFF_RESULTS)/timing/$$mode/$$tag/sta.tsv --label "$$mode $$corner" --rst $(HOLD_COMPARE)/compare_$${mode}_$$corner.rst) || exit 1; \
	done

# lane stage slack at SS, judged on the report, on an even copy and on a copy with one stage 61 ps behind
check-lane-balance: $(call as_built,$(CHECK_DB))
	$(call run_check,$(CHECKS)/lane_balance.log,lane balance:,$(CHECK_ENV) CHECK_REPORT=$(CHECKS)/lane_balance.txt $(PNR_CHECK) scripts/check_lane_balance.tcl)
	awk '{ $$2 = "20.0"; print }' $(CHECKS)/lane_balance.txt > $(CHECKS)/lane_balance_even.txt
	python3 scripts/check_lane_balance.py $(CHECKS)/lane_balance_even.txt > $(CHECKS)/lane_balance_even.log \
	  && echo "check-lane-balance: an even report passed the check, as it must" \
	  || { cat $(CHECKS)/lane_balance_even.log; echo "check-lane-balance: an even report failed the check"; false; }
	awk '$$1 == "stage3" { $$2 = "-41.0" } { print }' $(CHECKS)/lane_balance_even.txt > $(CHECKS)/lane_balance_skewed.txt
	$(call show_failure,$(CHECKS)/lane_balance_skewed.log,lane balance:,python3 scripts/check_lane_balance.py $(CHECKS)/lane_balance_skewed.txt,check-lane-balance: a report with stage3 61 ps behind)
	python3 scripts/check_lane_balance.py $(CHECKS)/lane_balance.txt

# spare clusters, their cells by type and the farthest row site from a complete cluster,
# after a copy of the layout with one cluster's first NAND2 taken out
SPARE_REPORT = python3 scripts/spare_report.py --settings flow/settings.tcl $(addprefix --lef ,$(GDS_LEFS))

.PHONY: check-spares
check-spares: $(call as_built,$(CHECK_DB))
	@mkdir -p $(CHECKS)/spares
	grep -v '^ *- spare_0_nand2_0 ' $(CHECK_DEF) > $(CHECKS)/spares/missing_nand2.def
	$(call show_failure,$(CHECKS)/spares/missing_nand2.log,spares:,$(SPARE_REPORT) --def $(CHECKS)/spares/missing_nand2.def,check-spares: a layout with one cluster's NAND2 taken out)
	rm $(CHECKS)/spares/missing_nand2.def
	$(call run_check,$(CHECKS)/spares/spares.log,spares:,$(SPARE_REPORT) --def $(CHECK_DEF) --rst $(CHECKS)/spares/spares.rst)

# the base's and the metal-only ECO's GDS layer by layer, after a copy of the base with one fakeram_256x128 removed
GDS_COMPARE = $(KLAYOUT_PYTHON) scripts/gds_compare.py --layer-properties $(PLATFORM)/KLayout/asap7.lyp --metal '^(M[1-9]|V[1-9]) '
GDS_COMPARE_DIR := build/checks_eco/gds_compare

.PHONY: gds-compare
gds-compare: $(call as_built,$(BUILD)/$(TOP).gds $(ECO_LAYOUT)/$(TOP).gds)
	@mkdir -p $(GDS_COMPARE_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_fault.py $(BUILD)/$(TOP).gds $(GDS_COMPARE_DIR)/sram_removed.gds --drop-one fakeram_256x128
	$(call show_failure,$(GDS_COMPARE_DIR)/sram_removed.log,gds compare:,$(GDS_COMPARE) $(BUILD)/$(TOP).gds $(GDS_COMPARE_DIR)/sram_removed.gds,gds-compare: a base with one fakeram_256x128 removed)
	rm -f $(GDS_COMPARE_DIR)/sram_removed.gds
	$(call run_check,$(GDS_COMPARE_DIR)/compare.log,gds compare:,$(GDS_COMPARE) $(BUILD)/$(TOP).gds $(ECO_LAYOUT)/$(TOP).gds --rst $(GDS_COMPARE_DIR)/gds_compare.rst)

# slack of every endpoint that the metal-only ECO moved, from the two sign-off reports, in both modes at SS and FF,
# after a copy of the ECO's table with a slack that is not a number
TOUCHED_DIR := build/checks_eco/touched_paths
TOUCHED = python3 scripts/touched_paths.py --base build/signoff/$(TOP)/timing/$$mode/$$tag/sta.tsv

.PHONY: touched-paths
touched-paths:
	@mkdir -p $(TOUCHED_DIR)
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && !done { $$5 = "slack?"; done = 1 } { print }' \
	  build/signoff/$(TOP)_eco/timing/func/SS/sta.tsv > $(TOUCHED_DIR)/broken.tsv
	$(call show_failure,$(TOUCHED_DIR)/broken.log,touched paths:,mode=func tag=SS; $(TOUCHED) --eco $(TOUCHED_DIR)/broken.tsv,touched-paths: a table with a slack that is not a number)
	for item in func:SS shift:SS func:FF shift:FF; do \
	  IFS=: read mode tag <<< "$$item"; \
	  $(call run_check,$(TOUCHED_DIR)/$${mode}_$$tag.log,touched paths:,$(TOUCHED) --eco build/signoff/$(TOP)_eco/timing/$$mode/$$tag/sta.tsv \
	    --label "$$mode $$tag" --rst $(TOUCHED_DIR)/$${mode}_$$tag.rst) || exit 1; \
	done

# router markers in the notch region, with the L outline and with the notch filled
.PHONY: notch-markers
notch-markers: $(call as_built,$(CHECK_DB))
	$(CHECK_ENV) CHECK_REPORT_DIR=$(CHECKS)/notch $(PNR_CHECK) scripts/notch_markers.tcl 2>&1 | tee $(CHECKS)/notch_markers.log | grep '^notch markers'

# records of the database under check: cells by role, power by class, hold paths, cloning, lane balance, notch markers, integration figures
records: cell-census power-classes si-hold hold-compare clone-report lane-balance-record notch-markers report-integration integration-tables gds-compare touched-paths

# faults that sign-off plants in a copy of the build, each a bad input of one own check
.PHONY: fault-pin-layer fault-scan-bypass fault-floating-output fault-vt-swap fault-merged-clones fault-slow-stage fault-notch-pin \
  fault-eco-moved-cell

fault-pin-layer:
	$(FLOW_ENV) FAULT_DATABASE=$(BUILD)/detail_place.odb $(PNR_CHECK) tests/faults/pin_layer.tcl

fault-scan-bypass:
	python3 scripts/check_scan_fault.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_NETLIST)

fault-floating-output:
	python3 tests/faults/float_output.py $(CHECK_NETLIST) res_valid

fault-vt-swap:
	$(FLOW_ENV) FAULT_DATABASE=$(CHECK_DB) $(PNR_CHECK) tests/faults/vt_swap.tcl

fault-merged-clones:
	$(FLOW_ENV) FAULT_DATABASE=$(CHECK_DB) $(PNR_CHECK) tests/faults/merge_clones.tcl

fault-slow-stage:
	$(FLOW_ENV) FAULT_DATABASE=$(CHECK_DB) FAULT_SPEF=$(CHECK_SPEF) $(PNR_CHECK) tests/faults/slow_stage.tcl

fault-notch-pin:
	sed -i '$(NOTCH_PIN_EDIT)' $(VIEWS)/$(TOP).lef

# a standard cell of the metal-only ECO moved by one site, which the frozen base layers must catch
fault-eco-moved-cell:
	$(FLOW_ENV) FAULT_DATABASE=$(ECO_LAYOUT)/metal_eco.odb $(PNR_CHECK) tests/faults/eco_moved_cell.tcl

# worst setup slack at SS of each path class on a stage's database, against the flow's repair margin
# CLASS_STAGE names the stage, CLASS_SPEF its parasitics (none: estimated from placement)
CLASS_STAGE ?= cts
CLASS_SPEF ?=
CLASS_DIR := $(CHECKS)/timing_classes

.PHONY: timing-classes
timing-classes: $(call as_built,$(BUILD)/$(CLASS_STAGE).odb)
	@mkdir -p $(CLASS_DIR)
	$(call run_check,$(CLASS_DIR)/$(CLASS_STAGE).log,timing classes:,$(FLOW_ENV) CHECK_DATABASE=$(BUILD)/$(CLASS_STAGE).odb CHECK_SPEF=$(CLASS_SPEF) \
	  CLASS_TABLE=$(CLASS_DIR)/$(CLASS_STAGE).tsv $(PNR_CHECK) scripts/timing_classes.tcl)

# the class tables of CLASS_TABLES (LABEL=TSV ...) side by side, after a copy of the first with a slack that is not a number
CLASS_TABLES ?= $(CLASS_STAGE)=$(CLASS_DIR)/$(CLASS_STAGE).tsv
CLASS_FIRST = $(word 2,$(subst =, ,$(firstword $(CLASS_TABLES))))

.PHONY: timing-class-table
timing-class-table:
	@mkdir -p $(CLASS_DIR)
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $$2 = "slack?" } { print }' $(CLASS_FIRST) > $(CLASS_DIR)/broken.tsv
	$(call show_failure,$(CLASS_DIR)/broken.log,timing classes:,python3 scripts/timing_classes.py broken=$(CLASS_DIR)/broken.tsv,timing-class-table: a table with a slack that is not a number)
	$(call run_check,$(CLASS_DIR)/table.log,timing classes:,python3 scripts/timing_classes.py $(CLASS_TABLES) --rst $(CLASS_DIR)/classes.rst)

# the grade's abstract against the 1.0 GHz hand-off's, macro, size, pins and pin shapes, after a copy with one pin moved
FOOTPRINT_REFERENCE := $(ECO_LAYOUT)/views/$(TOP).lef
FOOTPRINT_CHECKS := $(CHECKS)/footprint

.PHONY: check-footprint
check-footprint: $(call as_built,$(VIEWS)/done)
	@mkdir -p $(FOOTPRINT_CHECKS)
	sed '$(NOTCH_PIN_EDIT)' $(VIEWS)/$(TOP).lef > $(FOOTPRINT_CHECKS)/moved_pin.lef
	$(call show_failure,$(FOOTPRINT_CHECKS)/moved_pin.log,footprint:,python3 scripts/compare_footprint.py $(FOOTPRINT_REFERENCE) $(FOOTPRINT_CHECKS)/moved_pin.lef,check-footprint: an abstract with one descriptor pin moved)
	$(call run_check,$(FOOTPRINT_CHECKS)/footprint.log,footprint:,python3 scripts/compare_footprint.py $(FOOTPRINT_REFERENCE) $(VIEWS)/$(TOP).lef)

# leakage of the database under check at SS and TT, for the records
.PHONY: leakage
leakage: $(call as_built,$(CHECK_DB))
	$(call run_check,$(CHECKS)/leakage.log,leakage:,$(CHECK_ENV) $(PNR_CHECK) scripts/leakage.tcl)
