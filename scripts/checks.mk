# Own sign-off checks

include tools/checks_tools.mk

OWN_CHECKS_DIR = $(abspath $(BUILD_DIR))/own_checks
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_DEF ?= $(RESULTS)/6_final.def
LAYOUT_SETTINGS ?= $(VIEWS)/3_place.settings.json

.PHONY: scan-sim reset-xcheck reset-random-start check-targets own-checks own-checks-selftest eco-own-checks eco-scan-sim \
  eco-reset-xcheck eco-clock-report eco-reset-random-start eco-reset-random-start-selftest \
  reset-sweep reset-sweep-selftest spare-report spare-report-selftest metal-eco-own-checks metal-eco-scan-sim \
  metal-eco-reset-xcheck metal-eco-reset-random-start metal-eco-check-targets metal-eco-check-targets-selftest metal-eco-mask-diff \
  metal-eco-spare-report metal-eco-spare-report-selftest metal-eco-clock-report metal-eco-mask-diff-selftest \
  metal-eco-connectivity metal-eco-connectivity-selftest metal-base-checksum layout-checksum-selftest

# The faster part also sweeps its resets over every clk cycle at 833 ps
own-checks: scan-sim reset-xcheck reset-random-start check-targets spare-report $(if $(filter ddr4800,$(PART)),reset-sweep)

# Shift a pattern through every chain of the routed netlist
scan-sim: $(STAMPS)/final.done
	@echo "Scan shift simulation of $(FINAL_NETLIST)"
	GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' $(PYTHON) scripts/scan_shift_sim.py \
	  --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS_FILE) \
	  --platform-dir $(PLATFORM_DIR) --work $(OWN_CHECKS_DIR)/scan_sim

# Four-state reset run on the RTL and the synthesized netlist
reset-xcheck: $(SYNTH_NETLIST)
	@echo "Reset X check of the RTL and $(SYNTH_NETLIST)"
	RTL_SIM_COMMAND='$(RTL_SIM_COMMAND)' GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' \
	  $(PYTHON) scripts/reset_xcheck.py --netlist $(SYNTH_NETLIST) \
	  --platform-dir $(PLATFORM_DIR) --work $(OWN_CHECKS_DIR)/reset_xcheck

# reset_both on the RTL from random start states
reset-random-start:
	@echo "Random start check of reset_both on the RTL"
	RANDOM_START_SIM_COMMAND='$(RANDOM_START_SIM_COMMAND)' $(PYTHON) scripts/reset_random_start.py \
	  --work $(OWN_CHECKS_DIR)/reset_random_start

# DDR5-4800 resets at their minimum length in every clk cycle of a bridge
# transfer and of a page end, on that part's RTL whatever PART is
RESET_SWEEP_DESIGN = design_ddr4800.json

reset-sweep:
	@echo "Reset sweep of the RTL of $(RESET_SWEEP_DESIGN)"
	RESET_SWEEP_SIM_COMMAND='$(RESET_SWEEP_SIM_COMMAND)' RESET_SWEEP_DEFINE='$(RESET_SWEEP_DEFINE)' \
	  $(PYTHON) scripts/reset_sweep.py --design $(RESET_SWEEP_DESIGN) --work $(OWN_CHECKS_DIR)/reset_sweep

# The sweep must fail on broken copies of the RTL and on a sweep with a cycle left out
reset-sweep-selftest:
	RESET_SWEEP_SIM_COMMAND='$(RESET_SWEEP_SIM_COMMAND)' RESET_SWEEP_DEFINE='$(RESET_SWEEP_DEFINE)' \
	  $(PYTHON) scripts/reset_sweep.py --selftest --design $(RESET_SWEEP_DESIGN) --work $(OWN_CHECKS_DIR)/reset_sweep

# Utilization, outline, SLVT share, pins, full scan and clock gates of the routed layout
check-targets: $(STAMPS)/final.done
	@echo "Target check of $(FINAL_DEF)"
	$(PYTHON) scripts/check_targets.py --part $(PART) --def $(FINAL_DEF) \
	  --settings $(LAYOUT_SETTINGS) --chains $(SCAN_CHAINS_FILE)

# Spare cells by kind and island, and each spare flop's clock root, leaf
# and chain, from the routed layout
SPARE_REPORT_ARGS = --part $(PART) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS_FILE) \
  --settings $(LAYOUT_SETTINGS)
