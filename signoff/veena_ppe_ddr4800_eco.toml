# Veena-PPE DDR5-4800 ECO revision sign-off
include = "signoff/veena_ppe_ddr4800.limits.toml"

# The design description differs from the DDR5-4800 speed grade's only in
# its flow constraints, which are this revision's functional SDC. Both are
# written by scripts/design_descriptions.py.
design = "design_ddr4800_eco.json"

# ECO results, from the project's root. The RTL is unchanged, so the
# speed grade's synthesized netlist stays the reference for equivalence.
[vars]
synth_dir = "build/ddr4800/synth"
base_results = "build/ddr4800/flow/results/asap7/veena_ppe/base"
eco_results = "build/ddr4800/flow/results/asap7/veena_ppe/eco"

[files]
synth = "$synth_dir/veena_ppe.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

# Modes, with the read-channel input and write-channel output delays raised
# by the controller's ECC status check
[[mode]]
name = "func"
sdc = ["constraints/veena_ppe_ddr4800_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veena_ppe_ddr4800_eco_shift.sdc"]

# Clock tree, logic, ports and outline as in the speed grade's routed
# database. The remap pins move, so pin shapes and pin order are not held.
# Cell places are not held either: upsizing a port buffer may shift a
# neighbour by a few hundred nanometres, and the goals below count every
# moved cell.
[frozen]
start = "$base_results/6_final.def"
keep = ["clock_tree", "logic", "ports", "outline"]
reason = "the ECO revision moves the remap pins and repairs only the paths at the changed ports"

# Each kind of change within 2% of the faster part's 94,074 cells as the
# ECO's disturbed-cell report counts them on its layout 0911026c, built
# with the full routing repair (fill, decap and taps excluded, tie cells
# and its 891 spare cells included), 1,881 cells, rounded down. The sum of
# the four kinds is held by the disturbed-cell report.
[[goal]]
figure = "cells_added"
max = 1881

[[goal]]
figure = "cells_resized"
max = 1881

[[goal]]
figure = "cells_moved"
max = 1881

[[goal]]
figure = "cells_removed"
max = 1881

# SRAM macros of the platform, with the project's own simulation models; the
# input buffers are 128x64 in this part
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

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
