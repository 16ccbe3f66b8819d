# Macro clocks and timing repair after the clock tree

set block [ord::get_db_block]
set hold_scene fast

# Rising-edge arrival at a pin, midway between early and late
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Spread of the flop clock latencies of a clock
proc latency_spread {clock scene} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [rise_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return "$clock at $scene: no flops"
  }
  return [format "%s at %s: flop latency %.1f to %.1f ps" $clock $scene \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  set cell [sta::db_inst_to_sta $inst]
  return [get_property [get_property $cell liberty_cell] is_buffer]
}

proc distance {inst x y} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Read the constraints again, so that port delays follow the built tree
set ::clock_tree_built 1
set_mode func
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time scan shift as well, at both corners, so that repair also mends
# hold on the paths that only shift mode checks, from the tester's
# resets into their synchronizers
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
foreach scene {slow fast} {
  puts [latency_spread clk $scene]
}

# Give each SRAM its own clock buffer beside its clock pins, so that the
# 25 fF of each pin stays off the tree's nets. The buffer hangs on the
# branch of the register tree that ends nearest the macro, at the lowest
# level whose arrival at the macro pins, at the fast corner, is at least
# MACRO_CLOCK_LEAD ahead of the flops that launch into the macro, and
# never on a net driven further than MACRO_CLOCK_REACH from the pins,
# whose long wire would blunt the clock edge. Only nets behind buffers
# of the pins' own net are taken, so the macro keeps its clock and its
# clock gate.
set lead $::env(MACRO_CLOCK_LEAD)
set reach [$block micronsToDbu $::env(MACRO_CLOCK_REACH)]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set by_macro {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro $inst_name [list $pin_name $net_name]
}

set index 0
dict for {inst_name pins} $by_macro {
  set inst [$block findInst $inst_name]
  set cell [sta::db_inst_to_sta $inst]
  set roots [lsort -unique [lmap entry $pins {lindex $entry 1}]]
  if {[llength $roots] != 1} {
    utl::error FLW 853 "The clock pins of $inst_name were on [llength $roots] nets."
  }
  set root [$block findNet [lindex $roots 0]]
  if {$root eq "NULL"} {
    utl::error FLW 852 "Clock net [lindex $roots 0] of $inst_name is gone."
  }

  # Launching flops and their mean clock arrival
  set data_pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend data_pins $pin
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
    set start_inst [sta::sta_to_db_inst $start]
    if {[[$start_inst getMaster] isBlock] || ![[$start_inst getMaster] isSequential]} {
      continue
    }
    set clock_iterm [$start_inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      continue
    }
    set arrival [rise_arrival [sta::db_to_sta_pin $clock_iterm] $hold_scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 851 "No clocked flop launches into $inst_name."
  }
  set launch [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

  # Buffer beside the clock pins, driving all of them
  set first [$inst findITerm [lindex $pins 0 0]]
  lassign [$first getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set macro_net [odb::dbNet_create $block "macro_clock_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $macro_net
  }
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - [$buffer_master getWidth] - [$block micronsToDbu 1.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + [$block micronsToDbu 1.0]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index

  # Walk the buffers below the pins' own net
  set parent [dict create $root ""]
  set pending [list $root]
  set nearest ""
  set nearest_distance ""
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        continue
      }
      if {[[$load_inst getMaster] isSequential]} {
        set leaf 1
        continue
      }
      if {![is_buffer $load_inst]} {
        continue
      }
      set child [output_net $load_inst]
      if {$child ne "NULL" && ![dict exists $parent $child]} {
        dict set parent $child $net
        lappend pending $child
      }
    }
    if {$leaf && $net ne $root} {
      set gap [distance [[$net getFirstOutput] getInst] $pin_x $pin_y]
      if {$nearest eq "" || $gap < $nearest_distance} {
        set nearest $net
        set nearest_distance $gap
      }
    }
  }

  # Go up from that leaf until the macro pins are early enough, and keep
  # the net that gave the largest lead. The pins' own net is driven by a
  # clock gate or the clock port and is taken only where no buffer stands
  # below it. On a lane's gate output, a buffer at the macro pins hangs a
  # long wire on the gate and slows the whole lane's tree, and a buffer
  # beside the gate drives that wire itself and clocked the macros 7 to 42
  # ps later than the branch's first buffer does.
  set macro_pin [sta::db_to_sta_pin $first]
  set chain {}
  for {set net $nearest} {$net ne "" && $net ne $root} {set net [dict get $parent $net]} {
    lappend chain $net
  }
  if {[llength $chain] == 0} {
    set chain [list $root]
  }
  # The reach is passed only while the macro would still be clocked less
  # than MACRO_CLOCK_MIN_LEAD ahead of its flops, because a clock that
  # arrives after the launching flops costs hold buffers on every input.
  set chosen ""
  set chosen_lead ""
  foreach net $chain {
    set far [expr {[distance [[$net getFirstOutput] getInst] $pin_x $pin_y] > $reach}]
    if {$chosen ne "" && $far && $chosen_lead >= $::env(MACRO_CLOCK_MIN_LEAD)} {
      break
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [rise_arrival $macro_pin $hold_scene]
    [$buffer findITerm A] disconnect
    if {$arrival eq ""} {
      continue
    }
    set net_lead [expr {$launch - $arrival}]
    puts [format "  %s from %s: %.1f ps ahead%s" $inst_name [$net getName] $net_lead \
      [expr {$far ? ", beyond the reach" : ""}]]
    if {$chosen eq "" || $net_lead > $chosen_lead} {
      set chosen $net
      set chosen_lead $net_lead
    }
    if {$chosen_lead >= $lead} {
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $chain end]
  }
  [$buffer findITerm A] connect $chosen
  set_dont_touch [sta::db_inst_to_sta $buffer]
  puts [format "Clocked %s from %s through %s, %.1f ps ahead of its launching flops" \
    $inst_name [[[$buffer findITerm A] getNet] getName] [$buffer getName] \
    [expr {$launch - [rise_arrival $macro_pin $hold_scene]}]]
}
global_connect
estimate_parasitics -placement

# Clock the input capture flops early, then read the constraints again,
# so that port delays count from the mean of the changed tree
source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
set_mode func
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS_SDC)
set_mode func
estimate_parasitics -placement

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
global_connect
estimate_parasitics -placement