spare-report: $(STAMPS)/final.done
	@echo "Spare report of $(FINAL_DEF)"
	$(PYTHON) scripts/spare_report.py $(SPARE_REPORT_ARGS) --report $(OWN_CHECKS_DIR)/spare_report.txt

spare-report-selftest: $(STAMPS)/final.done
	$(PYTHON) scripts/spare_report.py $(SPARE_REPORT_ARGS) --selftest

# Each check must fail on broken copies of its inputs
own-checks-selftest: $(STAMPS)/final.done $(SYNTH_NETLIST)
	GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' $(PYTHON) scripts/scan_shift_sim.py --selftest \
	  --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS_FILE) \
	  --platform-dir $(PLATFORM_DIR) --work $(OWN_CHECKS_DIR)/scan_sim
	RTL_SIM_COMMAND='$(RTL_SIM_COMMAND)' $(PYTHON) scripts/reset_xcheck.py --selftest \
	  --work $(OWN_CHECKS_DIR)/reset_xcheck
	RANDOM_START_SIM_COMMAND='$(RANDOM_START_SIM_COMMAND)' $(PYTHON) scripts/reset_random_start.py --selftest \
	  --work $(OWN_CHECKS_DIR)/reset_random_start
	$(PYTHON) scripts/check_targets.py --selftest --part $(PART) --def $(FINAL_DEF) \
	  --settings $(LAYOUT_SETTINGS) --chains $(SCAN_CHAINS_FILE)
	$(PYTHON) scripts/spare_report.py $(SPARE_REPORT_ARGS) --selftest

# The ECO revision's own checks: scan shift, the four-state reset check
# and reset_both from random start states on its routed netlist, its
# targets, its clock report with the hold buffers by class, and its
# disturbed share
eco-own-checks: eco-scan-sim eco-reset-xcheck eco-reset-random-start eco-check-targets eco-clock-report eco-report

eco-reset-xcheck: $(STAMPS)/eco.done
	@echo "Reset X check of the RTL and $(ECO_RESULTS)/6_final.v"
	RTL_SIM_COMMAND='$(RTL_SIM_COMMAND)' GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' \
	  $(PYTHON) scripts/reset_xcheck.py --netlist $(ECO_RESULTS)/6_final.v --stitched \
	  --platform-dir $(PLATFORM_DIR) --work $(OWN_CHECKS_DIR)/eco_reset_xcheck

eco-scan-sim: $(STAMPS)/eco.done
	@echo "Scan shift simulation of $(ECO_RESULTS)/6_final.v"
	GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' $(PYTHON) scripts/scan_shift_sim.py \
	  --netlist $(ECO_RESULTS)/6_final.v --chains $(SCAN_CHAINS_FILE) \
	  --platform-dir $(PLATFORM_DIR) --work $(OWN_CHECKS_DIR)/eco_scan_sim

# reset_both on the RTL and the ECO revision's routed netlist from random start states
eco-reset-random-start: $(STAMPS)/eco.done
	@echo "Random start check of reset_both on the RTL and $(ECO_RESULTS)/6_final.v"
	RANDOM_START_SIM_COMMAND='$(RANDOM_START_SIM_COMMAND)' RANDOM_START_GATE_SIM_COMMAND='$(RANDOM_START_GATE_SIM_COMMAND)' \
	  $(PYTHON) scripts/reset_random_start.py --netlist $(ECO_RESULTS)/6_final.v --jobs 4 \
	  --platform-dir $(PLATFORM_DIR) --work $(OWN_CHECKS_DIR)/eco_reset_random_start

# Random start self-test with its netlist cases on the ECO revision's routed netlist
eco-reset-random-start-selftest: $(STAMPS)/eco.done
	RANDOM_START_SIM_COMMAND='$(RANDOM_START_SIM_COMMAND)' RANDOM_START_GATE_SIM_COMMAND='$(RANDOM_START_GATE_SIM_COMMAND)' \
	  GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' $(PYTHON) scripts/reset_random_start.py --selftest \
	  --netlist $(ECO_RESULTS)/6_final.v --jobs 4 --platform-dir $(PLATFORM_DIR) \
	  --work $(OWN_CHECKS_DIR)/eco_reset_random_start_selftest

