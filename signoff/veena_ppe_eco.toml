include = "signoff/veena_ppe.limits.toml"

# The ECO's own design description differs from the base's only in its
# flow constraints, which are the ECO's functional SDC. Both are written
# by scripts/design_descriptions.py.
design = "design_eco.json"

# ECO results, from the project's root. The RTL is unchanged, so the
# synthesized netlist of the base stays the reference for equivalence.
[vars]
synth_dir = "build/synth"
base_results = "build/flow/results/asap7/veena_ppe/base"
eco_results = "build/flow/results/asap7/veena_ppe/eco"

[files]
synth = "$synth_dir/veena_ppe.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

# Modes, with the raised read-channel input and write-channel output delays
[[mode]]
name = "func"
sdc = ["constraints/veena_ppe_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veena_ppe_eco_shift.sdc"]

# Clock tree, logic, ports and outline as in the routed base. The remap
# pins move, so pin shapes and pin order are not held. Cell places are not
# held either: upsizing a port buffer may shift a neighbour by a few
# hundred nanometres, and the goals below count every moved cell.
[frozen]
start = "$base_results/6_final.def"
keep = ["clock_tree", "logic", "ports", "outline"]
reason = "the ECO revision moves the remap pins and repairs only the paths at the changed ports"

# Each kind of change within 2% of the base's 87,765 cells as the ECO's
# disturbed-cell report counts them on the release 1.4 base of commit
# 7bfd423 (fill, decap and taps excluded, tie cells and its 858 spare cells
# included), 1,755 cells, rounded down. Their sum is held by the ECO's own disturbed-share
# report.
[[goal]]
figure = "cells_added"
max = 1755

[[goal]]
figure = "cells_resized"
max = 1755

[[goal]]
figure = "cells_moved"
max = 1755

[[goal]]
figure = "cells_removed"
max = 1755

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
