# Veena-PPE DDR5-4800 speed grade, functional mode

# Create the clocks
set core_period 833
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, so that every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that rst_n reaches the core only through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% instead of 5%, because they have only a typical view.
# The input buffers are 128x64 in this part, like the history RAMs.
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

proc port_budget {clock pattern input_max output_max} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $input_max $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $output_max $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Compute each core port budget from the period, so that 40% of 833 ps stays 333.2 ps rather than a rounded figure.
proc period_share {percent} {
  global core_period
  return [expr {$core_period * $percent / 100.0}]
}

# Budget the read and write channels: 45% in and out, and 40% out on the write channel
port_budget $core_clock rd_* [period_share 45] [period_share 45]
port_budget $core_clock wr_* [period_share 45] [period_share 40]

# Budget the north ports at 50%
port_budget $core_clock cmd_* [period_share 50] [period_share 50]
port_budget $core_clock cpl_* [period_share 50] [period_share 50]
port_budget $core_clock remap_* [period_share 50] [period_share 50]
port_budget $core_clock free_* [period_share 50] [period_share 50]

# Budget the AHB-Lite slave and its reset
port_budget $ahb_clock ahb_* 1000 1000
port_budget $ahb_clock hreset_n 500 500

# Budget the test ports, with the last scan chain on hclk
port_budget $core_clock scan_en 500 500
port_budget $core_clock test_mode 500 500
port_budget $core_clock {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} 500 500
port_budget $core_clock {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 500 500
port_budget $ahb_clock {scan_in[7] scan_out[7]} 500 500

# Give rst_n the default port budget, so that the timer has a start for its bound
port_budget $core_clock rst_n 500 500
# Bound rst_n as well, because it is asynchronous and reaches only its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Same path as above, which has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Bound the crossings between clk and hclk to the specification's 1.0 ns
# The bridge request and its fields are held while the request is up, and clk takes them through ppe_sync; the fields lead their request by an hclk cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.front.request*] -to [get_clocks clk]
# Same paths as above, which have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.front.request*] -to [get_clocks clk]
# The acknowledge and its read data and error flag are held until the request falls, and hclk takes them through ppe_sync.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.registers.acknowledge*] -to [get_clocks hclk]
# Same paths as above, which have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.registers.acknowledge*] -to [get_clocks hclk]
# hreset_n reaches clk only through ppe_sync, so bound it, port delay included, to 1.0 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hreset_n] -to [get_clocks clk]
# Same path as above, which has no hold relation to clk.
set_false_path -hold -from [get_ports hreset_n] -to [get_clocks clk]
