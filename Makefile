# Veena-PPE build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PICTURE_EXE ?= openroad

# Part: the 1.0 GHz base revision, or the DDR5-4800 speed grade, which
# has its own design description, constraints and build folder
PART ?= base
ifeq ($(PART),ddr4800)
BUILD_DIR ?= build/ddr4800
DESIGN_JSON = design_ddr4800.json
PART_CONFIG = signoff/veena_ppe_ddr4800.toml
PART_LEVEL = veena_ppe_ddr4800
MODE_SDCS = constraints/veena_ppe_ddr4800_func.sdc constraints/veena_ppe_ddr4800_shift.sdc
else ifeq ($(PART),base)
DESIGN_JSON = design.json
PART_CONFIG = signoff/veena_ppe.toml
PART_LEVEL = veena_ppe
else
$(error PART is base or ddr4800, not $(PART))
endif
# The own checks' scripts read the part's design description and configuration
export DESIGN_JSON PART_CONFIG

# Inputs and results
BUILD_DIR ?= build
MODE_SDCS ?= constraints/veena_ppe_func.sdc constraints/veena_ppe_shift.sdc
MODES ?= func shift
SYNTH_DIR ?= $(abspath $(BUILD_DIR))/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/veena_ppe.v
SYNTH_SDC ?= $(SYNTH_DIR)/veena_ppe.sdc
FLOW_SDC ?= $(SYNTH_SDC)

# Synthesis and equivalence
include tools/synth.mk
include tools/flow.mk
include tools/route.mk

FLOW_BUILD = $(abspath $(BUILD_DIR))/flow
RESULTS = $(FLOW_BUILD)/results/asap7/veena_ppe/base
LOGS = $(FLOW_BUILD)/logs/asap7/veena_ppe/base
STAMPS = $(FLOW_BUILD)/stamps
VIEWS = $(FLOW_BUILD)/views
SCAN_STITCH_FILE = $(FLOW_BUILD)/scan_stitch.txt
SCAN_CHAINS_FILE = $(FLOW_BUILD)/scan_chains.txt

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(FLOW_BUILD) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) PART=$(PART) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  SHIFT_CONSTRAINTS_SDC=$(abspath $(filter %_shift.sdc,$(MODE_SDCS))) \
  SCAN_STITCH_FILE=$(SCAN_STITCH_FILE) SCAN_CHAINS_FILE=$(SCAN_CHAINS_FILE)

.PHONY: all floorplan global_place place cts global_route route final clock-report views views-base views-eco views-ddr4800 views-ddr4800-eco views-metal-eco ddr4800-final ddr4800-eco ci-flow check-place \
  picture picture-placed picture-routed picture-eco picture-metal-eco signoff clean-flow FORCE
.DEFAULT_GOAL := all
all: place

# Each stage runs again only when the content of its inputs or the
# layout settings given on the command line change. Synthesis runs by the
# rule in tools/synth.mk, and the floorplan starts again only if the
# netlist that it writes has changed.
FLOW_SETTING_NAMES = DIE_HEIGHT CORE_MARGIN WEST_COLUMN_WIDTH LANE_BAND_CENTER RECLAIM_BAND_CENTER \
  PLACE_DENSITY LANES
STAGE_SETTINGS = $(foreach name,$(FLOW_SETTING_NAMES),$(if $(filter command line,$(origin $(name))),$(name)=$($(name))))

define stage_inputs
$(STAMPS)/$(1).inputs: FORCE | $(STAMPS) $(2)
	@echo '$$(subst ','\'',$(STAGE_SETTINGS))' >$$@.new
	@md5sum $(3) >>$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(STAMPS):
	@mkdir -p $@

