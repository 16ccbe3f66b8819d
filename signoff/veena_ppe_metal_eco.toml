include = "signoff/veena_ppe.limits.toml"

# The metal ECO's design description names the patched copies of the RTL
# and the testbench that make writes into build/metal_eco. Both are written
# by scripts/design_descriptions.py.
design = "design_metal_eco.json"

# Metal ECO results, from the project's root. The patched RTL is the
# reference for equivalence.
[vars]
synth_dir = "build/metal_eco/synth"
base_results = "build/flow/results/asap7/veena_ppe/base"
metal_results = "build/flow/results/asap7/veena_ppe/metal_eco"

[files]
synth = "$synth_dir/veena_ppe.v"
def = "$metal_results/6_final.def"
gds = "$metal_results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/veena_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veena_ppe_shift.sdc"]

# Cells, fill, clock tree, ports, pins and outline as in the routed base.
# Only spare cells change their connections. Every changed net keeps its
# old wiring, cut at the pins that it loses by their V1 vias, and the new
# nets and branches lie on M2 to M4, so V4 and every layer above stay as
# in the base. M1 is not listed: its mask stays as drawn, but this check
# counts the M1 enclosure of each added or removed V1 via, and the GDS
# mask list of the own checks shows M1 unchanged.
[frozen]
start = "$base_results/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO: the patch reconnects spare cells, cuts old wires only by the V1 vias of lost pins and adds wires on M2 to M4, so V4 and every layer above it stay as in the base"

# No cell is added, removed, resized or moved. The nets rerouted are at
# most the 55 whose pins the patch changes on this base, derived in the
# ECO guide under "Nets rerouted".
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 55

# SRAM macros of the platform, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches only the two-flop synchronizer of the core reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester drives rst_n in step with clk"

[[crossing]]
scheme = "reset"
from = ["hreset_n"]
to = ["u_regs.registers.sync.first_stage"]
reason = "the core sees the AHB reset only through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.front.request", "u_regs.registers.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.front.request_write", "u_regs.front.request_address", "u_regs.front.request_data", "u_regs.registers.acknowledge_data", "u_regs.registers.acknowledge_error"]
reason = "bridge fields, held while the request is up and taken only when the synchronized request or acknowledge allows"

# Inputs that the logic does not need
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave treats BUSY as IDLE and SEQ as NONSEQ, so only ahb_trans[1] is read"

[[allow]]
what = "unread_input"
names = ["rd_rsp_last"]
reason = "the tag and each lane's request order place every beat, so rd_rsp_last only feeds an assertion, which synthesis drops"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement"
