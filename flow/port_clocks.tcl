# Early clocks for input capture flops

# Every input has a minimum delay of 0 from the mean clock arrival, so a
# capture flop clocked after the mean needs hold buffers behind its port
# buffer. The flops that an input reaches through buffers alone are moved
# from their leaf net to a new buffer one level higher in the same
# branch, so that they are clocked PORT_CLOCK_LEAD ahead of the mean at
# the fast corner, but never more than PORT_CLOCK_WINDOW ahead at the slow
# corner, which keeps them inside sign-off's window for port registers.
set block [ord::get_db_block]
set port_lead $::env(PORT_CLOCK_LEAD)
set port_window $::env(PORT_CLOCK_WINDOW)
set skipped_inputs [concat $::env(ASYNC_INPUTS) $::env(TEST_INPUTS)]

# Find the flops that each input reaches through buffers and inverters
set capture_flops {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$bterm getName]
  if {$name in $skipped_inputs || [string match scan_in* $name] || [get_property [get_ports $name] is_clock]} {
    continue
  }
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
        dict set capture_flops [$load_inst getName] $name
      } elseif {[single_input_cell $load_inst]} {
        lappend pending [output_net $load_inst]
      }
    }
  }
}

# Group them by leaf net
set groups {}
dict for {flop_name port} $capture_flops {
  set inst [$block findInst $flop_name]
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend groups [$clock_net getName] $inst
}
puts "Input capture flops: [dict size $capture_flops] on [dict size $groups] leaf nets"

# Nets above a leaf, up to the one that a clock gate drives. The clock
# port's own net is left out, since it feeds the whole tree.
proc nets_above {net} {
  set above {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || ![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend above $net
  }
  return $above
}

proc mean_arrival {insts scene} {
  set values {}
  foreach inst $insts {
    set arrival [rise_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] $scene]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean flop clock arrival at a corner, from every eighth flop
proc mean_flop_arrival {clock scene} {
  set values {}
  set index 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[incr index] % 8 != 0} {
      continue
    }
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [rise_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  puts [format "%s at %s: %d flops sampled, %.1f to %.1f ps" $clock $scene [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Candidate drivers of a group, from the latest to the earliest: each
# net above the leaf, with each buffer from the weakest to the strongest
proc candidates {above} {
  set list {}
  foreach net $above {
    foreach master $::env(PORT_CLOCK_BUFFERS) {
      lappend list [list $net $master]
    }
  }
  return $list
}

proc apply_candidate {buffer candidate} {
  lassign $candidate net master_name
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}

# Give each group a buffer of its own beside its flops, first the
# latest candidate
set fast_mean [mean_flop_arrival clk fast]
set slow_mean [mean_flop_arrival clk slow]
puts [format "Mean clk arrival at the flops: %.1f ps fast, %.1f ps slow" $fast_mean $slow_mean]
set moves {}
set index 0
dict for {leaf_name flops} $groups {
  set leaf [$block findNet $leaf_name]
  set above [nets_above $leaf]
  if {[llength $above] == 0} {
    puts "  $leaf_name: no buffer above it, left as it is"
    continue
  }
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set options [candidates $above]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "port_clock_buffer_$index"]
  set net [odb::dbNet_create $block "port_clock_$index"]
  $net setSigType CLOCK
  incr index
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $flops {
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $net
    lassign [centre $inst] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  apply_candidate $buffer [lindex $options 0]
  dict set moves $leaf_name [list $buffer $flops $options 0 0]
}

# Step each group to an earlier candidate while its flops are later than
# the lead at the fast corner, and back once the slow corner leaves the
# window
for {set pass 0} {$pass < 16} {incr pass} {
  estimate_parasitics -placement
  set stepped 0
  dict for {leaf_name move} $moves {
    lassign $move buffer flops options choice done
    if {$done} {
      continue
    }
    set fast [mean_arrival $flops fast]
    set slow [mean_arrival $flops slow]
    if {$slow < $slow_mean - $port_window && $choice > 0} {
      incr choice -1
      set done 1
    } elseif {$fast > $fast_mean - $port_lead && $choice + 1 < [llength $options]} {
      incr choice
    } else {
      dict set moves $leaf_name [list $buffer $flops $options $choice 1]
      continue
    }
    apply_candidate $buffer [lindex $options $choice]
    dict set moves $leaf_name [list $buffer $flops $options $choice $done]
    incr stepped
  }
  puts "Port clock pass $pass: $stepped buffers changed"
  if {$stepped == 0} {
    break
  }
}
estimate_parasitics -placement

# Put a group back on its leaf where even the latest candidate leaves
# the slow corner's window
set restored 0
dict for {leaf_name move} $moves {
  lassign $move buffer flops options choice
  if {$choice > 0 || [mean_arrival $flops slow] >= $slow_mean - $port_window} {
    continue
  }
  set leaf [$block findNet $leaf_name]
  foreach inst $flops {
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $leaf
  }
  set net [output_net $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  dict unset moves $leaf_name
  incr restored
}
puts "Port clock groups left on their leaf: $restored"

# Remove leaf buffers left with no load
dict for {leaf_name move} $moves {
  set leaf [$block findNet $leaf_name]
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy [[$leaf getFirstOutput] getInst]
    odb::dbNet_destroy $leaf
    puts "  $leaf_name: every flop moved, leaf buffer removed"
  }
}
estimate_parasitics -placement

# Report where the capture flops now stand
dict for {leaf_name move} $moves {
  lassign $move buffer flops options choice
  set_dont_touch [sta::db_inst_to_sta $buffer]
  lassign [lindex $options $choice] net master_name
  puts [format "  %s (%s): %d flops from %s, %+.1f ps fast, %+.1f ps slow against the mean" \
    [$buffer getName] $master_name [llength $flops] [$net getName] \
    [expr {[mean_arrival $flops fast] - $fast_mean}] [expr {[mean_arrival $flops slow] - $slow_mean}]]
}
