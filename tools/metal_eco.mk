# Metal-only functional ECO on the routed 1.0 GHz base

include eco/settings_metal.mk
METAL_RESULTS = $(FLOW_BUILD)/results/asap7/veena_ppe/metal_eco
METAL_REPORTS = $(FLOW_BUILD)/reports/asap7/veena_ppe/metal_eco
METAL_WORK = $(FLOW_BUILD)/objects/asap7/veena_ppe/metal_eco
METAL_ORFS = $(ORFS) FLOW_VARIANT=metal_eco
METAL_SYNTH_DIR = $(abspath $(METAL_DIR))/synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/veena_ppe.v
METAL_FUNC_SDC = constraints/veena_ppe_func.sdc
METAL_SHIFT_SDC = constraints/veena_ppe_shift.sdc
METAL_LIBERTY = $(filter %.gz,$(LVT_LIBS) $(subst _LVT_,_SLVT_,$(LVT_LIBS)))

# The ECO's timing reads parasitics that OpenROAD extracts, since the
# router's own extraction read the base 11 ps short of sign-off
METAL_EXTRACT_EXE ?= $(shell command -v openroad)
METAL_EXTRACT = $(METAL_ORFS) OPENROAD_EXE=$(METAL_EXTRACT_EXE) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl

.PHONY: metal-synth metal-eco metal-eco-report

# Reference for equivalence: the patched RTL through the same synthesis
metal-synth: metal-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH_DIR) DESIGN_JSON=design_metal_eco.json

# The ECO runs again when the routed base, the patch or its scripts change
METAL_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(METAL_SYNTH_NETLIST) \
  eco/hold_error_patch.v eco/metal_map.py eco/metal_eco.tcl eco/metal_timing.tcl eco/metal_finish.tcl \
  eco/held_route.py eco/held_route.tcl eco/held_check.tcl eco/extract.tcl eco/metal_clear.txt eco/metal_terminals.txt eco/settings_metal.mk tools/held_route.mk tools/held_route_hooks.tcl tools/metal_eco.mk \
  $(METAL_FUNC_SDC) $(METAL_SHIFT_SDC) $(FLOW_FILES)
$(eval $(call stage_inputs,metal_eco,$(STAMPS)/final.done,$(METAL_INPUTS)))
$(STAMPS)/metal_eco.inputs: metal-synth

# Check the base against its released checksum, map the patch onto spare
# cells, edit the connections in the router, cut the old wiring at the
# pins that nets lose, route the new nets and branches around every old
# wire, time the result on extracted wires, and write the GDS and the
# list of changed masks
metal-eco: $(STAMPS)/metal_eco.done
$(STAMPS)/metal_eco.done: $(STAMPS)/metal_eco.inputs
	@echo "Metal-only ECO on $(RESULTS)/6_final.odb"
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_WORK)
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_WORK)/metal_patched.def
	$(MAKE) --no-print-directory metal-base-checksum
	$(PYTHON) eco/metal_map.py --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	  --liberty $(METAL_LIBERTY) --patch eco/hold_error_patch.v \
	  --edits $(METAL_REPORTS)/metal_edits.txt --report $(METAL_REPORTS)/metal_spares.txt
	test -x "$(METAL_EXTRACT_EXE)" || { echo "metal-eco: no extraction program (METAL_EXTRACT_EXE)"; exit 1; }
	EXTRACT_DEF=$(RESULTS)/6_final.def EXTRACT_SPEF=$(METAL_WORK)/metal_base.spef \
	  $(METAL_EXTRACT) RUN_LOG_NAME_STEM=6_metal_extract_base
	METAL_BASE_ODB=$(RESULTS)/6_final.odb METAL_BASE_SPEF=$(METAL_WORK)/metal_base.spef \
	  METAL_EDITS=$(METAL_REPORTS)/metal_edits.txt \
	  METAL_NETS=$(METAL_REPORTS)/metal_nets.txt METAL_PINS=$(METAL_REPORTS)/metal_pins.txt \
	  METAL_PATCHED_DEF=$(METAL_WORK)/metal_patched.def \
	  METAL_FUNC_SDC=$(abspath $(METAL_FUNC_SDC)) METAL_SHIFT_SDC=$(abspath $(METAL_SHIFT_SDC)) \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco
	$(MAKE) --no-print-directory held-route HELD_ROUTE_DEF_IN=$(METAL_WORK)/metal_patched.def \
	  HELD_ROUTE_BOTTOM_LAYER=$(METAL_ECO_BOTTOM_LAYER) HELD_ROUTE_TOP_LAYER=$(METAL_ECO_TOP_LAYER) \
	  HELD_ROUTE_NETS=$(METAL_REPORTS)/metal_nets.txt HELD_ROUTE_PINS=$(METAL_REPORTS)/metal_pins.txt \
	  HELD_ROUTE_CLEAR=eco/metal_clear.txt HELD_ROUTE_TERMINALS=eco/metal_terminals.txt \
	  HELD_ROUTE_DEF_OUT=$(METAL_RESULTS)/6_final.def
	EXTRACT_DEF=$(METAL_RESULTS)/6_final.def EXTRACT_SPEF=$(METAL_RESULTS)/6_final.spef \
	  $(METAL_EXTRACT) RUN_LOG_NAME_STEM=6_metal_extract
	METAL_DEF=$(METAL_RESULTS)/6_final.def METAL_EDITS=$(METAL_REPORTS)/metal_edits.txt \
	  METAL_FUNC_SDC=$(abspath $(METAL_FUNC_SDC)) METAL_SHIFT_SDC=$(abspath $(METAL_SHIFT_SDC)) \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_finish.tcl RUN_LOG_NAME_STEM=6_metal_finish
	$(METAL_ORFS) do-gds
	$(HELD_ROUTE) compare $(RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
	  --nets $(METAL_REPORTS)/metal_nets.txt >$(METAL_REPORTS)/metal_masks.txt
	@cat $(METAL_REPORTS)/metal_masks.txt
	@touch $@
