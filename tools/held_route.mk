# Held routing of a metal-only ECO

HELD_ROUTE_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HELD_ROUTE_WORK ?= $(basename $(HELD_ROUTE_DEF_OUT))_held
HELD_ROUTE = $(PYTHON) eco/held_route.py $(addprefix --lef ,$(HELD_ROUTE_LEFS))
HELD_ROUTE_ORFS = $(ORFS) FLOW_VARIANT=held_route
HELD_ROUTE_BOTTOM_LAYER ?= M2
HELD_ROUTE_TOP_LAYER ?= M7

.PHONY: held-route

# Route the nets listed in HELD_ROUTE_NETS of the patched HELD_ROUTE_DEF_IN
# and write HELD_ROUTE_DEF_OUT, in which every other net keeps its wiring
held-route: $(HELD_ROUTE_DEF_OUT)

# Hold, route, check that the router kept every held shape, splice, and
# check the result against the patched DEF
$(HELD_ROUTE_DEF_OUT): $(HELD_ROUTE_DEF_IN) $(HELD_ROUTE_NETS) eco/held_route.py eco/held_route.tcl tools/held_route.mk tools/held_route_hooks.tcl
	@mkdir -p $(HELD_ROUTE_WORK)
	$(HELD_ROUTE) hold $(HELD_ROUTE_DEF_IN) --nets $(HELD_ROUTE_NETS) --out $(HELD_ROUTE_WORK)/scratch.def
	rm -f $(HELD_ROUTE_WORK)/routed.def
	HELD_ROUTE_HOOKS=$(CURDIR)/tools/held_route_hooks.tcl \
	  HELD_ROUTE_BOTTOM_LAYER=$(HELD_ROUTE_BOTTOM_LAYER) HELD_ROUTE_TOP_LAYER=$(HELD_ROUTE_TOP_LAYER) \
	  HELD_ROUTE_DEF=$(abspath $(HELD_ROUTE_WORK))/scratch.def \
	  HELD_ROUTE_OUT=$(abspath $(HELD_ROUTE_WORK))/routed.def \
	  HELD_ROUTE_DRC=$(abspath $(HELD_ROUTE_WORK))/routed.drc \
	  $(HELD_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/held_route.tcl RUN_LOG_NAME_STEM=held_route
	$(HELD_ROUTE) compare $(HELD_ROUTE_WORK)/scratch.def $(HELD_ROUTE_WORK)/routed.def \
	  --nets $(HELD_ROUTE_NETS) | tee $(HELD_ROUTE_WORK)/router_compare.txt
	$(HELD_ROUTE) splice $(HELD_ROUTE_DEF_IN) $(HELD_ROUTE_WORK)/routed.def \
	  --nets $(HELD_ROUTE_NETS) --out $@.new
	$(HELD_ROUTE) compare $(HELD_ROUTE_DEF_IN) $@.new --nets $(HELD_ROUTE_NETS) | tee $(HELD_ROUTE_WORK)/compare.txt
	mv $@.new $@
