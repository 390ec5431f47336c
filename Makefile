# Fowey-ASU

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

$(shell mkdir -p build/flow)

TOP := fowey_asu
BUILD := build/flow
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST := $(BUILD)/synth/$(TOP).v
FLOW_COMMON := flow/settings.tcl flow/lib.tcl constraints/func.sdc
FLOW_ENV := FLOW_BUILD=$(BUILD) FLOW_SDC=constraints/func.sdc FLOW_NETLIST=$(NETLIST)

.PHONY: all synth floorplan place early equiv check-floorplan clean-flow FORCE

all: place

# Content stamps: a stage reruns when the hash of its inputs changes, whatever their dates.
# $(call stamp,FILE,INPUTS)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
synth: $(NETLIST)

$(BUILD)/synth.sum: FORCE
	$(call stamp,$@,design.json $(SOURCES) tools/synth.tcl tools/tools.mk constraints/func.sdc)

$(NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	@echo "synthesis: $(TOP) from $(words $(SOURCES)) sources"
	$(SYNTH) $(TOP) $(BUILD)/synth constraints/func.sdc $(SOURCES) 2>&1 | tee $(BUILD)/synth/synth.log
	@grep -m1 '^ *[0-9]* *[0-9.]* cells' $(BUILD)/synth/cells.rpt | sed 's/^/synthesis: /'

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
$(eval $(call layout_stage,scan_stitch,$(BUILD)/place.odb))
$(eval $(call layout_stage,clone,$(BUILD)/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/clone.odb))

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/detail_place.odb

# sign-off's early checks on the placed design
early: $(BUILD)/detail_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/detail_place.def --out build/signoff/$(TOP).early

# equivalence of the placed netlist with the RTL, in the real folder because the checker refuses links
EQUIV_DIR := $(realpath build)/flow/equiv

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(BUILD)/detail_place.odb $(BUILD)/synth.sum
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(TOP),$(EQUIV_DIR)/in/ref.v,$(SOURCES))
	$(call strip_scan_outputs,$(BUILD)/$(TOP).v,$(EQUIV_DIR)/in/net.v)
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(TOP),$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml
	touch $@

# floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/detail_place.odb
	$(FLOW_ENV) $(PNR) scripts/check_floorplan.tcl
	$(FLOW_ENV) FLOW_CHECK_EXTRA='set vertical_pin_layer M7' $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1 \
	  && { echo "check-floorplan: a wrong pin layer passed the check"; false; } \
	  || echo "check-floorplan: a wrong pin layer failed the check, as it must"

clean-flow:
	rm -rf $(BUILD)

FORCE:

# model checks
.PHONY: check test-model test-units test-bench

test-model:
	python3 -m model.gen_cases --check
	python3 -m pytest -q tests/test_model.py

# unit testbenches of the lane, parent buffer and registers
test-units:
	$(call unit_sim,tests/lane/files.f,asu_lane_unit_tb,) | tee build/unit_lane.log | tail -3
	grep -q ' 0 failed' build/unit_lane.log
	$(call unit_sim,tests/parent_buffer/files.f,parent_buffer_tb,) | tee build/unit_parent_buffer.log | tail -3
	grep -q ' 0 failed' build/unit_parent_buffer.log
	$(call unit_sim,tests/regs/files.f,asu_regs_tb,) | tee build/unit_regs.log | tail -3
	grep -q ' 0 failed' build/unit_regs.log

# sign-off's lock, design, bench and mutant checks on the RTL
SIGNOFF := signoff run

test-bench:
	$(SIGNOFF) signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff/$(TOP).rtl

# everything that continuous integration runs
check: test-model test-units test-bench place check-floorplan equiv early
