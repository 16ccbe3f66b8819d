# Veena-PPE ECO revision

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set scratch $::env(OBJECTS_DIR)
file mkdir $scratch

proc is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}]
}

proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Note the base placement of every logic cell
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "Base: [dict size $base_cells] cells without fill, decap and taps"

# Extract the routed base before any pin moves
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch/eco_base.spef

# Read the remap pin order from the interface specification
set pin_order {}
set doc [open $::env(INTERFACE_DOC)]
set section ""
set previous ""
while {[gets $doc line] >= 0} {
  if {[regexp {^[-=~^]{3,}$} $line] && [regexp {[A-Za-z]} $previous]} {
    set section [string trim $previous]
  }
  set previous $line
  if {$section ne "ECO revision pin map"} {
    continue
  }
  if {[regexp {^\s*([0-9]+)\s+([a-z_]+)(\[([0-9]+):([0-9]+)\])?\s+(in|out)\s*$} $line \
         -> order signal range high low direction]} {
    if {$range eq ""} {
      lappend pin_order $signal
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pin_order "$signal\[$bit\]"
      }
    }
  }
}
close $doc
set moved_ports {}
foreach bterm [$block getBTerms] {
  if {[string match remap_* [$bterm getName]]} {
    lappend moved_ports [$bterm getName]
  }
}
if {[lsort $moved_ports] ne [lsort $pin_order]} {
  utl::error FLW 901 "The ECO pin map names [llength $pin_order] ports, the design has [llength $moved_ports] remap ports."
}

# Keep the stretch clear of any macro that stands against the east edge
set from [expr {[$core yMin] / double($dbu)}]
set to [expr {[$die yMax] / 2.0 / $dbu}]
set reach [expr {2 * $::env(MACRO_ROWS_HALO_X) * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$core xMax] - [$box xMax] >= $reach} {
    continue
  }
  set low [expr {[$box yMin] / double($dbu) - $::env(MACRO_ROWS_HALO_X)}]
  set high [expr {[$box yMax] / double($dbu) + $::env(MACRO_ROWS_HALO_X)}]
  if {$high > $from && $low < $to} {
    if {$high < $to} {
      set from $high
    } else {
      set to $low
    }
  }
}

# Move the remap pins to the lower half of the east edge, in the order
# of the pin map from north to south, on tracks of the horizontal pin layer
set layer_name $::env(PIN_LAYER_HORIZONTAL)
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
lassign [$grid getGridPatternY 0] origin count step
set pitch [expr {($to - $from) / double([llength $pin_order])}]
if {$pitch * $dbu < 2 * $step} {
  utl::error FLW 902 "[llength $pin_order] pins do not fit on the east edge between $from and $to um."
}
set east [expr {[$die xMax] / double($dbu)}]
set index 0
set touched_nets {}
foreach name $pin_order {
  set position [expr {round(($to - ($index + 0.5) * $pitch) * $dbu)}]
  set position [expr {$origin + round(($position - $origin) / double($step)) * $step}]
  place_pin -pin_name $name -layer $layer_name -location [list $east [expr {$position / double($dbu)}]] \
    -force_to_die_boundary
  lappend touched_nets [[$block findBTerm $name] getNet]
  incr index
}
puts [format "Moved %d remap pins to the east edge between %.2f and %.2f um" [llength $pin_order] $from $to]

# Take up the wires of the nets that reach the moved pins
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Time both modes at both corners with the ECO constraints, on the
# extracted wires of the base and estimates for the nets of the moved pins
set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# Read the base extraction without the nets of the moved pins
set moved_nets [dict create]
foreach net $touched_nets {
  dict set moved_nets [$net getName] 1
}
set spef_in [open $scratch/eco_base.spef]
set spef_out [open $scratch/eco_kept.spef w]
set moved_ids [dict create]
set keep 1
while {[gets $spef_in line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)} $line -> index name]} {
    if {[dict exists $moved_nets [string map {\\ {}} $name]]} {
      dict set moved_ids "*$index" 1
    }
  } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set keep [expr {![dict exists $moved_ids $id]}]
  }
  if {$keep} {
    puts $spef_out $line
  }
  if {[string match {\*END*} $line]} {
    set keep 1
  }
}
close $spef_in
close $spef_out
read_spef $scratch/eco_kept.spef
source [file join [file dirname [info script]] interface_timing.tcl]
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  puts [format "Before repair, %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_interface_timing {slow fast}

# Drive each moved output from a port buffer of PORT_BUFFER's strength.
# Their wires now run from the tracker in the north band to the east
# edge, longer than the router's estimate before routing shows, and the
# first ECO layout left a BUFx2 on such a wire over the slew limit.
set port_buffer $::env(PORT_BUFFER)
set upsized 0
foreach name $pin_order {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set cell [get_property [sta::db_inst_to_sta $inst] liberty_cell]
  if {![get_property $cell is_buffer] || [[$inst getMaster] getName] eq $port_buffer} {
    continue
  }
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$port_buffer]
  incr upsized
}
puts "Gave $upsized moved outputs a $port_buffer port buffer"

