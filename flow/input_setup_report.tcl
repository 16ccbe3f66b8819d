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

# Check setup at the slow corner and hold at the fast one
switch $report_corner {
  slow {
    set check setup
    set path_delay max
  }
  fast {
    set check hold
    set path_delay min
  }
  default {
    utl::error FLW 899 "The input setup report checks setup at the slow corner and hold at the fast one, not at $report_corner."
  }
}
set report_file $::env(REPORTS_DIR)/input_${check}_${stage}_$report_corner.rpt
# Remove the last report, so that a failed run leaves none behind
file delete -force $report_file
puts "Input $check of $stage at the $report_corner corner"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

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

# Find the clock tree, which keeps the clocks ideal until it is built
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match macro_clock_buffer* [$inst getName]]} {
    set tree 1
    break
  }
}

# Read a project constraints file when one is named, after the wires, so
# that its port delays count from this layout's clock tree
if {[env_var_exists_and_non_empty INPUT_SETUP_SDC]} {
  set sdc_file [file normalize $::env(INPUT_SETUP_SDC)]
  if {![file readable $sdc_file]} {
    utl::error FLW 904 "The constraints file $sdc_file cannot be read."
  }
  set ::clock_tree_built $tree
  read_sdc $sdc_file
} else {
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
  set sdc_file [file normalize $::env(RESULTS_DIR)/$stage.sdc]
}
puts "Read the constraints $sdc_file"
set clock_note ""
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  set clock_note ", ideal clocks"
}

# Match each group to its ports of one direction, and list the ports of
# that direction that no group takes
proc group_ports {groups direction} {
  set group_ports {}
  set grouped {}
  foreach pattern $groups {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {[llength $ports] == 0} {
      utl::error FLW 894 "No $direction port matches $pattern."
    }
    dict set group_ports $pattern $ports
    foreach port $ports {
      dict set grouped [get_full_name $port] 1
    }
  }
  set outside {}
  set all_ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port $all_ports {
    if {![dict exists $grouped [get_full_name $port]]} {
      lappend outside [regsub {\[\d+\]$} [get_full_name $port] {[*]}]
    }
  }
  return [list $group_ports [lsort -unique $outside]]
}

# Find the worst path from or to the ports of a group, and read the port
# delay of that path from the timer's own report of it
proc time_group {pattern ports direction} {
  global check path_delay bare_drivers
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  puts "Timing the ${direction}s of $pattern"
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      utl::error FLW 895 "The $check slack of $pattern reads '$slack'."
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    utl::error FLW 896 "No timed $check path [expr {$direction eq "input" ? "starts" : "ends"}] at $pattern."
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]

  # Refuse a path with a driver that has no extracted wire
  foreach point [get_property $worst points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $bare_drivers $pin]} {
      utl::error FLW 897 "The worst path of $pattern passes $pin, which has no parasitics."
    }
  }

  # Read an output delay from the step that the timer subtracts from the
  # required time
  with_output_to_variable text {
    report_checks -path_delay $path_delay -from [get_property $worst startpoint] \
      -to [get_property $worst endpoint] -format full_clock_expanded -digits 3
  }
  if {$direction eq "input"} {
    set found [regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+input external delay} $text -> port_delay]
  } else {
    set found [regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+output external delay} $text -> required_step]
    if {$found} {
      set port_delay [expr {0.0 - $required_step}]
    }
  }
  if {!$found
      || ![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> report_slack]
      || abs($report_slack - $slack) > 0.01} {
    utl::error FLW 898 "The path report from $start to $end could not be read."
  }
  set count [llength $ports]
  puts [format "%s: %d port%s, worst %+.1f ps from %s to %s" \
    $pattern $count [expr {$count == 1 ? "" : "s"}] $slack $start $end]
  return [list $pattern $count $port_delay $slack $start $end]
}

# Group the inputs and outputs by interface
set input_groups {rd_rsp_* rd_req_ready wr_ready cmd_* free_* cpl_ready remap_ready ahb_*}
if {[env_var_exists_and_non_empty INPUT_SETUP_GROUPS]} {
  set input_groups $::env(INPUT_SETUP_GROUPS)
}
set output_groups {rd_req_* rd_rsp_ready wr_* cmd_ready free_ready cpl_* remap_* ahb_*}
if {[env_var_exists_and_non_empty INPUT_SETUP_OUTPUT_GROUPS]} {
  set output_groups $::env(INPUT_SETUP_OUTPUT_GROUPS)
}
lassign [group_ports $input_groups input] input_ports inputs_outside
lassign [group_ports $output_groups output] output_ports outputs_outside

# Time each group
set input_rows {}
dict for {pattern ports} $input_ports {
  lappend input_rows [time_group $pattern $ports input]
}
set output_rows {}
dict for {pattern ports} $output_ports {
  lappend output_rows [time_group $pattern $ports output]
}

# Write the tables, widths taken from their contents
set report [open $report_file w]
proc say {line} {
  puts $::report $line
  puts $line
}

proc say_table {direction rows outside} {
  global check
  set headings [list group ports "$direction delay (ps)" "worst slack (ps)" start endpoint]
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    lassign $row pattern count port_delay slack start end
    set cells [list $pattern $count [format %.1f $port_delay] [format %+.1f $slack] $start $end]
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
    lassign $row pattern count port_delay slack start end
    say [format $row_format $pattern $count [format %.1f $port_delay] [format %+.1f $slack] $start $end]
    if {$worst_row eq "" || $slack < [lindex $worst_row 3]} {
      set worst_row $row
    }
  }
  say ""
  lassign $worst_row pattern count port_delay slack start end
  say [format "worst %s %s slack: %+.1f ps, group %s, from %s to %s" $direction $check $slack $pattern $start $end]
  if {[llength $outside]} {
    say "${direction}s outside the groups: [join $outside { }]"
  }
}

say "Input $check of $stage at the $report_corner corner, $wires wires$clock_note"
say "database $::env(RESULTS_DIR)/$stage.odb"
say "constraints $sdc_file"
foreach clock [all_clocks] {
  say [format "clock %s: period %.1f ps" [get_name $clock] [get_property $clock period]]
}
say_table input $input_rows $inputs_outside
say_table output $output_rows $outputs_outside
close $report
