# Setup timing summary

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(TIMING_SUMMARY_STAGE)
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 870 "The timing summary takes one corner a session, not $::env(CORNERS)."
}
set report_file $::env(REPORTS_DIR)/timing_summary_${stage}_$::env(CORNERS).rpt
file delete -force $report_file
puts "Timing summary of $stage at the $::env(CORNERS) corner"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Read the stage's constraints with the driving cells of the loaded library
set sdc_in [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all -- {-library \S+ } $sdc_text {} sdc_text
set sdc_file $::env(OBJECTS_DIR)/timing_summary_$stage.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_file

# Extracted wires on a routed stage, estimates before; clocks ideal before the tree
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {![file exists $spef]} {
    utl::error FLW 871 "The routed stage $stage has no parasitics file $spef."
  }
  read_spef $spef
  set wires extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires estimated
}
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match macro_clock_buffer* [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# Unit of a pin: its hierarchy without lane indexes and register names
proc unit_of {name} {
  if {[string first . $name] < 0} {
    return "ports"
  }
  set parts [split [regsub -all {\[[0-9]+\]} $name {[*]}] .]
  set unit [join [lrange $parts 0 end-1] .]
  if {[llength $parts] > 3} {
    set unit [join [lrange $parts 0 2] .]
  }
  return $unit
}

# Cells that a path passes, launch and capture included, with a flag
# for a path through an SRAM macro
proc path_cells {path} {
  set cells {}
  set macro 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
      set master [[ord::get_db] findMaster [get_property $inst ref_name]]
      if {$master ne "NULL" && [$master isBlock]} {
        set macro 1
      }
    }
  }
  return [list $cells $macro]
}

set out [open $report_file w]
proc say {text} {
  global out
  puts $out $text
  puts $text
}
say "Setup timing of $stage, corner $::env(CORNERS), wires $wires, clocks $clocks"
say ""

# Slack and failing endpoints
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
if {$worst eq ""} {
  utl::error FLW 872 "No setup path is timed in $stage."
}
set tns [sta::total_negative_slack_cmd max]
say [format "Worst setup slack %.1f ps, TNS %.1f ps" [get_property $worst slack] $tns]
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {$failing eq ""} {
  set failing {}
}
set units {}
foreach path $failing {
  set endpoint [get_full_name [get_property $path endpoint]]
  dict incr units [unit_of $endpoint]
}
say "Failing endpoints: [llength $failing]"
foreach unit [lsort -command {apply {{a b} {upvar units units; expr {[dict get $units $b] - [dict get $units $a]}}}} [dict keys $units]] {
  say [format "  %-44s %6d" $unit [dict get $units $unit]]
}
say ""

# Worst paths of the logic, and of the SRAM macros apart
set logic_paths {}
set macro_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  lassign [path_cells $path] cells macro
  if {$macro} {
    if {[llength $macro_paths] < 5} {
      lappend macro_paths [list $path $cells]
    }
  } elseif {[llength $logic_paths] < 5} {
    lappend logic_paths [list $path $cells]
  }
}
foreach {title paths} [list "Five worst logic paths" $logic_paths "Five worst paths through SRAM macros" $macro_paths] {
  say $title
  say [format "  %8s %6s  %s" slack levels "startpoint -> endpoint"]
  foreach entry $paths {
    lassign $entry path cells
    set levels [expr {max(0, [llength $cells] - 2)}]
    say [format "  %8.1f %6d  %s -> %s" [get_property $path slack] $levels \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  say ""
}
close $out
puts "Wrote $report_file"
