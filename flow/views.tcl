# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner [lindex $::env(CORNERS) 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)
file mkdir $out
set spef $out/${design}_$view_corner.spef

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Write one mode's constraints as the timer holds them on the routed
# block, with the port delays resolved against its own clock tree
if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${design}_$::env(VIEWS_MODE).sdc
  puts "Wrote ${design}_$::env(VIEWS_MODE).sdc"
  exit
}

# Extract the routed wires. ASAP7 has one set of extraction rules, so
# every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Put the text of a constraint file that it sources from its own folder
# in place of the source line, since the copy below lives elsewhere
proc inline_sources {path} {
  set lines {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines [inline_sources [file join [file dirname $path] $name]]
    } else {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}

# Read the functional constraints without their driving cells, which
# the timing model would count into every arc, the clock's included
set sdc_text [inline_sources $::env(VIEWS_SDC)]
regsub -all -line {^\s*set_driving_cell\M.*$} $sdc_text {} sdc_text
set sdc_file $::env(OBJECTS_DIR)/views_$view_corner.sdc
write_text $sdc_file $sdc_text
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the parasitics again, since set_load in the constraints came later
read_spef $spef

# Write the timing model of this corner alone
write_timing_model -library_name ${design}_$view_corner $out/${design}_$view_corner.lib
puts "Wrote ${design}_$view_corner.lib and ${design}_$view_corner.spef"

# Write the abstract once
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Wrote $design.lef"
}
