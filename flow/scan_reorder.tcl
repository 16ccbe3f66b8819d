# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so a
# link often joins two flops on different leaves, and each such link
# costs hold buffers in shift mode. Once the tree is built, the flops of
# each clock are ordered again: leaf by leaf, in placement order within a
# leaf, with the same number of chains of the same lengths and the same
# scan ports. From one leaf to the next, a leaf that is clocked later
# than the current one at the fast corner costs SCAN_ORDER_PENALTY um of
# wire for each ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set penalty [expr {$::env(SCAN_ORDER_PENALTY) * $dbu}]

# Read the stitched chains
set stitched {}
set chain_clock {}
set clock_of {}
set stitch_file [open $::env(SCAN_STITCH_FILE)]
foreach line [split [read $stitch_file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 861 "Scan flop $name of chain $chain is gone."
  }
  dict lappend stitched $chain $inst
  dict set chain_clock $chain $clock
  dict set clock_of $inst $clock
}
close $stitch_file

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc link_length {from to} {
  lassign [centre $from] x1 y1
  lassign [centre $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc chain_figures {flops} {
  set length 0
  set crossings 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      set length [expr {$length + [link_length $previous $inst]}]
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr crossings
      }
    }
    set previous $inst
  }
  return [list $length $crossings]
}

proc report_order {label chains} {
  set length 0
  set crossings 0
  set sizes {}
  dict for {chain flops} $chains {
    lassign [chain_figures $flops] chain_length chain_crossings
    set length [expr {$length + $chain_length}]
    incr crossings $chain_crossings
    lappend sizes [llength $flops]
  }
  puts [format "%s: chains of %s flops, %d links across leaves, link length %.0f um" \
    $label [join $sizes /] $crossings [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
report_order "Stitched order" $stitched

# Distance from a point to a box, zero inside it
proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$dx + $dy}]
}

# Order the flops of one piece from the one nearest a point onwards,
# each followed by its nearest remaining neighbour
proc nearest_path {flops x y} {
  set remaining {}
  foreach inst $flops {
    lassign [centre $inst] fx fy
    lappend remaining [list $inst $fx $fy]
  }
  set path {}
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $remaining {
      lassign $item inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y
    lappend path $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $path
}

# Leaf nets and their arrival at the fast corner
set leaf_arrival {}
set leaf_flops {}
dict for {inst clock} $clock_of {
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $leaf_arrival $name]} {
    dict set leaf_arrival $name [rise_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] fast]
  }
  dict lappend leaf_flops $name $inst
}

