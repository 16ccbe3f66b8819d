# Metal-only ECO after routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Look up the patched endpoints
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set endpoints {}
set file [open $::env(METAL_EDITS)]
while {[gets $file line] >= 0} {
  lassign $line kind name
  if {$kind eq "endpoint"} {
    if {![dict exists $insts $name]} {
      utl::error FLW 946 "The routed ECO has no cell $name."
    }
    lappend endpoints [dict get $insts $name]
  }
}
close $file

# Time both modes at both corners on extracted wires
source [file join [file dirname [info script]] metal_timing.tcl]
read_modes $::env(METAL_FUNC_SDC) $::env(METAL_SHIFT_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst "After routing"
report_endpoints "Slack of the patched endpoints after routing, in ps" $endpoints

# Stop on a hold miss at a patched endpoint, which only spare buffers may mend
set worst_hold 1e9
foreach inst $endpoints {
  set pin [sta::db_to_sta_pin [$inst findITerm D]]
  foreach scene {fast shift_fast} {
    set_mode [expr {$scene eq "fast" ? "func" : "shift"}]
    set path [lindex [find_timing_paths -to $pin -path_delay min -scene $scene] 0]
    if {$path ne ""} {
      set worst_hold [expr {min($worst_hold, [get_property $path slack])}]
    }
  }
}
set_mode func
puts [format "Worst hold at the patched endpoints: %.1f ps" $worst_hold]

# Write the database, netlist and constraints of the ECO
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
if {$worst_hold < $::env(HOLD_SLACK_MARGIN)} {
  utl::error FLW 947 [format "Hold at a patched endpoint is %.1f ps, under the %s ps margin." \
    $worst_hold $::env(HOLD_SLACK_MARGIN)]
}
