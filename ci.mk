# Continuous integration

CI_DIR = build/ci
CI_CORES ?= 15
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
PLACED_VIEW = $(VIEWS)/3_3_place_gp
DDR4800_SYNTH_NETLIST = $(abspath build/ddr4800/synth/veena_ppe.v)

# Early runs of the base on its globally placed DEF, of the ECO revisions
# and the DDR5-4800 speed grade on their parts' synthesized netlists, and
# of the metal ECO on its patched RTL's netlist
EARLY_LEVELS = veena_ppe veena_ppe_eco veena_ppe_ddr4800 veena_ppe_ddr4800_eco veena_ppe_metal_eco
EARLY_LAYOUT_veena_ppe = $(PLACED_VIEW).def
EARLY_LAYOUT_veena_ppe_eco = $(SYNTH_NETLIST)
EARLY_LAYOUT_veena_ppe_ddr4800 = $(DDR4800_SYNTH_NETLIST)
EARLY_LAYOUT_veena_ppe_ddr4800_eco = $(DDR4800_SYNTH_NETLIST)
EARLY_LAYOUT_veena_ppe_metal_eco = $(METAL_SYNTH_NETLIST)

# Threads of each step, given for 15 cores and scaled to CI_CORES, at
# least one. Synthesis gets one, because it kept 1.06 cores busy when it
# had four. The unit benches build with two threads and the equivalence job
# runs on four, as their own settings give.
ci_threads = $(shell echo $$(( ($(1) * $(CI_CORES) + 7) / 15 > 0 ? ($(1) * $(CI_CORES) + 7) / 15 : 1 )))
CI_THREADS_MODEL = 1
CI_THREADS_UNITS = 2
CI_THREADS_FUNCTION := $(call ci_threads,8)
CI_THREADS_FUNCTION_METAL := $(call ci_threads,2)
CI_THREADS_SYNTH = 1
CI_THREADS_PLACE := $(call ci_threads,4)
CI_THREADS_PLACE_CHECKS := $(call ci_threads,2)
CI_THREADS_EQUIVALENCE = 4
CI_THREADS_EARLY := $(call ci_threads,3)
EARLY_THREADS_veena_ppe := $(call ci_threads,6)

# Steps in order of priority, each with its threads, the steps whose
# results it reads and the steps that it only waits for, all of which come
# before it. The base's early run on its placed design ends the longest
# chain, so the other early runs wait for the placement and leave that run
# its threads when it starts. The metal ECO's function checks take two
# threads, so that the placement finds its four when synthesis ends.
CI_PLAN = \
  synth:$(CI_THREADS_SYNTH):: \
  synth-ddr4800:$(CI_THREADS_SYNTH):: \
  metal-patch:1:: \
  synth-metal:$(CI_THREADS_SYNTH):metal-patch: \
  place:$(CI_THREADS_PLACE):synth: \
  early-veena_ppe:$(EARLY_THREADS_veena_ppe):place: \
  function:$(CI_THREADS_FUNCTION):: \
  equivalence:$(CI_THREADS_EQUIVALENCE):place: \
  early-veena_ppe_eco:$(CI_THREADS_EARLY):synth:place \
  early-veena_ppe_ddr4800:$(CI_THREADS_EARLY):synth-ddr4800:place \
  early-veena_ppe_ddr4800_eco:$(CI_THREADS_EARLY):synth-ddr4800:place \
  early-veena_ppe_metal_eco:$(CI_THREADS_EARLY):synth-metal:place \
  function-metal-eco:$(CI_THREADS_FUNCTION_METAL):metal-patch: \
  place-checks:$(CI_THREADS_PLACE_CHECKS):place: \
  units:$(CI_THREADS_UNITS):: \
  model:$(CI_THREADS_MODEL)::

.PHONY: ci ci-model ci-units ci-function ci-synth ci-synth-ddr4800 ci-place ci-place-checks ci-equivalence \
  ci-metal-patch ci-synth-metal ci-function-metal-eco \
  ci-layout ci-early $(addprefix ci-early-,$(EARLY_LEVELS))

