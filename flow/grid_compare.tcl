# Power grid comparison

# Rebuild the grid of a placed design with each M5 and M6 strap setting
# of GRID_SETTINGS (M5 pitch/M6 pitch/M6 width, in um) and report the
# worst static drop of each rail. The power comes from the default
# activity, so only the ratios between settings carry over to sign-off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(GRID_COMPARE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set sdc_in [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all -- {-library \S+ } $sdc_text {} sdc_text
set sdc_file $::env(OBJECTS_DIR)/grid_compare_$stage.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
foreach {layer ohms} {M8 0.0084 M9 0.0089} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc worst_drops {setting} {
  set drops {}
  foreach net {VDD VSS} {
    with_output_to_variable text {analyze_power_grid -net $net}
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop]} {
      utl::error FLW 875 "No drop was reported for $net with the grid $setting."
    }
    lappend drops $drop
  }
  return $drops
}

set report_file $::env(REPORTS_DIR)/grid_compare_$stage.rpt
file delete -force $report_file
set out [open $report_file w]
puts $out [format "%-8s %-8s %-8s %10s %10s" "M5 pitch" "M6 pitch" "M6 width" "VDD drop" "VSS drop"]

# The grid as built first, then each setting
set drops [worst_drops "as built"]
puts $out [format "%-26s %9.2f%% %9.2f%%" "as built" {*}$drops]
puts "Grid as built: VDD [lindex $drops 0]%, VSS [lindex $drops 1]%"
foreach setting $::env(GRID_SETTINGS) {
  lassign [split $setting /] m5_pitch m6_pitch m6_width
  set ::env(PDN_M5_PITCH) $m5_pitch
  set ::env(PDN_M5_SPACING) [expr {$m5_pitch / 2.0 - 0.12}]
  set ::env(PDN_M6_PITCH) $m6_pitch
  set ::env(PDN_M6_WIDTH) $m6_width
  set ::env(PDN_M6_SPACING) [expr {$m6_pitch / 2.0 - $m6_width}]
  pdngen -ripup
  pdngen -reset
  source $::env(PDN_TCL)
  pdngen
  set drops [worst_drops $setting]
  puts $out [format "%-8s %-8s %-8s %9.2f%% %9.2f%%" $m5_pitch $m6_pitch $m6_width {*}$drops]
  puts "Grid $setting: VDD [lindex $drops 0]%, VSS [lindex $drops 1]%"
}
close $out
puts "Wrote $report_file"
