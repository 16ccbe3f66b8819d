# ECO revision on the routed base of the part

ECO_SETTINGS = eco/settings_$(PART).mk
include $(ECO_SETTINGS)
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/veena_ppe/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/veena_ppe/eco
ECO_SHARE_LIMIT ?= 2
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco eco-report eco-check-targets eco-check-targets-selftest

# The ECO runs again when the base database, its own scripts and
# constraints, the pin map or the flow settings change
ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.def eco/eco.tcl eco/interface_timing.tcl \
  eco/disturbed.py $(ECO_SETTINGS) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) $(MODE_SDCS) $(ECO_PIN_MAP) \
  $(FLOW_FILES) flow/route_prepare.tcl tools/eco.mk
$(eval $(call stage_inputs,eco,$(STAMPS)/final.done,$(ECO_INPUTS)))
$(STAMPS)/eco.inputs: $(ECO_PIN_MAP)

# Pins, repair, legalization, incremental routing and fill in the router,
# then the stock final report and GDS of the eco variant
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	@echo "ECO revision on $(RESULTS)/6_final.odb"
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_FUNC_SDC=$(abspath $(ECO_FUNC_SDC)) \
	  ECO_SHIFT_SDC=$(abspath $(ECO_SHIFT_SDC)) ECO_REPAIR_GROUPS='$(ECO_REPAIR_GROUPS)' ECO_ROUTED_HOLD=$(ECO_ROUTED_HOLD) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	$(PYTHON) eco/disturbed.py --base $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --limit $(ECO_SHARE_LIMIT) --list $(ECO_REPORTS)/eco_disturbed_cells.txt
	@touch $@

# Added, resized, moved and removed cells against the base
eco-report: $(STAMPS)/eco.done
	$(PYTHON) eco/disturbed.py --base $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --limit $(ECO_SHARE_LIMIT) --list $(ECO_REPORTS)/eco_disturbed_cells.txt

# Budgets, pins and macros of the ECO level, with the part's targets. The
# timer evaluates the level's functional SDC on the ECO database, and the
# remap pins of both parts are compared with the 1.0 GHz ECO's routed DEF.
ECO_REFERENCE_DEF ?= $(CURDIR)/build/flow/results/asap7/veena_ppe/eco/6_final.def
ECO_SDC_TIMER = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_sdc_delays.tcl RUN_LOG_NAME_STEM=eco_sdc_delays CORNERS=slow
ECO_TARGET_ARGS = --part $(PART) --revision eco --config $(ECO_CONFIG) \
  --def $(ECO_RESULTS)/6_final.def --odb $(ECO_RESULTS)/6_final.odb --timer '$(ECO_SDC_TIMER)' \
  --base-def $(RESULTS)/6_final.def --reference-def $(ECO_REFERENCE_DEF) \
  --interface doc/interface.rst --settings $(LAYOUT_SETTINGS) --chains $(SCAN_CHAINS_FILE)
eco-check-targets: $(STAMPS)/eco.done
	$(PYTHON) scripts/check_targets.py $(ECO_TARGET_ARGS)

eco-check-targets-selftest: $(STAMPS)/eco.done
	$(PYTHON) scripts/check_targets.py $(ECO_TARGET_ARGS) --selftest
