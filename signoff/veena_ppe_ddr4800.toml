# Veena-PPE DDR5-4800 speed grade sign-off
include = "signoff/veena_ppe_ddr4800.limits.toml"
design = "design_ddr4800.json"

# Flow results, from the project's root
[vars]
synth_dir = "build/ddr4800/synth"
flow_results = "build/ddr4800/flow/results/asap7/veena_ppe/base"

[files]
synth = "$synth_dir/veena_ppe.v"
def = "$flow_results/6_final.def"
gds = "$flow_results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/veena_ppe_ddr4800_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veena_ppe_ddr4800_shift.sdc"]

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
