# Own sign-off checks

include tools/checks_tools.mk

OWN_CHECKS_DIR = $(abspath $(BUILD_DIR))/own_checks
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_DEF ?= $(RESULTS)/6_final.def
LAYOUT_SETTINGS ?= $(VIEWS)/3_place.settings.json

.PHONY: scan-sim reset-xcheck reset-random-start check-targets own-checks own-checks-selftest eco-own-checks eco-scan-sim \
  eco-reset-xcheck eco-clock-report eco-reset-random-start eco-reset-random-start-selftest \
  reset-sweep reset-sweep-selftest

# The faster part also sweeps its resets over every clk cycle at 833 ps
own-checks: scan-sim reset-xcheck reset-random-start check-targets $(if $(filter ddr4800,$(PART)),reset-sweep)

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
