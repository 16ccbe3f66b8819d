# Veena-PPE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

# The 3% per rail less the top grid's share, 0.75% at this part's current
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# Macro power for static IR drop
[power.macro_mw]
fakeregfile_128x64 = 4.0
fakeregfile_64x64 = 4.0
fakeram7_256x32 = 2.0
fakeram7_64x28 = 2.0

[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Functional port budgets by interface
[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["cmd_*", "cpl_*", "remap_*", "free_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan shift ports at the tester's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every other port, with drivers and loads for all
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained throughput with the planned four lanes
[[goal]]
figure = "bench_cycles_per_page"
max = 160

# Outline at RTL freeze: 259.2 x 129.6 um die for 52% utilization on the routed layout
[[goal]]
figure = "die_area_um2"
max = 33600
