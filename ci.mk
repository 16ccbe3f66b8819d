# Continuous integration

CI_DIR = build/ci
CI_CORES ?= 8
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
PLACED_VIEW = $(VIEWS)/3_3_place_gp

.PHONY: ci ci-model ci-units ci-function ci-layout ci-equivalence ci-early

# Run every check, then print the count of passed and failed steps
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/results.txt; \
	for step in ci-model ci-units ci-function ci-layout ci-equivalence ci-early; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "pass $$step" >> $(CI_DIR)/results.txt; echo "ci: $$step passed"; \
	  else \
	    echo "fail $$step" >> $(CI_DIR)/results.txt; echo "ci: $$step FAILED, last lines:"; tail -n 30 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	passed=$$(grep -c '^pass' $(CI_DIR)/results.txt); failed=$$(grep -c '^fail' $(CI_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Reference model self-tests
ci-model:
	$(PYTHON) model/test_model.py

# Unit benches of the RTL writers
ci-units:
	@set -e; for bench in tests/unit/*/run.sh; do echo "unit bench $$bench"; bash $$bench; done

# Bench, design and lock through the sign-off command
ci-function:
	signoff run signoff/veena_ppe.toml --only $(CI_SIGNOFF_ONLY) -j $(CI_CORES) --out $(CI_DIR)/signoff_function

# Synthesis of both parts, and the base's flow through global placement with its constraint, supply and floorplan checks
ci-layout:
	$(MAKE) --no-print-directory synth NUM_CORES=$(CI_CORES)
	$(MAKE) --no-print-directory ci-flow NUM_CORES=$(CI_CORES)
	$(MAKE) --no-print-directory synth PART=ddr4800 NUM_CORES=$(CI_CORES)

# The last netlist of that flow against the RTL
ci-equivalence:
	$(MAKE) --no-print-directory equivalence NETLIST=$(PLACED_VIEW).v

# Constraints of every level in every mode and corner, side by side: the
# base's with the taps of its placed design, the ECO revision's and the
# DDR5-4800 speed grade's on their synthesized netlists
DDR4800_SYNTH_NETLIST = build/ddr4800/synth/veena_ppe.v
ci-early:
	@status=0; \
	signoff run signoff/veena_ppe.toml --early $(PLACED_VIEW).def -j $(CI_CORES) --out $(CI_DIR)/signoff_early \
	  >$(CI_DIR)/signoff_early.log 2>&1 & base=$$!; \
	signoff run signoff/veena_ppe_eco.toml --early $(SYNTH_NETLIST) -j $(CI_CORES) --out $(CI_DIR)/signoff_early_eco \
	  >$(CI_DIR)/signoff_early_eco.log 2>&1 & eco=$$!; \
	signoff run signoff/veena_ppe_ddr4800.toml --early $(DDR4800_SYNTH_NETLIST) -j $(CI_CORES) --out $(CI_DIR)/signoff_early_ddr4800 \
	  >$(CI_DIR)/signoff_early_ddr4800.log 2>&1 & ddr=$$!; \
	wait $$base || status=1; wait $$eco || status=1; wait $$ddr || status=1; \
	for level in early early_eco early_ddr4800; do echo "Early run, $$level"; cat $(CI_DIR)/signoff_$$level.log; done; \
	exit $$status
