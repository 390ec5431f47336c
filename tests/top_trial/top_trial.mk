# Top-level routing trial

.PHONY: top-trial top-trial-views top-trial-sizes

# abstract under trial and the layout it was written from
TRIAL_LEF ?= $(VIEWS)/$(TOP).lef
TRIAL_DATABASE ?= $(FINAL_DIR)/$(FINAL).odb
TRIAL_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TRIAL_ENV := FLOW_BUILD=$(TRIAL) FLOW_SDC=constraints/func.sdc

# Route the top around the abstract LEF in FOLDER: $(call top_route,FOLDER,LEF)
define top_route
	@mkdir -p $(1)
	python3 tests/top_trial/make_top.py $(2) $(1)
	$(TRIAL_ENV) TRIAL_DIR=$(1) TRIAL_BLOCK_LEF=$(2) TRIAL_SETUP_LEF=$(1)/position_setup_stub.lef TRIAL_NETLIST=$(1)/fowey_top.v \
	  $(PNR_CHECK) tests/top_trial/top_route.tcl > $(1)/top.log 2>&1 || { tail -20 $(1)/top.log; false; }
	@grep '^top:' $(1)/top.log
endef

# report of a routed top: $(call top_report,FOLDER,LEF,DEF)
top_report = python3 tests/top_trial/top_report.py --def $(3) --lef $(TRIAL_TECH_LEF) --lef $(2) --lef $(1)/position_setup_stub.lef \
  --markers $(1)/route.drc.rpt --notch-markers $(1)/check_notch.rpt --die-markers $(1)/check_die.rpt --log $(1)/top.log --table $(1)/table.txt

# copy of the abstract with its obstructions rewritten: $(call cut_abstract,OUT,EXTRA)
cut_abstract = $(TRIAL_ENV) TRIAL_DATABASE=$(TRIAL_DATABASE) TRIAL_LEF=$(TRIAL_LEF) TRIAL_CUT_LEF=$(1) FLOW_CHECK_EXTRA='$(2)' \
  $(PNR_CHECK) tests/top_trial/cut_abstract.tcl > $(1:.lef=.log) 2>&1 || { tail -20 $(1:.lef=.log); false; }; \
  grep '^cut-outs:' $(1:.lef=.log)

trial_inputs = @for file in $(TRIAL_LEF) $(TRIAL_DATABASE); do \
	  test -f $$file || { echo "top trial: FAIL no $$file"; exit 1; }; \
	done

# the top around the abstract as it stands in the views
top-trial-views:
	$(trial_inputs)
	$(call top_route,$(TRIAL)/views,$(TRIAL_LEF))
	$(call run_check,$(TRIAL)/views/report.log,top trial:,$(call top_report,$(TRIAL)/views,$(TRIAL_LEF),$(TRIAL)/views/top.def))

# Cut the abstract's obstructions around the pins and read the cut-outs back, then route the top around a copy
# without cut-outs, which must fail, and around the cut copy. The report must also fail on the cut layout with one
# net's wire taken out, and the router's checker must mark a VDD strap laid over the block off the block's own straps.
top-trial:
	$(trial_inputs)
	@mkdir -p $(TRIAL)/cut $(TRIAL)/uncut
	$(call cut_abstract,$(TRIAL)/cut/$(TOP).lef,)
	$(call cut_abstract,$(TRIAL)/uncut/$(TOP).lef,set pin_cutouts {})
	$(call show_failure,$(TRIAL)/uncut/cutouts.log,views:,python3 scripts/lef_cutouts.py $(TRIAL)/uncut/$(TOP).lef,top-trial: an abstract without cut-outs)
	$(call run_check,$(TRIAL)/cut/cutouts.log,views:,python3 scripts/lef_cutouts.py $(TRIAL)/cut/$(TOP).lef)
	$(call top_route,$(TRIAL)/uncut,$(TRIAL)/uncut/$(TOP).lef)
	$(call show_failure,$(TRIAL)/uncut/report.log,top trial:,$(call top_report,$(TRIAL)/uncut,$(TRIAL)/uncut/$(TOP).lef,$(TRIAL)/uncut/top.def),top-trial: the top around the abstract without cut-outs)
	$(call top_route,$(TRIAL)/cut,$(TRIAL)/cut/$(TOP).lef)
	awk '/^NETS/ { nets = 1 } nets && $$1 == "-" && $$2 == "res_valid" { print $$0 " ;"; skip = 1; next } \
	  skip { skip = !/;$$/; next } { print }' $(TRIAL)/cut/top.def > $(TRIAL)/cut/open_net.def
	$(call show_failure,$(TRIAL)/cut/open_net.log,top trial:,$(call top_report,$(TRIAL)/cut,$(TRIAL)/cut/$(TOP).lef,$(TRIAL)/cut/open_net.def),top-trial: the layout with the wire of res_valid taken out)
	$(call show_failure,$(TRIAL)/cut/stray_strap.log,top trial:,$(TRIAL_ENV) TRIAL_DIR=$(TRIAL)/cut TRIAL_BLOCK_LEF=$(TRIAL)/cut/$(TOP).lef \
	  TRIAL_SETUP_LEF=$(TRIAL)/cut/position_setup_stub.lef $(PNR_CHECK) tests/top_trial/stray_strap.tcl,top-trial: a VDD strap over the block off its straps)
	$(call run_check,$(TRIAL)/cut/report.log,top trial:,$(call top_report,$(TRIAL)/cut,$(TRIAL)/cut/$(TOP).lef,$(TRIAL)/cut/top.def))

# Route around copies cut SIZE um beside each M5 and M6 pin, nothing beyond its end, to find the least cut-out
# that the router takes. Each copy's report is kept whatever its verdict.
TRIAL_SIZES := 0 0.032 0.064 0.071 0.072

top-trial-sizes: $(addprefix top-trial-size-,$(TRIAL_SIZES))

top-trial-size-%:
	$(trial_inputs)
	@mkdir -p $(TRIAL)/size_$*
	$(call cut_abstract,$(TRIAL)/size_$*/$(TOP).lef,set pin_cutouts {M5 {$* 0} M6 {$* 0}})
	$(call top_route,$(TRIAL)/size_$*,$(TRIAL)/size_$*/$(TOP).lef)
	$(call top_report,$(TRIAL)/size_$*,$(TRIAL)/size_$*/$(TOP).lef,$(TRIAL)/size_$*/top.def) > $(TRIAL)/size_$*/report.log 2>&1 || true
	@grep -E '^top trial: ([0-9]+ signal|router markers|  [A-Za-z0-9]+ M[0-9].*within|PASS|FAIL)' $(TRIAL)/size_$*/report.log \
	  | sed 's/^top trial:/top trial: $* um:/'
