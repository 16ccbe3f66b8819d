# Veena-PPE DDR5-4800 speed grade, scan shift mode

# Create the clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high, so that every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that rst_n bypasses its synchronizer and acts on the next clk edge.
set_case_analysis 1 [get_ports test_mode]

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

# Budget the core ports at the tester's delay
port_budget $core_clock {rd_* wr_* cmd_* cpl_* remap_* free_*} 2500 2500
port_budget $core_clock {scan_en test_mode} 2500 2500

# Time rst_n as a tester input, because test mode bypasses its synchronizer and the tester drives it in step with clk.
port_budget $core_clock rst_n 2500 2500

# Budget the scan chains on clk
port_budget $core_clock {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} 2500 2500
port_budget $core_clock {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 2500 2500

# Budget the AHB ports and the last scan chain on hclk
port_budget $ahb_clock {ahb_* hreset_n} 2500 2500
port_budget $ahb_clock {scan_in[7] scan_out[7]} 2500 2500

# Bound the crossings between clk and hclk
# The bridge request and its fields are held while the request is up, and clk takes them through ppe_sync, so bound them to the specification's 1.0 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.front.request*] -to [get_clocks clk]
# Same paths as above, which have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.front.request*] -to [get_clocks clk]
# The acknowledge and its read data and error flag are held until the request falls, and hclk takes them through ppe_sync, so bound them to the specification's 1.0 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.registers.acknowledge*] -to [get_clocks hclk]
# Same paths as above, which have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_regs.registers.acknowledge*] -to [get_clocks hclk]
# hreset_n reaches clk only through the first stage of ppe_sync, which has no hold relation to the AHB side; its setup to clk stays timed.
set_false_path -hold -from [get_ports hreset_n] -to [get_clocks clk]
