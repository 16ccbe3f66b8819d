# Input setup report

source $::env(SCRIPTS_DIR)/util.tcl
set stage 6_final
if {[env_var_exists_and_non_empty INPUT_SETUP_STAGE]} {
  set stage $::env(INPUT_SETUP_STAGE)
}
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 890 "The input setup report takes one corner a session, not $::env(CORNERS)."
}
set report_corner $::env(CORNERS)
set report_file $::env(REPORTS_DIR)/input_setup_${stage}_$report_corner.rpt
# Remove the last report, so that a failed run leaves none behind
file delete -force $report_file
puts "Input setup of $stage at the $report_corner corner"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Read the stage's constraints with the driving cells taken from
# whichever library is loaded, since only one corner is
set sdc_in [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all -- {-library \S+ } $sdc_text {} sdc_text
set sdc_file $::env(OBJECTS_DIR)/input_setup_$stage.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_file
puts "Read the constraints of $stage"

proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 891 "The parasitic annotation report could not be read."
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [list [expr {$count + $partial}] $pins]
}

# Time the routed layout on extracted wires, earlier stages on estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set bare_drivers {}
if {$routed} {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {![file exists $spef]} {
    utl::error FLW 892 "The routed stage $stage has no parasitics file $spef."
  }
  set drivers [lindex [unannotated_drivers] 0]
  read_spef $spef
  lassign [unannotated_drivers] bare_count bare_drivers
  puts "Read $spef: $bare_count of $drivers drivers without parasitics"
  # Allow a few drivers without wires (tie cells, unused adder outputs),
  # but never a SPEF that misses a share of the layout
  if {$bare_count > 0.01 * $drivers} {
    utl::error FLW 893 "The parasitics file $spef leaves $bare_count of $drivers drivers unannotated."
  }
  set wires "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "Estimated the wires of the unrouted stage $stage"
  set wires "estimated"
}
set_propagated_clock [all_clocks]

# Group the inputs by interface
set groups {rd_rsp_* rd_req_ready wr_ready cmd_* free_* cpl_ready remap_ready ahb_*}
if {[env_var_exists_and_non_empty INPUT_SETUP_GROUPS]} {
  set groups $::env(INPUT_SETUP_GROUPS)
}
set group_ports {}
set grouped {}
foreach pattern $groups {
  set ports [get_ports -quiet $pattern -filter "direction == input"]
  if {[llength $ports] == 0} {
    utl::error FLW 894 "No input port matches $pattern."
  }
  dict set group_ports $pattern $ports
  foreach port $ports {
    dict set grouped [get_full_name $port] 1
  }
}
set outside {}
foreach port [all_inputs] {
  if {![dict exists $grouped [get_full_name $port]]} {
    lappend outside [regsub {\[\d+\]$} [get_full_name $port] {[*]}]
  }
}
set outside [lsort -unique $outside]

# Find the worst setup path from each group, and read the input delay
# of its start from the timer's own report of that path
set rows {}
dict for {pattern ports} $group_ports {
  puts "Timing the inputs of $pattern"
  set worst ""
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      utl::error FLW 895 "The setup slack from $pattern reads '$slack'."
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    utl::error FLW 896 "No timed setup path starts at $pattern."
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]

  # Refuse a path with a driver that has no extracted wire
  foreach point [get_property $worst points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $bare_drivers $pin]} {
      utl::error FLW 897 "The worst path from $pattern passes $pin, which has no parasitics."
    }
  }

  with_output_to_variable text {
    report_checks -path_delay max -from [get_property $worst startpoint] \
      -to [get_property $worst endpoint] -format full_clock_expanded -digits 3
  }
  if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+input external delay} $text -> input_delay]
      || ![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> report_slack]
      || abs($report_slack - $slack) > 0.01} {
    utl::error FLW 898 "The path report from $start to $end could not be read."
  }
  set count [llength $ports]
  puts [format "%s: %d port%s, worst %+.1f ps from %s to %s" \
    $pattern $count [expr {$count == 1 ? "" : "s"}] $slack $start $end]
  lappend rows [list $pattern $count $input_delay $slack $start $end]
}

# Write the table, widths taken from its contents
set report [open $report_file w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "Input setup of $stage at the $report_corner corner, $wires wires"
say "database $::env(RESULTS_DIR)/$stage.odb"
foreach clock [all_clocks] {
  say [format "clock %s: period %.1f ps" [get_name $clock] [get_property $clock period]]
}
set headings {group ports "input delay (ps)" "worst slack (ps)" start endpoint}
set widths {}
foreach heading $headings {
  lappend widths [string length $heading]
}
foreach row $rows {
  lassign $row pattern count input_delay slack start end
  set cells [list $pattern $count [format %.1f $input_delay] [format %+.1f $slack] $start $end]
  set index 0
  foreach cell $cells {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
lassign $widths group_width count_width delay_width slack_width start_width
set row_format "%-${group_width}s  %${count_width}s  %${delay_width}s  %${slack_width}s  %-${start_width}s  %s"
say ""
say [format $row_format {*}$headings]
set worst_row ""
foreach row $rows {
  lassign $row pattern count input_delay slack start end
  say [format $row_format $pattern $count [format %.1f $input_delay] [format %+.1f $slack] $start $end]
  if {$worst_row eq "" || $slack < [lindex $worst_row 3]} {
    set worst_row $row
  }
}
say ""
lassign $worst_row pattern count input_delay slack start end
say [format "worst input setup slack: %+.1f ps, group %s, from %s to %s" $slack $pattern $start $end]
if {[llength $outside]} {
  say "inputs outside the groups: [join $outside { }]"
}
close $report
