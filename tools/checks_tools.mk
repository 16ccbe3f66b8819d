# Simulator for the scan shift and reset checks

SIMULATOR ?= poppy

# Four-state runs of a file list; {files}, {top} and {seed} are filled in by the scripts
RTL_SIM_COMMAND ?= $(SIMULATOR) sim -f {files} --top {top} --seed {seed}

# Gate-level runs leave out the cell models' timing blocks
GATE_SIM_COMMAND ?= $(SIMULATOR) sim -nospecify -f {files} --top {top} --seed {seed}

# Runs from a random start state of the design's top module {dut}, which two-state mode draws from the seed
RANDOM_START_SIM_COMMAND ?= $(SIMULATOR) sim -f {files} --top {top} --seed {seed} --two-state=random:{seed} --two-state-module {dut}

# Reset sweep of the DDR5-4800 speed grade on four threads; each define of the
# design description is passed as one option with {name} and {value} filled in
RESET_SWEEP_SIM_COMMAND ?= $(SIMULATOR) sim --threads 4 --build-threads 4 -f {files} --top {top} --seed {seed}
RESET_SWEEP_DEFINE ?= -D{name}={value}

# Netlist runs from a random start state: two-state mode draws the cells' flop state and the RAM words of {dut}; one thread a run, since the script runs seeds side by side
RANDOM_START_GATE_SIM_COMMAND ?= $(SIMULATOR) sim -nospecify --threads 1 -f {files} --top {top} --seed {seed} --two-state=random:{seed} --two-state-module {dut}