# Repair the groups of ports that the part's settings name, in their
# order, each limited to the paths between its ports and their registers.
# Every other cell and net is held, so that repair cannot spend the
# disturbed-cell allowance on paths that the ECO leaves alone.
set open_signatures [dict create]
set first_group 1
foreach group $::env(ECO_REPAIR_GROUPS) {
  set ports [get_ports $group]
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set open_cells [dict create]
  set open_nets [dict create]
  foreach pin [concat [get_fanout -flat -from $inputs] [get_fanin -flat -to $outputs]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set open_nets [get_full_name $net] 1
    }
    if {[get_property $pin is_port]} {
      continue
    }
    dict set open_cells [get_full_name [get_property $pin instance]] 1
  }
  set held_before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set held_before [$inst getName] 1
    }
    set master [$inst getMaster]
    if {[is_physical $inst]} {
      continue
    }
    set clocked [expr {[$master isBlock] || [$master isSequential]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked || ![dict exists $open_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || ![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "Repair of $group may change [dict size $open_cells] cells and [dict size $open_nets] nets"

  # Note the nets that repair may change
  dict for {name _} $open_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $open_signatures $name]} {
      dict set open_signatures $name [signature $net]
    }
  }

  # Repair slew, capacitance, setup and hold at both corners and in both modes
  if {$first_group} {
    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set first_group 0
  }
  # The nets of the moved pins are estimated from placement until they are
  # routed, and the first ECO layout missed the slew limit of a remap output
  # by 10 ps at sign-off, so repair keeps a fifth of each limit in hand
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing_helper

  # Release the held cells and nets
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![dict exists $held_before [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Show setup and hold of the group's ports after its repair, since the
  # frozen clock tree leaves no clock to move for a hold miss
  report_group_timing $group {slow fast}
}

# Legalize the new and resized cells around the locked base cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $base_cells $name] master location
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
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

# Count the added, resized, moved and removed cells
set changed_cells {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $base_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
    lappend changed_cells $inst
  } elseif {[$inst getLocation] ne $location} {
    dict incr counts moved
    lappend changed_cells $inst
  }
}
dict for {name _} $base_cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
puts "Cells changed by repair: $counts"
set listing [open $::env(REPORTS_DIR)/eco_changed_cells.txt w]
foreach inst $changed_cells {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $listing "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] $nets"
}
close $listing

# Take up the wires of every net whose pins changed or moved
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets $net
    }
  }
}
dict for {name pins} $open_signatures {
  set net [$block findNet $name]
  if {$net ne "NULL" && [signature $net] ne $pins} {
    lappend touched_nets $net
  }
}
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Took up the wires of $destroyed nets"

# Route the changed nets, with the macro pin columns blocked above as
# in the base routing
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Count the router's violations
set violations 0
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "Router violations: $violations"

# Mend, on extracted wires, the hold misses that the new routing made,
# where the part's settings ask for it. Nets that lose their neighbours
# lose coupling capacitance, and in the DDR5-4800 part that took a north
# port's hold at the fast corner from 8.4 to 1.2 ps.
if {[env_var_equals ECO_ROUTED_HOLD 1]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $scratch/eco_routed_hold.spef
  read_spef $scratch/eco_routed_hold.spef
  set routed_cells [dict create]
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Put a buffer in front of each endpoint below the flow's routed hold
  # margin, unless its setup slack cannot carry one
  global_route -start_incremental
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_FIX_GUARD)}]
  set hold_added 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_full_name [get_property $path endpoint]]
      }
    }
    set pins [lsort -unique $pins]
    puts "Routed hold round $round: [llength $pins] endpoints below $margin ps"
    if {[llength $pins] == 0} {
      break
    }
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "  $name is a port and is left as it is"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < 50} {
        puts [format "  %s has %.1f ps of setup slack and is left as it is" $name $setup]
        continue
      }
      insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_FIX_BUFFER) \
        -buffer_name eco_hold -net_name eco_hold_net
      incr hold_added
    }
  }
  puts "Added $hold_added hold buffers on the routed ECO"

  # Legalize the new cells around the locked ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take up the wires of every net of a new or moved cell, and route them
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] &&
        [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_hold_congestion.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_hold_route_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/eco_hold_route_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/eco_hold_route_drc.rpt]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  puts "Router violations after the hold round: $violations"
}

# Fill the rows again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Report timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch/eco_routed.spef
read_spef $scratch/eco_routed.spef
foreach scene $scenes {
  puts [format "After the ECO, %s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_interface_timing {slow fast}
set_mode shift
report_interface_timing {shift_slow shift_fast}

# Write the database and the functional constraints as timed
set_mode func
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$violations > 0} {
  utl::error FLW 903 "The ECO routing ends with $violations violations."
}