# Buffer the long wires that the new order leaves, such as a west chain's
# tail to its scan output on the east edge. Left to setup repair, such a
# tail starts it over 100 ps short, and the repair gives slack away on the
# lane loop while it mends it.
if {[env_var_exists_and_non_empty LONG_WIRE_MAX]} {
  repair_design -max_wire_length $::env(LONG_WIRE_MAX)
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# Count the hold misses by kind before repair
set hold_misses {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > $::env(HOLD_SLACK_MARGIN)} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict incr hold_misses "macro inputs"
    } elseif {$pin_name eq "SI"} {
      dict incr hold_misses "scan inputs"
    } else {
      dict incr hold_misses "flop $pin_name pins"
    }
  }
}
puts "Hold misses below $::env(HOLD_SLACK_MARGIN) ps before repair: $hold_misses"

# Report the macro clock arrivals against their launching flops
foreach inst_name [dict keys $by_macro] {
  set inst [$block findInst $inst_name]
  foreach entry [dict get $by_macro $inst_name] {
    set pin [sta::db_to_sta_pin [$inst findITerm [lindex $entry 0]]]
    set line "Macro clock [get_full_name $pin]:"
    foreach scene {slow fast} {
      append line " $scene [format %.1f [rise_arrival $pin $scene]] ps"
    }
    puts $line
  }
}

# Put a buffer on every input port that meets logic directly. Repair
# at placement may take the port buffer out of a critical path, but
# sign-off wants one at each switching port, so these are kept.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set direct 0
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock] || ![is_buffer $load_inst]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
  puts "Buffered input port [$bterm getName]"
}
puts "Buffered $port_buffers input ports"

# Repair setup and hold at both corners, then legalize. Placement
# repair may have made flops SLVT already, so they go back first.
if {[env_var_equals KEEP_FLOPS_LVT 1]} {
  source [file join [file dirname [info script]] flop_vt.tcl]
  restore_lvt_flops
  puts "Held [hold_flops 1] flops and clock gates at their cells"
}
if {[env_var_exists_and_non_empty HOLD_REPAIR_CELLS]} {
  # Setup first, then hold with the kit's hold buffers allowed, which
  # give more delay for their area than the repair's buffers
  repair_timing_helper -setup
  set hold_cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
} else {
  repair_timing_helper
}
if {[env_var_equals KEEP_FLOPS_LVT 1]} {
  hold_flops 0
  if {[restore_lvt_flops] > 0} {
    repair_timing -setup -skip_vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene {slow fast} {
  puts [latency_spread clk $scene]
}
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