# The layout reads two tables of the interface specification: the pin
# script the controller's port order, and the ECO its pin map. Each stage
# depends on its table alone, so edits elsewhere in the document rebuild
# nothing.
PORT_ORDER = $(STAMPS)/port_order.rst
ECO_PIN_MAP = $(STAMPS)/eco_pin_map.rst
SECTION = $(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
  found = re.search(r"^" + re.escape(sys.argv[2]) + r"\n-+\n.*?(?=^\S[^\n]*\n-{3,}\n|\Z)", text, re.M | re.S); \
  sys.exit("no section " + sys.argv[2]) if not found else print(found.group(0), end="")'
$(PORT_ORDER): FORCE | $(STAMPS)
	@$(SECTION) doc/interface.rst "Controller port order" >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_PIN_MAP): FORCE | $(STAMPS)
	@$(SECTION) doc/interface.rst "ECO revision pin map" >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_FILES = flow/config.mk flow/part_$(PART).mk tools/flow.mk
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_FILES) $(PORT_ORDER) \
  flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(FLOW_FILES) flow/scan_stitch.tcl flow/spare_cells.tcl flow/tie_cleanup.tcl flow/scan_common.tcl flow/write_views.tcl
PLACE_INPUTS = $(RESULTS)/3_3_place_gp.odb $(FLOW_FILES) flow/write_views.tcl
CTS_INPUTS = $(RESULTS)/3_place.odb $(FLOW_FILES) $(MODE_SDCS) flow/cts_prepare.tcl flow/cts_repair.tcl \
  flow/scan_common.tcl flow/port_clocks.tcl flow/scan_reorder.tcl flow/flop_vt.tcl
GLOBAL_ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(FLOW_FILES) tools/route.mk flow/route_prepare.tcl flow/flop_vt.tcl
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(FLOW_FILES) flow/hold_fix.tcl
FINAL_INPUTS = $(RESULTS)/5_route.odb $(FLOW_FILES) flow/clock_report.tcl

$(eval $(call stage_inputs,floorplan,$(SYNTH_NETLIST),$(FLOORPLAN_INPUTS)))
$(STAMPS)/floorplan.inputs: $(PORT_ORDER)
$(eval $(call stage_inputs,global_place,$(STAMPS)/floorplan.done,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call stage_inputs,place,$(STAMPS)/global_place.done,$(PLACE_INPUTS)))
$(eval $(call stage_inputs,cts,$(STAMPS)/place.done,$(CTS_INPUTS)))
$(eval $(call stage_inputs,global_route,$(STAMPS)/cts.done,$(GLOBAL_ROUTE_INPUTS)))
$(eval $(call stage_inputs,route,$(STAMPS)/global_route.done,$(ROUTE_INPUTS)))
$(eval $(call stage_inputs,final,$(STAMPS)/route.done,$(FINAL_INPUTS)))

# Floorplan: outline, macros, pins, scan flops, taps and power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	@echo "Floorplan"
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@touch $@

# Global placement, with the scan chains stitched after a first pass
global_place: $(STAMPS)/global_place.done
$(STAMPS)/global_place.done: $(STAMPS)/global_place.inputs
	@echo "Global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	VIEW_ODB=$(RESULTS)/3_3_place_gp.odb VIEW_DIR=$(VIEWS) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=3_3_views
	@touch $@

# Repair and detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.inputs
	@echo "Repair and detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	VIEW_ODB=$(RESULTS)/3_place.odb VIEW_DIR=$(VIEWS) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=3_place_views
	@touch $@

# Clock tree, with the SRAM clocks hung on it afterwards, and timing
# repair at both corners
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	@echo "Clock tree and timing repair"
	$(ORFS) do-cts
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_STAGE=4_cts
	@touch $@

# Insertion delay, skew, clock slew, SRAM clock lead and hold buffers of
# a stage, in one session for each corner
CLOCK_REPORT_STAGE ?= 6_final
CLOCK_REPORT_CORNERS = slow typical fast
CLOCK_REPORT_VARIANT ?= base
CLOCK_REPORT_SPEF ?=
clock-report:
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	  echo "Clock report of $(CLOCK_REPORT_STAGE) of the $(CLOCK_REPORT_VARIANT) revision at the $$corner corner"; \
	  CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) \
	    $(ORFS) FLOW_VARIANT=$(CLOCK_REPORT_VARIANT) run \
	    RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_$(CLOCK_REPORT_STAGE)_$$corner CORNERS=$$corner >/dev/null || exit 1; \
	  cat $(FLOW_BUILD)/reports/asap7/veena_ppe/$(CLOCK_REPORT_VARIANT)/clock_$(CLOCK_REPORT_STAGE)_$$corner.rpt; \
	done

