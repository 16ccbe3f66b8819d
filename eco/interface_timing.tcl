# Interface timing of the ECO

# Print the worst setup and hold path of each changed interface in every scene
proc report_interface_timing {scenes} {
  set inputs {}
  foreach port [get_ports rd_*] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
  set groups [list \
    "rd_* inputs" [list -from $inputs] \
    "wr_* outputs" [list -to [get_ports -quiet wr_* -filter "direction == output"]] \
    "remap_* inputs" [list -from [get_ports -quiet remap_* -filter "direction == input"]] \
    "remap_* outputs" [list -to [get_ports -quiet remap_* -filter "direction == output"]]]
  puts [format "%-16s %-11s %10s %10s  %s" interface scene setup hold "worst setup path"]
  foreach {title selection} $groups {
    foreach scene $scenes {
      set line [format "%-16s %-11s" $title $scene]
      set worst ""
      foreach delay {max min} {
        set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1]
        if {[llength $paths] == 0} {
          append line [format " %10s" "-"]
          continue
        }
        set path [lindex $paths 0]
        append line [format " %10.1f" [get_property $path slack]]
        if {$delay eq "max"} {
          set worst "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
      }
      puts "$line  $worst"
    }
  }
}