# Cut the leaves of each clock, from west to east, into as many pieces
# as that clock has chains, of the stitched lengths. A leaf on a cut is
# split by x.
set ordered {}
foreach clock [lsort -unique [dict values $chain_clock]] {
  set indices [lsort -integer [lmap {chain owner} $chain_clock {expr {$owner eq $clock ? $chain : [continue]}}]]
  set quotas [lmap chain $indices {llength [dict get $stitched $chain]}]
  set keyed {}
  dict for {name flops} $leaf_flops {
    if {[dict get $clock_of [lindex $flops 0]] ne $clock} {
      continue
    }
    set sum 0
    foreach inst $flops {
      set sum [expr {$sum + [lindex [centre $inst] 0]}]
    }
    lappend keyed [list [expr {$sum / double([llength $flops])}] $name]
  }
  set pieces_of {}
  set slot 0
  set room [lindex $quotas 0]
  foreach item [lsort -real -index 0 $keyed] {
    set name [lindex $item 1]
    set flops [lmap entry [lsort -integer -index 0 [lmap inst [dict get $leaf_flops $name] {
      list [lindex [centre $inst] 0] $inst
    }]] {lindex $entry 1}]
    while {[llength $flops] > 0} {
      if {$room == 0} {
        incr slot
        set room [lindex $quotas $slot]
      }
      set take [expr {min($room, [llength $flops])}]
      dict lappend pieces_of $slot [list $name [lrange $flops 0 [expr {$take - 1}]]]
      set flops [lrange $flops $take end]
      incr room -$take
    }
  }

  # Walk the pieces of each chain from the north, each time to the piece
  # that costs least in wire and in later clocking
  foreach chain $indices slot [lsort -integer [dict keys $pieces_of]] {
    set remaining {}
    set top ""
    foreach piece [dict get $pieces_of $slot] {
      lassign $piece name flops
      set xs [lmap inst $flops {lindex [centre $inst] 0}]
      set ys [lmap inst $flops {lindex [centre $inst] 1}]
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      lappend remaining [list $name $flops $box [dict get $leaf_arrival $name]]
      if {$top eq "" || [lindex $box 3] > $top} {
        set top [lindex $box 3]
        set x [lindex $box 0]
        set y [lindex $box 3]
        set arrival [dict get $leaf_arrival $name]
      }
    }
    set path {}
    while {[llength $remaining] > 0} {
      set best 0
      set best_cost ""
      set index 0
      foreach item $remaining {
        lassign $item name flops box piece_arrival
        set cost [expr {[box_distance $x $y $box] + $penalty * max(0.0, $piece_arrival - $arrival)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      lassign [lindex $remaining $best] name flops box arrival
      set remaining [lreplace $remaining $best $best]
      set run [nearest_path $flops $x $y]
      lassign [centre [lindex $run end]] x y
      lappend path {*}$run
    }

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $path] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $path $index] $clock_of]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 862 "Chain $chain holds only synchronizer first stages."
    }
    if {$index != $end} {
      set last_flop [lindex $path $index]
      set path [concat [lreplace $path $index $index] [list $last_flop]]
    }
    dict set ordered $chain $path
  }
}
set ordered [dict create {*}[lsort -integer -stride 2 -index 0 $ordered]]
report_order "Leaf order" $ordered

# Find where each chain's tail meets its scan output: walk back from the
# port through cells that feed nothing else, since repair may have
# replaced the stitched scan-out buffer by inverters or shared one with
# the logic. The cut keeps an even number of inverters before the port,
# as the chains' check expects.
proc tail_input {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set cut "NULL"
  set inverters 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![single_input_cell $inst]} {
      break
    }
    if {![is_buffer $inst]} {
      incr inverters
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$inverters % 2 == 0} {
      set cut $input
    }
    set net [$input getNet]
  }
  return $cut
}

# Where repair shared the tail's repeaters with the logic so that no cut
# keeps the inversions even, drive the port from a buffer of its own and
# leave the old repeaters to the logic or to the cleanup below
set tails {}
set tail_nets {}
dict for {chain flops} $stitched {
  set port "scan_out\[$chain\]"
  set cut [tail_input $port]
  if {$cut eq "NULL"} {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set old_driver [$port_net getFirstOutput]
    if {$old_driver eq "NULL"} {
      utl::error FLW 863 "Nothing drives $port."
    }
    $old_driver disconnect
    set buffer [odb::dbInst_create [ord::get_db_block] \
      [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_tail_buffer_$chain"]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
    set cut [$buffer findITerm A]
    set old_inst [$old_driver getInst]
    foreach iterm [$old_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tail_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $old_inst
    puts "Chain $chain: $port driven by a new buffer, since repair shared its repeaters"
  }
  dict set tails $chain $cut
}

# Take every scan input off its net, keeping each chain's head net
set head_nets {}
set old_nets {}
dict for {chain flops} $stitched {
  dict set head_nets $chain [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}

# Stitch again, and hang each scan-out buffer on its chain's new end
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# chain position clock instance"
dict for {chain flops} $ordered {
  set previous [dict get $head_nets $chain]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
    puts $chain_file "$chain $position [dict get $chain_clock $chain] [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set tail [dict get $tails $chain]
  set buffer [$tail getInst]
  $tail disconnect
  $tail connect $previous
  lassign [centre [lindex $flops end]] x y
  $buffer setLocation $x $y
}
close $chain_file

# Remove buffers and inverters that fed scan inputs alone
set removed 0
set pending [lsort -unique [concat $old_nets $tail_nets]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "Removed $removed cells that drove scan inputs alone"