# The same report of the part's routed ECO revision
eco-clock-report: $(STAMPS)/eco.done
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_VARIANT=eco

# Worst setup slack at the slow corner and hold slack at the fast one of
# each input and output interface of a stage, one session for each check
# and revision of the part. INPUT_SETUP_SDC names constraints to read in
# place of the stage's own.
INPUT_SETUP_STAGE ?= 6_final
INPUT_SETUP_REVISIONS ?= base eco
.PHONY: input-setup-report
input-setup-report:
	@for revision in $(INPUT_SETUP_REVISIONS); do \
	  for check in setup:slow hold:fast; do \
	    corner=$${check#*:}; name=input_$${check%:*}_$(INPUT_SETUP_STAGE)_$$corner; \
	    echo "Input $${check%:*} report of $(INPUT_SETUP_STAGE), $$revision revision, at the $$corner corner"; \
	    INPUT_SETUP_STAGE=$(INPUT_SETUP_STAGE) INPUT_SETUP_SDC=$(if $(INPUT_SETUP_SDC),$(abspath $(INPUT_SETUP_SDC))) \
	      $(ORFS) FLOW_VARIANT=$$revision run RUN_SCRIPT=$(CURDIR)/flow/input_setup_report.tcl RUN_LOG_NAME_STEM=$$name \
	      CORNERS=$$corner >/dev/null || { grep -h ERROR $(FLOW_BUILD)/logs/asap7/veena_ppe/$$revision/$$name.log; exit 1; }; \
	    cat $(FLOW_BUILD)/reports/asap7/veena_ppe/$$revision/$$name.rpt; \
	  done; \
	done

# Setup slack, failing endpoints by unit and the worst paths of a stage
TIMING_SUMMARY_STAGE ?= 3_place
.PHONY: timing-summary
timing-summary:
	@echo "Timing summary of $(TIMING_SUMMARY_STAGE) at the slow corner"
	@TIMING_SUMMARY_STAGE=$(TIMING_SUMMARY_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_summary.tcl \
	  RUN_LOG_NAME_STEM=timing_summary_$(TIMING_SUMMARY_STAGE)_slow CORNERS=slow >/dev/null \
	  || { grep -h ERROR $(LOGS)/timing_summary_$(TIMING_SUMMARY_STAGE)_slow.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/asap7/veena_ppe/base/timing_summary_$(TIMING_SUMMARY_STAGE)_slow.rpt

# Static drop of the placed design with other M5 and M6 straps, as
# ratios that size the grid of a part
GRID_COMPARE_STAGE ?= 3_place
GRID_SETTINGS ?= 10.8/5.4/0.288 5.4/5.4/0.288 5.4/4.32/0.288 5.4/3.24/0.288 5.4/4.32/0.16 5.4/3.24/0.16
.PHONY: grid-compare
grid-compare:
	@echo "Grid comparison on $(GRID_COMPARE_STAGE) of the $(PART) part"
	@GRID_COMPARE_STAGE=$(GRID_COMPARE_STAGE) GRID_SETTINGS="$(GRID_SETTINGS)" $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/grid_compare.tcl RUN_LOG_NAME_STEM=grid_compare_$(GRID_COMPARE_STAGE) CORNERS=slow >/dev/null \
	  || { grep -h ERROR $(LOGS)/grid_compare_$(GRID_COMPARE_STAGE).log; exit 1; }
	@cat $(FLOW_BUILD)/reports/asap7/veena_ppe/base/grid_compare_$(GRID_COMPARE_STAGE).rpt

# Global routing with repair on its parasitics, judged before the
# detailed router starts
global_route: $(STAMPS)/global_route.done
$(STAMPS)/global_route.done: $(STAMPS)/global_route.inputs
	@echo "Global routing and repair"
	$(ORFS) do-5_1_grt
	@touch $@

# Detailed routing, hold repair on the extracted wires, and fill cells
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	@echo "Detailed routing"
	$(ORFS) do-5_2_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=5_2_hold_fix
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Extraction, final report, GDS and the clock report of the routed block
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.inputs
	@echo "Final report and GDS"
	$(ORFS) do-finish do-gds
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_STAGE=6_final
	@touch $@

# Hand-off views of both revisions: GDS, abstract, netlist, and Liberty
# and SPEF for each corner, each corner in a session of its own so that
# no view takes another corner's delays, and the constraints of each
# mode. Beside them go the layout's clock report at each corner and a
# summary of its timing, power and IR drop from the sign-off run of that
# layout, which must have judged the same DEF and GDS. The ECO's views get
# its script beside them.
HANDOFF = $(FLOW_BUILD)/handoff
VIEW_CORNERS = slow typical fast
VIEWS_SIGNOFF_DIR ?= build/signoff
VIEWS_EXTRACT_EXE ?= $(shell command -v openroad)
VIEW_FILES = veena_ppe.gds veena_ppe.lef veena_ppe.v $(foreach c,$(VIEW_CORNERS),veena_ppe_$(c).lib veena_ppe_$(c).spef) \
  $(foreach m,$(MODES),veena_ppe_$(m).sdc) $(foreach c,$(CLOCK_REPORT_CORNERS),veena_ppe_clock_$(c).rpt) veena_ppe_summary.txt

# Views of one revision: folder, results, flow command, mode constraints,
# flow variant, sign-off level
define revision_views
@echo "Hand-off views in $(1)"
@mkdir -p $(1)
cp $(2)/6_final.gds $(1)/veena_ppe.gds
cp $(2)/6_final.v $(1)/veena_ppe.v
@set -e; first=1; for corner in $(VIEW_CORNERS); do \
	  echo "Views at the $$corner corner"; \
	  HANDOFF_DIR=$(1) VIEWS_SDC=$(abspath $(filter %_func.sdc,$(4))) VIEWS_ABSTRACT=$$first \
	    $(3) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner >/dev/null; \
	  first=0; \
	done
@set -e; for sdc in $(abspath $(4)); do \
	  mode=$${sdc##*_}; mode=$${mode%.sdc}; \
	  echo "Constraints of mode $$mode"; \
	  HANDOFF_DIR=$(1) VIEWS_SDC=$$sdc VIEWS_MODE=$$mode \
	    $(3) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow >/dev/null; \
	done
@echo "Clock reports of the $(5) revision, on wires extracted as sign-off extracts them"
@test -x "$(VIEWS_EXTRACT_EXE)" || { echo "views: no extraction program (VIEWS_EXTRACT_EXE)"; exit 1; }
EXTRACT_DEF=$(2)/6_final.def EXTRACT_SPEF=$(FLOW_BUILD)/objects/asap7/veena_ppe/$(5)/views_clock.spef \
	  $(3) OPENROAD_EXE=$(VIEWS_EXTRACT_EXE) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=views_extract >/dev/null
@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_VARIANT=$(5) \
	  CLOCK_REPORT_SPEF=$(FLOW_BUILD)/objects/asap7/veena_ppe/$(5)/views_clock.spef >/dev/null
@set -e; for corner in $(CLOCK_REPORT_CORNERS); do \
	  cp $(FLOW_BUILD)/reports/asap7/veena_ppe/$(5)/clock_6_final_$$corner.rpt $(1)/veena_ppe_clock_$$corner.rpt; \
	done
$(PYTHON) scripts/views_summary.py --level $(6) --report $(VIEWS_SIGNOFF_DIR)/$(6)/report.json \
	  --def $(2)/6_final.def --gds $(2)/6_final.gds \
	  --clock-reports $(foreach c,$(CLOCK_REPORT_CORNERS),$(1)/veena_ppe_clock_$(c).rpt) --out $(1)/veena_ppe_summary.txt
@for view in $(VIEW_FILES); do \
	  test -s $(1)/$$view || { echo "views: $$view is missing"; exit 1; }; \
	done
endef

views: views-base views-eco views-ddr4800 views-ddr4800-eco views-metal-eco

# Views of the part's own layout, in build/ddr4800 for the faster part
views-base: $(STAMPS)/final.done
	$(call revision_views,$(HANDOFF)/$(PART),$(RESULTS),$(ORFS),$(MODE_SDCS),base,$(PART_LEVEL))
	@ls -l $(HANDOFF)/$(PART)

views-ddr4800:
	$(MAKE) --no-print-directory PART=ddr4800 views-base

views-ddr4800-eco:
	$(MAKE) --no-print-directory PART=ddr4800 views-eco

views-eco: $(STAMPS)/eco.done
	$(call revision_views,$(HANDOFF)/$(ECO_NAME),$(ECO_RESULTS),$(ECO_ORFS),$(ECO_FUNC_SDC) $(ECO_SHIFT_SDC),eco,$(PART_LEVEL)_eco)
	@mkdir -p $(HANDOFF)/$(ECO_NAME)/eco
	cp eco/*.tcl eco/*.py $(ECO_SETTINGS) $(HANDOFF)/$(ECO_NAME)/eco/
	@ls -l $(HANDOFF)/$(ECO_NAME) $(HANDOFF)/$(ECO_NAME)/eco

# The metal ECO's views, with its lists of changed masks (from the GDS,
# layer by layer, and from the DEF, net by net) and of spare cells used
views-metal-eco: $(STAMPS)/metal_eco.done
	$(call revision_views,$(HANDOFF)/veena_ppe_metal_eco,$(METAL_RESULTS),$(METAL_ORFS),$(MODE_SDCS),metal_eco,veena_ppe_metal_eco)
	[ $(METAL_REPORTS)/metal_masks_gds.txt -nt $(STAMPS)/metal_eco.done ] || $(MAKE) --no-print-directory metal-eco-mask-diff
	cp $(METAL_REPORTS)/metal_masks_gds.txt $(METAL_REPORTS)/metal_masks.txt $(METAL_REPORTS)/metal_spares.txt \
	  $(HANDOFF)/veena_ppe_metal_eco/
	@ls -l $(HANDOFF)/veena_ppe_metal_eco

# Checks on the globally placed design, as run in CI
ci-flow: $(addprefix check-mode-,$(MODES))
	$(PYTHON) scripts/check_floorplan.py --part $(PART) --def $(VIEWS)/3_3_place_gp.def \
	  --settings $(VIEWS)/3_3_place_gp.settings.json --chains $(SCAN_STITCH_FILE)
	$(PYTHON) scripts/check_floorplan.py --part $(PART) --def $(VIEWS)/3_3_place_gp.def \
	  --settings $(VIEWS)/3_3_place_gp.settings.json --chains $(SCAN_STITCH_FILE) --selftest

# The same checks run on the legal placement with CHECK_STAGE=3_place
CHECK_STAGE ?= 3_3_place_gp
check-mode-%: $(STAMPS)/global_place.done
	@echo "Constraint and supply checks of $(CHECK_STAGE) in mode $*"
	CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb CHECK_MODE=$* \
	  CHECK_SDC=$(abspath $(filter %_$*.sdc,$(MODE_SDCS))) CHECK_REPORT=$(VIEWS)/$(CHECK_STAGE)_checks_$*.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=$(CHECK_STAGE)_checks_$*

# Floorplan and scan check on the legal placement
check-place: $(STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py --part $(PART) --stage placed --def $(VIEWS)/3_place.def \
	  --settings $(VIEWS)/3_place.settings.json --chains $(SCAN_STITCH_FILE)

# Pictures of the placed and the routed layout
picture: picture-placed picture-routed
picture-placed: $(STAMPS)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(VIEWS)/3_place.def \
	  PICTURE_SETTINGS=$(VIEWS)/3_place.settings.json PICTURE_PNG=$(VIEWS)/veena_ppe_placed.png \
	  $(PICTURE_EXE) -no_init -no_splash -gui flow/picture.tcl
	@test -s $(VIEWS)/veena_ppe_placed.png && echo "Picture: $(VIEWS)/veena_ppe_placed.png"

picture-eco: $(STAMPS)/eco.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	  PICTURE_SETTINGS=$(VIEWS)/3_place.settings.json PICTURE_PNG=$(VIEWS)/veena_ppe_eco_routed.png \
	  $(PICTURE_EXE) -no_init -no_splash -gui flow/views_picture.tcl
	@test -s $(VIEWS)/veena_ppe_eco_routed.png && echo "Picture: $(VIEWS)/veena_ppe_eco_routed.png"

picture-routed: $(STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def \
	  PICTURE_SETTINGS=$(VIEWS)/3_place.settings.json PICTURE_PNG=$(VIEWS)/veena_ppe_routed.png \
	  $(PICTURE_EXE) -no_init -no_splash -gui flow/views_picture.tcl
	@test -s $(VIEWS)/veena_ppe_routed.png && echo "Picture: $(VIEWS)/veena_ppe_routed.png"

# The register unit's corner, where the patch's spare cells and nets lie, in um
METAL_CORNER_AREA = 5 94 57 123
picture-metal-eco: $(STAMPS)/metal_eco.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_RESULTS)/6_final.def \
	  PICTURE_SETTINGS=$(VIEWS)/3_place.settings.json PICTURE_NETS=$(METAL_REPORTS)/metal_nets.txt \
	  PICTURE_PNG=$(VIEWS)/veena_ppe_metal_eco_routed.png \
	  PICTURE_CORNER_PNG=$(VIEWS)/veena_ppe_metal_eco_corner.png PICTURE_CORNER_AREA="$(METAL_CORNER_AREA)" \
	  $(PICTURE_EXE) -no_init -no_splash -gui flow/metal_picture.tcl
	@test -s $(VIEWS)/veena_ppe_metal_eco_routed.png && echo "Picture: $(VIEWS)/veena_ppe_metal_eco_routed.png"
	@test -s $(VIEWS)/veena_ppe_metal_eco_corner.png && echo "Picture: $(VIEWS)/veena_ppe_metal_eco_corner.png"

# Sign-off of the five configurations with the own checks of every layout,
# as steps of the release schedule (see "Release run schedule" in the
# backend guide). RELEASE_SCHEDULE_ARGS=--dry-run prints the planned
# schedule and runs nothing.
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
SIGNOFF_ARGS ?=
RELEASE_DIR ?= $(BUILD_DIR)/release
RELEASE_SCHEDULE_ARGS ?=
signoff:
	@mkdir -p $(BUILD_DIR) $(SIGNOFF_DIR)
	$(PYTHON) scripts/release_schedule.py run --record $(RELEASE_DIR) $(RELEASE_SCHEDULE_ARGS) \
	  --set build=$(abspath $(BUILD_DIR)) --set signoff_dir=$(abspath $(SIGNOFF_DIR)) --set signoff_args='$(SIGNOFF_ARGS)'

# The faster part's layout and ECO revision, in their own build folder
ddr4800-final:
	$(MAKE) --no-print-directory PART=ddr4800 final

ddr4800-eco:
	$(MAKE) --no-print-directory PART=ddr4800 eco

# Design descriptions of the four sign-off levels, from the tables of one script
.PHONY: design-descriptions design-descriptions-check
design-descriptions:
	$(PYTHON) scripts/design_descriptions.py

design-descriptions-check:
	$(PYTHON) scripts/design_descriptions.py --check

clean-flow:
	rm -rf $(FLOW_BUILD)

# Murphi models of the tracker's ordering rules, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD_DIR))/model

include scripts/checks.mk
include ci.mk
include tools/eco.mk
include eco/metal_patch.mk
include tools/held_route.mk
include tools/metal_eco.mk