# The metal ECO's own checks on its routed netlist and layout. The scan
# shift, reset and random start checks read the metal ECO's design
# description, so that they compile the patched RTL and testbench, and the
# chains are the base's, which the ECO leaves as they are.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
METAL_DESIGN ?= design_metal_eco.json
METAL_CONFIG ?= signoff/veena_ppe_metal_eco.toml
METAL_DESIGN_ARGS = --design $(METAL_DESIGN) --config $(METAL_CONFIG)
METAL_CHECKS_DIR = $(OWN_CHECKS_DIR)/metal_eco

# Layers that the ECO may change in the DEF. M1 is listed although its
# mask stays as drawn: the DEF compare files a via under both its metal
# layers and its cut, and every new spare output and every cut adds or
# removes a V1 via with its M1 enclosure inside the cell pin. The GDS mask
# diff shows M1 unchanged. The target check fails any change from V4 up
# whatever this list says.
METAL_ALLOWED_LAYERS ?= M1 V1 M2 V2 M3 V3 M4

metal-eco-own-checks: metal-eco-scan-sim metal-eco-reset-xcheck metal-eco-reset-random-start metal-eco-check-targets \
  metal-eco-spare-report metal-eco-clock-report metal-eco-mask-diff metal-eco-mask-diff-selftest \
  metal-eco-connectivity metal-eco-connectivity-selftest

# Masks of the metal ECO's GDS against the base's, layer by layer
metal-eco-mask-diff: $(STAMPS)/metal_eco.done
	@echo "Masks of $(METAL_RESULTS)/6_final.gds against $(RESULTS)/6_final.gds"
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed $(METAL_ECO_MASKS) | tee $(METAL_REPORTS)/metal_masks_gds.txt

# The diff must fail on a copy of the ECO's GDS with one M5 shape moved
metal-eco-mask-diff-selftest: $(STAMPS)/metal_eco.done
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed $(METAL_ECO_MASKS) \
	  --selftest --work $(METAL_CHECKS_DIR)/mask_diff_selftest

# Every shape and pin of each changed net traced from its driver, with the
# stubs that the cuts leave and their switching power at 1.0 GHz
CONNECTIVITY_ARGS = --def $(METAL_RESULTS)/6_final.def --nets $(METAL_REPORTS)/metal_nets.txt \
  --settings $(LAYOUT_SETTINGS) --rc $(PLATFORM_DIR)/setRC.tcl --design $(METAL_DESIGN)
metal-eco-connectivity: $(STAMPS)/metal_eco.done
	@echo "Connectivity of the changed nets in $(METAL_RESULTS)/6_final.def"
	$(PYTHON) scripts/net_connectivity.py $(CONNECTIVITY_ARGS) | tee $(METAL_REPORTS)/metal_connectivity.txt

# The trace must fail on copies with one via of a changed net removed
metal-eco-connectivity-selftest: $(STAMPS)/metal_eco.done
	$(PYTHON) scripts/net_connectivity.py $(CONNECTIVITY_ARGS) --selftest \
	  --work $(METAL_CHECKS_DIR)/connectivity_selftest

metal-eco-scan-sim: $(STAMPS)/metal_eco.done metal-tb
	@echo "Scan shift simulation of $(METAL_RESULTS)/6_final.v"
	GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' $(PYTHON) scripts/scan_shift_sim.py $(METAL_DESIGN_ARGS) \
	  --netlist $(METAL_RESULTS)/6_final.v --chains $(SCAN_CHAINS_FILE) \
	  --platform-dir $(PLATFORM_DIR) --work $(METAL_CHECKS_DIR)/scan_sim

metal-eco-reset-xcheck: $(STAMPS)/metal_eco.done metal-rtl metal-tb
	@echo "Reset X check of the patched RTL and $(METAL_RESULTS)/6_final.v"
	RTL_SIM_COMMAND='$(RTL_SIM_COMMAND)' GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' \
	  $(PYTHON) scripts/reset_xcheck.py $(METAL_DESIGN_ARGS) --netlist $(METAL_RESULTS)/6_final.v --stitched \
	  --platform-dir $(PLATFORM_DIR) --work $(METAL_CHECKS_DIR)/reset_xcheck

