# Interface timing of the ECO

# Return the worst setup or hold slack of a selection in a scene, and its path
proc worst_path {selection delay scene} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list "-" ""]
  }
  set path [lindex $paths 0]
  set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  return [list [format %.1f [get_property $path slack]] $ends]
}

# Print setup and hold of each selection in every scene
proc report_timing_rows {groups scenes} {
  puts [format "%-18s %-11s %10s %10s  %s" interface scene setup hold "worst setup path"]
  foreach {title selection} $groups {
    foreach scene $scenes {
      lassign [worst_path $selection max $scene] setup ends
      lassign [worst_path $selection min $scene] hold
      puts [format "%-18s %-11s %10s %10s  %s" $title $scene $setup $hold $ends]
    }
  }
}

# Inputs and outputs of a pattern list, as selections for find_timing_paths
proc port_selections {patterns} {
  set groups {}
  foreach pattern $patterns {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      lappend groups "$pattern in" [list -from $inputs]
    }
    if {[llength $outputs]} {
      lappend groups "$pattern out" [list -to $outputs]
    }
  }
  return $groups
}

# Print each changed interface and the ports that share its registers
proc report_interface_timing {scenes} {
  report_timing_rows [port_selections {rd_rsp_* rd_req_* wr_* remap_* cpl_* cmd_*}] $scenes
}

# Print the ports of one repair group
proc report_group_timing {patterns scenes} {
  puts "Timing of $patterns after its repair"
  report_timing_rows [port_selections $patterns] $scenes
}