# Start each step as soon as the steps before it allow and its threads fit
# into CI_CORES beside the running ones. A step whose input failed is not
# run and counts as failed. Each step's start, end, time and peak memory
# are printed as it ends and again in a table at the end.
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); \
	ci_start=$$(date +%s); free=$(CI_CORES); running=0; \
	declare -A threads needs after state step_of; order=(); \
	for entry in $(CI_PLAN); do \
	  IFS=: read -r name count wanted waits <<< "$$entry"; \
	  order+=("$$name"); needs[$$name]="$${wanted//,/ }"; after[$$name]="$${waits//,/ }"; state[$$name]=waiting; \
	  threads[$$name]=$$(( count < $(CI_CORES) ? count : $(CI_CORES) )); \
	done; \
	echo "ci: $${#order[@]} steps on $(CI_CORES) cores, started at $$(date +%T), logs in $(CI_DIR)"; \
	run_step() { \
	  local name=$$1 log=$(CI_DIR)/ci-$$1.log start end status result peak; \
	  start=$$(date +%s); \
	  echo "ci: ci-$$name started at $$(date -d @$$start +%T), threads: $${threads[$$name]}"; \
	  $(MAKE) --no-print-directory ci-$$name >$$log 2>&1 & local run=$$!; \
	  $(PYTHON) scripts/peak_memory.py --pid $$run --interval 2 --out $(CI_DIR)/ci-$$name.memory >/dev/null 2>&1 & \
	  local sampler=$$!; \
	  wait $$run; status=$$?; end=$$(date +%s); wait $$sampler; \
	  peak=$$(sed -n 's/^peak \([0-9.]*\) GiB.*/\1 GiB/p' $(CI_DIR)/ci-$$name.memory 2>/dev/null); \
	  if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	  echo "$$name|$${threads[$$name]}|$$start|$$end|$$result|$${peak:-not measured}" >>$(CI_DIR)/results.txt; \
	  echo "ci: ci-$$name $$result at $$(date -d @$$end +%T) after $$((end - start)) s, peak $${peak:-not measured}"; \
	  return $$status; \
	}; \
	while :; do \
	  for name in "$${order[@]}"; do \
	    [ "$${state[$$name]}" = waiting ] || continue; \
	    ready=1; \
	    for need in $${needs[$$name]}; do \
	      case "$${state[$$need]}" in \
	        passed) ;; \
	        failed|skipped) ready=0; state[$$name]=skipped; \
	          echo "$$name|$${threads[$$name]}|||not run, ci-$$need failed|" >>$(CI_DIR)/results.txt; \
	          echo "ci: ci-$$name not run, because ci-$$need failed"; break ;; \
	        *) ready=0 ;; \
	      esac; \
	    done; \
	    for need in $${after[$$name]}; do \
	      case "$${state[$$need]}" in waiting|running) ready=0 ;; esac; \
	    done; \
	    if [ $$ready -eq 1 ] && [ $${threads[$$name]} -le $$free ]; then \
	      run_step $$name & step_of[$$!]=$$name; state[$$name]=running; \
	      free=$$((free - threads[$$name])); running=$$((running + 1)); \
	    fi; \
	  done; \
	  [ $$running -gt 0 ] || break; \
	  wait -n -p finished; status=$$?; name=$${step_of[$$finished]:-}; \
	  [ -n "$$name" ] || { echo "ci: a step ended that was not started here"; exit 1; }; \
	  if [ $$status -eq 0 ]; then state[$$name]=passed; else state[$$name]=failed; fi; \
	  free=$$((free + threads[$$name])); running=$$((running - 1)); \
	done; \
	for name in "$${order[@]}"; do \
	  if [ "$${state[$$name]}" = waiting ]; then \
	    echo "$$name|$${threads[$$name]}|||not run|" >>$(CI_DIR)/results.txt; state[$$name]=skipped; \
	  fi; \
	done; \
	ci_end=$$(date +%s); clock() { printf '%d:%02d' $$(( ($$1 - ci_start) / 60 )) $$(( ($$1 - ci_start) % 60 )); }; \
	for name in "$${order[@]}"; do \
	  if [ "$${state[$$name]}" = failed ]; then echo "ci: last lines of ci-$$name"; tail -n 30 $(CI_DIR)/ci-$$name.log; fi; \
	done; \
	echo "ci: steps, with start and end after the start at $$(date -d @$$ci_start +%T)"; \
	printf '%-30s %7s %7s %7s %8s %12s  %s\n' step threads start end time peak result; \
	grep -v '^[^|]*|[^|]*||' $(CI_DIR)/results.txt | sort -t'|' -k3,3n | \
	while IFS='|' read -r name count start end result peak; do \
	  printf '%-30s %7s %7s %7s %6d s %12s  %s\n' ci-$$name $$count $$(clock $$start) $$(clock $$end) \
	    $$((end - start)) "$$peak" "$$result"; \
	done; \
	grep '^[^|]*|[^|]*||' $(CI_DIR)/results.txt | while IFS='|' read -r name count start end result peak; do \
	  printf '%-30s %7s %7s %7s %8s %12s  %s\n' ci-$$name $$count - - - - "$$result"; \
	done; \
	passed=$$(grep -c '|passed|' $(CI_DIR)/results.txt); total=$${#order[@]}; \
	echo "ci: $$passed of $$total steps passed, $$((total - passed)) failed or not run, in $$((ci_end - ci_start)) s ($$(clock $$ci_end)) on $(CI_CORES) cores"; \
	test $$passed -eq $$total

# Reference model self-tests, and the design descriptions against their generator
ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) scripts/design_descriptions.py --check