# reset_both on the patched RTL and the metal ECO's routed netlist from random start states
metal-eco-reset-random-start: $(STAMPS)/metal_eco.done metal-rtl metal-tb
	@echo "Random start check of reset_both on the patched RTL and $(METAL_RESULTS)/6_final.v"
	RANDOM_START_SIM_COMMAND='$(RANDOM_START_SIM_COMMAND)' RANDOM_START_GATE_SIM_COMMAND='$(RANDOM_START_GATE_SIM_COMMAND)' \
	  $(PYTHON) scripts/reset_random_start.py $(METAL_DESIGN_ARGS) --netlist $(METAL_RESULTS)/6_final.v --jobs 4 \
	  --platform-dir $(PLATFORM_DIR) --work $(METAL_CHECKS_DIR)/reset_random_start

# Targets of the layout, and its cells, nets and masks against the routed
# base, with the nets that the ECO reconnects
METAL_TARGET_ARGS = --part $(PART) --revision metal --def $(METAL_RESULTS)/6_final.def --base-def $(RESULTS)/6_final.def \
  --nets $(METAL_REPORTS)/metal_nets.txt --allowed-layers '$(METAL_ALLOWED_LAYERS)' \
  --settings $(LAYOUT_SETTINGS) --chains $(SCAN_CHAINS_FILE)
metal-eco-check-targets: $(STAMPS)/metal_eco.done
	@echo "Target check of $(METAL_RESULTS)/6_final.def against $(RESULTS)/6_final.def"
	$(PYTHON) scripts/check_targets.py $(METAL_TARGET_ARGS) --masks $(METAL_REPORTS)/metal_changed_masks.txt

metal-eco-check-targets-selftest: $(STAMPS)/metal_eco.done
	$(PYTHON) scripts/check_targets.py $(METAL_TARGET_ARGS) --selftest

# Spare cells that the ECO uses, with the nets that they now read, and
# every spare flop's clock, leaf and chain
METAL_SPARE_ARGS = --part $(PART) --revision metal --def $(METAL_RESULTS)/6_final.def \
  --netlist $(METAL_RESULTS)/6_final.v --chains $(SCAN_CHAINS_FILE) --settings $(LAYOUT_SETTINGS)
metal-eco-spare-report: $(STAMPS)/metal_eco.done
	@echo "Spare report of $(METAL_RESULTS)/6_final.def"
	$(PYTHON) scripts/spare_report.py $(METAL_SPARE_ARGS) --report $(METAL_REPORTS)/spare_report.txt

metal-eco-spare-report-selftest: $(STAMPS)/metal_eco.done
	$(PYTHON) scripts/spare_report.py $(METAL_SPARE_ARGS) --selftest

# Clock report of the routed metal ECO, as for the I/O ECO
metal-eco-clock-report: $(STAMPS)/metal_eco.done
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_VARIANT=metal_eco


# Routed DEFs against the released checksums. A name stands for a part and
# revision (base, eco, ddr4800, ddr4800-eco), and a name of the other part
# runs make again with that part. The targets read the DEF as it is and
# build nothing.
LAYOUT_CHECKSUMS = flow/layout_checksums.txt
CHECKSUM_PART_base = base
CHECKSUM_PART_eco = base
CHECKSUM_PART_ddr4800 = ddr4800
CHECKSUM_PART_ddr4800-eco = ddr4800
checksum_revision = $(if $(filter %eco,$(1)),eco,base)

layout-checksum-%:
	@$(if $(CHECKSUM_PART_$*),true,echo "layout checksum: FAIL as no layout is named $* (base eco ddr4800 ddr4800-eco)"; false)
	$(if $(filter $(CHECKSUM_PART_$*),$(PART)),$(PYTHON) scripts/layout_checksums.py check --table $(LAYOUT_CHECKSUMS) \
	  --part $(PART) --revision $(call checksum_revision,$*) \
	  --def $(if $(filter eco,$(call checksum_revision,$*)),$(ECO_RESULTS),$(RESULTS))/6_final.def, \
	  $(MAKE) --no-print-directory PART=$(CHECKSUM_PART_$*) $@)

# The metal ECO maps its patch onto the released base, so it stops before
# its first edit when the base differs
metal-base-checksum: layout-checksum-base

# The checksum must fail on a copy of the part's base DEF with one cell
# moved by one site
layout-checksum-selftest:
	$(PYTHON) scripts/layout_checksums.py selftest --table $(LAYOUT_CHECKSUMS) --part $(PART) --revision base \
	  --def $(RESULTS)/6_final.def --work $(OWN_CHECKS_DIR)/layout_checksum_selftest
