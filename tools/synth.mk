# Synthesis and equivalence checks

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4
LANES ?=
SYNTH_DIR ?= $(abspath build)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/veena_ppe.v
SYNTH_SDC ?= $(SYNTH_DIR)/veena_ppe.sdc
MODE_SDCS ?= constraints/veena_ppe_func.sdc constraints/veena_ppe_shift.sdc
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(DESIGN_JSON)")).get("defines") or {}).items()))')

# The placed netlist may hold SLVT repair cells, RVT taps and fill, and the SRAM macros
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
LVT_LIBS = \
  $(LIBERTY_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
EQCHECK_LIBS = $(LVT_LIBS) $(subst _LVT_,_SLVT_,$(LVT_LIBS)) $(subst _LVT_,_RVT_,$(LVT_LIBS)) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28,$(LIBERTY_DIR)/$(macro).lib)
EQCHECK_DIR ?= build/eqcheck
EQCHECK_THREADS ?= 4
NETLIST ?= $(SYNTH_NETLIST)

.PHONY: synth equivalence synth-settings

synth: $(SYNTH_NETLIST)

# Note the settings and the content of every input, so that synthesis
# runs again when one of them changes, not when a checkout dates a file anew
$(SYNTH_DIR)/synth.inputs: synth-settings
	@mkdir -p $(SYNTH_DIR)
	@echo "LANES=$(LANES)$(if $(RTL_DEFINES), DEFINES=$(RTL_DEFINES))" > $@.new
	@md5sum tools/synth.tcl $(MODE_SDCS) $(DESIGN_JSON) $(RTL_FILES) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $@ $(SYNTH_SDC) $(SYNTH_DIR)/stages
	@echo "synth: veena_ppe, log in $(SYNTH_DIR)/synth.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$@ SYNTH_SDC=$(SYNTH_SDC) \
	  RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" MODE_SDCS="$(MODE_SDCS)" LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; echo "synth: failed"; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@! grep -h "SDC-002" $(SYNTH_DIR)/synth.log || { echo "synth: a constraint was not applied"; exit 1; }
	@test -s $@ && test -s $(SYNTH_SDC) || { echo "synth: netlist or constraints missing"; exit 1; }

# The checker refuses links and inputs in its own folder, so it runs in the real folder with inputs in in/
equivalence: $(NETLIST) $(SYNTH_NETLIST)
	@set -e; \
	work=$$(realpath -m $(EQCHECK_DIR)); \
	rm -rf $$work; mkdir -p $$work/in; \
	echo "eqcheck: reference from the RTL"; \
	gatesyn ref --top veena_ppe $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  $(if $(LANES),-G LANES=$(LANES)) $(addprefix -D ,$(RTL_DEFINES)) --findings $$work/in/reference.findings -o $$work/in/reference.v $(RTL_FILES) \
	  > $$work/reference.log 2>&1 || { tail -n 20 $$work/reference.log; exit 1; }; \
	python3 tools/eqcheck/remove_port.py veena_ppe scan_out $(NETLIST) $$work/in/netlist.v; \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	libraries=""; for library in $(EQCHECK_LIBS); do libraries="$$libraries'$$(realpath -e $$library)', "; done; \
	sed -e "s|@LIBERTY_FILES@|$${libraries%, }|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  tools/eqcheck/veena_ppe.yaml > $$work/job.yaml; \
	echo "eqcheck: $(NETLIST) against the RTL in $$work"; \
	cd $$work; status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; \
	echo "eqcheck: exit $$status"; exit $$status
