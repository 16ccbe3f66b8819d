# Simulator for the scan shift and reset checks

SIMULATOR ?= poppy

# Four-state runs of a file list; {files}, {top} and {seed} are filled in by the scripts
RTL_SIM_COMMAND ?= $(SIMULATOR) sim -f {files} --top {top} --seed {seed}

# Gate-level runs leave out the cell models' timing blocks
GATE_SIM_COMMAND ?= $(SIMULATOR) sim -nospecify -f {files} --top {top} --seed {seed}

# Runs from a random start state of the design's top module {dut}, which two-state mode draws from the seed
RANDOM_START_SIM_COMMAND ?= $(SIMULATOR) sim -f {files} --top {top} --seed {seed} --two-state=random:{seed} --two-state-module {dut}
