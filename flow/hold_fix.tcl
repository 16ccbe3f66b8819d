# Hold repair on the routed layout

# Global routing repairs setup only (flow/route_prepare.tcl), since its
# hold repair added hundreds of buffers on its own parasitics that
# extraction did not call for. Hold misses that remain after detailed routing are
# mended here, on extracted wires, with the margin of the clock tree
# stage and a guard for the difference to sign-off's extraction, and only
# the changed nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set scratch $::env(OBJECTS_DIR)
file mkdir $scratch

# Read both modes as the clock tree stage does
set ::clock_tree_built 1
set_mode func
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set scenes {slow fast shift_slow shift_fast}

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch/hold_fix_before.spef
read_spef $scratch/hold_fix_before.spef

proc report_slack {label} {
  foreach scene $::scenes {
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
report_slack "Routed"

# Note every logic cell, so that only new cells move
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Endpoints below the hold margin in any scene
proc hold_endpoints {margin} {
  set pins {}
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $pins]
}

# Put a buffer in front of each endpoint still below the margin. The
# resizer's own hold repair, tried here first, inserted 679 buffers for 24
# such endpoints, most of them on paths that already met the margin.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_FIX_GUARD)}]
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set pins [hold_endpoints $margin]
  puts "Hold round $round: [llength $pins] endpoints below $margin ps"
  if {[llength $pins] == 0} {
    break
  }
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "  $name is a port and is left to the earlier repair"
      continue
    }
    insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_FIX_BUFFER) \
      -buffer_name hold_fix -net_name hold_fix_net
    incr added
  }
}
puts "Added $added hold buffers on the routed layout"

# Legalize the new cells around the locked ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $base_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net of a new, resized or moved cell
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] &&
      [dict get $base_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Hold repair changed $changed cells, took up the wires of $destroyed nets"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/hold_fix_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/hold_fix_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Count the router's violations
set violations 0
if {[file exists $::env(REPORTS_DIR)/hold_fix_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/hold_fix_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Router violations: $violations"

# Report timing on the extracted wires again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch/hold_fix_after.spef
read_spef $scratch/hold_fix_after.spef
report_slack "After hold repair"

write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$violations > 0} {
  utl::error FLW 881 "Routing after hold repair ends with $violations violations."
}
