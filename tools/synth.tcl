# Veena-PPE synthesis

set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)
set library $platform/lib/NLDM
set constraints [lsearch -inline -glob $env(MODE_SDCS) *_func.sdc]
if {$constraints eq ""} {
  error "synth: MODE_SDCS names no functional-mode SDC"
}
puts "synth: RTL [llength $env(RTL_FILES)] files, constraints $constraints"

# Read the slow-corner LVT cells, then the SRAM macros
foreach name {
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
} {
  read_liberty $library/$name
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28}
foreach macro $macros {
  read_liberty $library/$macro.lib
}

# Bar the cells the platform bars, scan flops, latches and flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Read the layers and wire parasitics for the placement estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Read the RTL with the part's defines
set options {}
if {[info exists env(LANES)] && $env(LANES) ne ""} {
  puts "synth: LANES=$env(LANES)"
  lappend options -parameter LANES=$env(LANES)
}
if {[info exists env(RTL_DEFINES)]} {
  foreach define $env(RTL_DEFINES) {
    puts "synth: define $define"
    lappend options -define $define
  }
}
read_rtl -top veena_ppe {*}$options {*}$env(RTL_FILES)
set_reset_inputs {rst_n hreset_n}

# Keep every register of the RTL under its own name and polarity.
# Signoff's RTL comparison can't follow registers that are dropped or joined as constant or equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints and build
set_thread_count $env(NUM_CORES)
read_sdc -read_dir /opt/signoff $constraints

# Medium effort misses the clock by its estimate at four lanes, so build at high effort.
synthesize -stages $out/stages -effort high

# Write the reports, the netlist and the constraints for the layout
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist $env(SYNTH_NETLIST)
file copy -force $constraints $env(SYNTH_SDC)
puts "synth: wrote $env(SYNTH_NETLIST) and $env(SYNTH_SDC)"