# Unit benches of the RTL writers
ci-units:
	@set -e; for bench in tests/unit/*/run.sh; do echo "unit bench $$bench"; bash $$bench; done

# Bench, design and lock through the sign-off command
ci-function:
	signoff run signoff/veena_ppe.toml --only $(CI_SIGNOFF_ONLY) -j $(CI_THREADS_FUNCTION) --out $(CI_DIR)/signoff_function

# The metal ECO's bench and design checks on its own configuration, which
# names the patched copies of the RTL and the testbench
ci-function-metal-eco:
	signoff run signoff/veena_ppe_metal_eco.toml --only design,bench -j $(CI_THREADS_FUNCTION_METAL) \
	  --out $(CI_DIR)/signoff_function_metal_eco

# Synthesis of each part. The steps after it take the netlist as it is
# (make -o), so that two of them running at once never test the synthesis
# inputs together.
ci-synth:
	$(MAKE) --no-print-directory synth NUM_CORES=$(CI_THREADS_SYNTH)

ci-synth-ddr4800:
	$(MAKE) --no-print-directory synth PART=ddr4800 NUM_CORES=$(CI_THREADS_SYNTH)

# The metal ECO's patched copies of the RTL and the testbench, which fail
# on a patch that no longer applies exactly, and the patched RTL's netlist
ci-metal-patch:
	$(MAKE) --no-print-directory metal-rtl metal-tb

ci-synth-metal:
	$(MAKE) --no-print-directory -o $(METAL_DIR)/rtl.done metal-synth NUM_CORES=$(CI_THREADS_SYNTH)

# The base's flow through global placement, then its constraint, supply
# and floorplan checks, the two modes side by side where it has two threads
ci-place:
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) global_place NUM_CORES=$(CI_THREADS_PLACE)

ci-place-checks:
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) -j $(CI_THREADS_PLACE_CHECKS) ci-flow NUM_CORES=1

# The last netlist of that flow against the RTL, on the threads that the
# equivalence settings give
ci-equivalence:
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) equivalence NETLIST=$(PLACED_VIEW).v

# Constraints of a level in every mode and corner, the base's with the
# taps of its placed design
$(addprefix ci-early-,$(EARLY_LEVELS)): ci-early-%:
	@test -s $(EARLY_LAYOUT_$*) || { echo "early run of $*: $(EARLY_LAYOUT_$*) is missing"; exit 1; }
	signoff run signoff/$*.toml --early $(EARLY_LAYOUT_$*) -j $(or $(EARLY_THREADS_$*),$(CI_THREADS_EARLY)) \
	  --out $(CI_DIR)/early_$*

# The layout steps and the early runs one after another, for use by hand
ci-layout:
	$(MAKE) --no-print-directory ci-synth
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory ci-place-checks
	$(MAKE) --no-print-directory ci-synth-ddr4800
	$(MAKE) --no-print-directory ci-metal-patch
	$(MAKE) --no-print-directory ci-synth-metal

ci-early: $(addprefix ci-early-,$(EARLY_LEVELS))
