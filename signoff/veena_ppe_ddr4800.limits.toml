# Veena-PPE DDR5-4800 speed grade sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

# The 3% per rail less the top grid's share, 0.75% at the base part's current
# and 0.9% at the 1.2 times higher current of this part
[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"

# Macro power for static IR drop, the specification's 4 and 2 mW scaled to
# 1.2 GHz. The history RAMs and the 1 KiB input buffers are both 128x64.
[power.macro_mw]
fakeregfile_128x64 = 4.8
fakeram7_256x32 = 2.4
fakeram7_64x28 = 2.4

[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833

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

# Functional port budgets by interface, as shares of the core clock period
[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["cmd_*", "cpl_*", "remap_*", "free_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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

# Sustained throughput with four lanes, on the workload and, at the read
# latency bound of 74 ns (89 cycles), on raw pages and in the worst order
[[goal]]
figure = "bench_cycles_per_page"
max = 160

[[goal]]
figure = "bench_raw_cycles_per_page"
max = 160

[[goal]]
figure = "bench_order_cycles_per_page"
max = 160

# Outline of the base revision of release 1.1: 254.88 x 127.44 um die
[[goal]]
figure = "die_area_um2"
max = 32500
