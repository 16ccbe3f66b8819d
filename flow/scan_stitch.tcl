# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place once without timing, so that chains can follow the layout
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Add the spare cells, so that their flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]

source [file join [file dirname [info script]] scan_common.tcl]

# Sort the scan flops by the clock port behind them
set clock_of {}
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [net_source [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} {
    utl::error FLW 831 "The clock of [$inst getName] comes from no clock port."
  }
  dict set clock_of $inst $clock
  dict lappend flops_of $clock $inst
}
puts "Scan flops by clock: [join [lmap {clock flops} $flops_of {list $clock [llength $flops]}] {, }]"

# Split the flops of the main clock into chains by location, and give
# every other clock a chain of its own
set clocks [lsort [dict keys $flops_of]]
set main_clock ""
set most 0
foreach clock $clocks {
  if {[llength [dict get $flops_of $clock]] > $most} {
    set most [llength [dict get $flops_of $clock]]
    set main_clock $clock
  }
}
set other_clocks [lsearch -all -inline -not -exact $clocks $main_clock]
set main_chains [expr {$::env(SCAN_CHAIN_COUNT) - [llength $other_clocks]}]
if {$main_chains < 1} {
  utl::error FLW 832 "$::env(SCAN_CHAIN_COUNT) chains are too few for the clocks $clocks."
}

# Order flops in a snake of horizontal bands, from north to south
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {-int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set band [expr {5.4 * $dbu}]
set chains {}
set keyed {}
foreach inst [dict get $flops_of $main_clock] {
  lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set total [llength $by_x]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set first [expr {$chain * $total / $main_chains}]
  set last [expr {($chain + 1) * $total / $main_chains - 1}]
  lappend chains [list $main_clock [snake [lrange $by_x $first $last] $band]]
}
foreach clock $other_clocks {
  lappend chains [list $clock [snake [dict get $flops_of $clock] $band]]
}

# Keep a synchronizer's first stage off the end of a chain
set ordered {}
foreach chain $chains {
  lassign $chain clock flops
  set end [expr {[llength $flops] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index] $clock_of]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 833 "Chain on $clock holds only synchronizer first stages."
  }
  if {$index != $end} {
    set last_flop [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $last_flop]]
  }
  lappend ordered [list $clock $flops]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 834 "The design has no port $name."
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitch: scan_in to the first SI, each QN to the next SI, and the last
# QN through a new buffer to scan_out, whose constant driver is removed
set scan_enable [port_net scan_en]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set chain_file [open $::env(SCAN_STITCH_FILE) w]
puts $chain_file "# chain position clock instance"
set index 0
foreach chain $ordered {
  lassign $chain clock flops
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $chain_file "$index $position $clock [string map {\\ {}} [$inst getName]]"
    incr position
  }

  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set in_use 1
        }
      }
      if {!$in_use} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Chain $index on $clock: [llength $flops] flops"
  incr index
}
close $chain_file

# Remove the tie cells that stitching left driving nothing, where the part asks
if {[info exists ::env(REMOVE_IDLE_TIES)] && $::env(REMOVE_IDLE_TIES) eq "1"} {
  source [file join [file dirname [info script]] tie_cleanup.tcl]
}
global_connect
