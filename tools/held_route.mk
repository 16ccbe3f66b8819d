# Held routing of a metal-only ECO

HELD_ROUTE_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HELD_ROUTE_CELL_LEFS ?= $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
HELD_ROUTE_WORK ?= $(basename $(HELD_ROUTE_DEF_OUT))_held
HELD_ROUTE = $(PYTHON) eco/held_route.py $(addprefix --lef ,$(HELD_ROUTE_LEFS))
HELD_ROUTE_CELLS = $(addprefix --cell-lef ,$(HELD_ROUTE_CELL_LEFS))
HELD_ROUTE_ORFS = $(ORFS) FLOW_VARIANT=held_route
HELD_ROUTE_BOTTOM_LAYER ?= M2
HELD_ROUTE_TOP_LAYER ?= M7
HELD_ROUTE_BRANCH_LAYERS ?= M2 M3 M4

.PHONY: held-route

# Route the changes of HELD_ROUTE_PINS in the patched HELD_ROUTE_DEF_IN,
# whose nets HELD_ROUTE_NETS lists, and write HELD_ROUTE_DEF_OUT, in which
# every net keeps its old wiring but for the cuts at the pins it loses
held-route: $(HELD_ROUTE_DEF_OUT)

# Cut, hold, route the new nets and the branches, check that the router
# kept every held shape, splice, check the result against the cut DEF and
# the patched DEF, and run the router's checker around the changed nets
# on the patched DEF and the result, which may add no marker
$(HELD_ROUTE_DEF_OUT): $(HELD_ROUTE_DEF_IN) $(HELD_ROUTE_NETS) $(HELD_ROUTE_PINS) $(HELD_ROUTE_CLEAR) $(HELD_ROUTE_TERMINALS) eco/held_route.py eco/held_route.tcl eco/held_check.tcl \
  tools/held_route.mk tools/held_route_hooks.tcl
	@mkdir -p $(HELD_ROUTE_WORK)
	$(HELD_ROUTE) cut $(HELD_ROUTE_DEF_IN) --pins $(HELD_ROUTE_PINS) $(HELD_ROUTE_CELLS) \
	  $(if $(HELD_ROUTE_CLEAR),--clear $(HELD_ROUTE_CLEAR)) \
	  --out $(HELD_ROUTE_WORK)/cut.def | tee $(HELD_ROUTE_WORK)/cut.txt
	$(HELD_ROUTE) hold $(HELD_ROUTE_WORK)/cut.def --nets $(HELD_ROUTE_NETS) --pins $(HELD_ROUTE_PINS) $(HELD_ROUTE_CELLS) \
	  --branch-layers '$(HELD_ROUTE_BRANCH_LAYERS)' --branches $(HELD_ROUTE_WORK)/branches.txt \
	  $(if $(HELD_ROUTE_TERMINALS),--terminal-layers $(HELD_ROUTE_TERMINALS)) \
	  --routed-list $(HELD_ROUTE_WORK)/routed_nets.txt --out $(HELD_ROUTE_WORK)/scratch.def
	rm -f $(HELD_ROUTE_WORK)/routed.def
	HELD_ROUTE_HOOKS=$(CURDIR)/tools/held_route_hooks.tcl \
	  HELD_ROUTE_BOTTOM_LAYER=$(HELD_ROUTE_BOTTOM_LAYER) HELD_ROUTE_TOP_LAYER=$(HELD_ROUTE_TOP_LAYER) \
	  HELD_ROUTE_DEF=$(abspath $(HELD_ROUTE_WORK))/scratch.def \
	  HELD_ROUTE_OUT=$(abspath $(HELD_ROUTE_WORK))/routed.def \
	  HELD_ROUTE_DRC=$(abspath $(HELD_ROUTE_WORK))/routed.drc \
	  HELD_ROUTE_BRANCHES=$(abspath $(HELD_ROUTE_WORK))/branches.txt \
	  $(HELD_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/held_route.tcl RUN_LOG_NAME_STEM=held_route
	$(HELD_ROUTE) compare $(HELD_ROUTE_WORK)/scratch.def $(HELD_ROUTE_WORK)/routed.def \
	  --nets $(HELD_ROUTE_WORK)/routed_nets.txt | tee $(HELD_ROUTE_WORK)/router_compare.txt
	$(HELD_ROUTE) splice $(HELD_ROUTE_WORK)/cut.def $(HELD_ROUTE_WORK)/routed.def \
	  --nets $(HELD_ROUTE_NETS) --branches $(HELD_ROUTE_WORK)/branches.txt --out $@.new
	$(HELD_ROUTE) compare $(HELD_ROUTE_WORK)/cut.def $@.new --nets $(HELD_ROUTE_NETS) | tee $(HELD_ROUTE_WORK)/splice_compare.txt
	$(HELD_ROUTE) compare $(HELD_ROUTE_DEF_IN) $@.new --nets $(HELD_ROUTE_NETS) | tee $(HELD_ROUTE_WORK)/compare.txt
	$(HELD_ROUTE) box $@.new --nets $(HELD_ROUTE_NETS) $(HELD_ROUTE_CELLS) --out $(HELD_ROUTE_WORK)/check_box.txt
	for side in before after; do \
	  def=$(abspath $(HELD_ROUTE_DEF_IN)); [ $$side = after ] && def=$(abspath $@.new); \
	  HELD_CHECK_DEF=$$def HELD_CHECK_BOX="$$(cat $(HELD_ROUTE_WORK)/check_box.txt)" \
	    HELD_CHECK_OUT=$(abspath $(HELD_ROUTE_WORK))/check_$$side.drc \
	    $(HELD_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/held_check.tcl RUN_LOG_NAME_STEM=held_check_$$side || exit 1; \
	done
	$(HELD_ROUTE) markers $(HELD_ROUTE_WORK)/check_before.drc $(HELD_ROUTE_WORK)/check_after.drc \
	  | tee $(HELD_ROUTE_WORK)/check_markers.txt
	mv $@.new $@
