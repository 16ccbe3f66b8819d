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

# Reference model self-tests, and the design descriptions against their generator
ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) scripts/design_descriptions.py --check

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
# base's with the taps of its placed design, the ECO revisions' and the
# DDR5-4800 speed grade's on their parts' synthesized netlists
DDR4800_SYNTH_NETLIST = build/ddr4800/synth/veena_ppe.v
EARLY_RUNS = veena_ppe:$(PLACED_VIEW).def veena_ppe_eco:$(SYNTH_NETLIST) \
  veena_ppe_ddr4800:$(DDR4800_SYNTH_NETLIST) veena_ppe_ddr4800_eco:$(DDR4800_SYNTH_NETLIST)
ci-early:
	@status=0; pids=""; \
	for run in $(EARLY_RUNS); do \
	  level=$${run%%:*}; layout=$${run#*:}; \
	  signoff run signoff/$$level.toml --early $$layout -j $(CI_CORES) --out $(CI_DIR)/early_$$level \
	    >$(CI_DIR)/early_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(EARLY_RUNS); do \
	  level=$${run%%:*}; echo "Early run of $$level"; cat $(CI_DIR)/early_$$level.log; \
	done; \
	exit $$status
