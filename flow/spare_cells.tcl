# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# Look up the island's masters, ties last
set kinds {}
set island_width 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 861 "Spare cell master $name is not in the libraries."
  }
  lappend kinds $kind $master
  incr island_width [$master getWidth]
}
foreach {kind name} [list tie_low $::env(SPARE_TIE_LOW) tie_high $::env(SPARE_TIE_HIGH)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 862 "Tie cell master $name is not in the libraries."
  }
  lappend kinds $kind $master
  incr island_width [$master getWidth]
}

# Collect the rows and what stands in them already
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Give each row its taken spans, sorted along it
proc row_spans {ry0 ry1 boxes} {
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$ry0 < $by1 && $by0 < $ry1} {
      lappend spans [list $bx0 $bx1]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Find the register unit from its flops after global placement
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_DENSE_UNIT) [$inst getName]] &&
      [regexp {DFF|SDF} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] < 10} {
  utl::error FLW 863 "Found [llength $xs] flops matching $::env(SPARE_DENSE_UNIT)."
}
proc quantile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set dense_box [list [quantile $xs 0.05] [quantile $ys 0.05] [quantile $xs 0.95] [quantile $ys 0.95]]
puts "Register unit flops: [llength $xs], box [lmap v $dense_box {format %.1f [expr {$v / double($dbu)}]}] um"

# Lay the grid over the core, at half pitch inside the register unit
set core [$block getCoreArea]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y $pitch]
  }
}
set half [expr {$pitch / 2}]
lassign $dense_box dx0 dy0 dx1 dy1
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $half} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $half} {
    if {$x < $dx0 || $x > $dx1 || $y < $dy0 || $y > $dy1} {
      continue
    }
    set on_grid [expr {(($x - [$core xMin] - $pitch / 2) % $pitch == 0) && \
      (($y - [$core yMin] - $pitch / 2) % $pitch == 0)}]
    if {!$on_grid} {
      lappend points [list $x $y $half]
    }
  }
}

# Place each island in the free row span nearest its point, and drop
# points over macros, where no row lies within half a pitch
set islands {}
foreach point $points {
  lassign $point px py reach
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 orient site
    set dy [expr {abs(($ry0 + $ry1) / 2 - $py)}]
    if {$dy > $reach / 2} {
      continue
    }
    set want [expr {$px - $island_width / 2}]
    set start $rx0
    foreach span [concat [row_spans $ry0 $ry1 $taken] [list [list $rx1 $rx1]]] {
      lassign $span sx0 sx1
      set end [expr {min($sx0, $rx1)}]
      set low [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
      set high [expr {$rx0 + (($end - $island_width - $rx0) / $site) * $site}]
      if {$high >= $low} {
        set cx [expr {$rx0 + (($want - $rx0) / $site) * $site}]
        set cx [expr {min(max($cx, $low), $high)}]
        set dx [expr {abs($cx + $island_width / 2 - $px)}]
        set distance [expr {$dx + $dy}]
        if {$dx <= $reach / 2 && ($best_distance eq "" || $distance < $best_distance)} {
          set best [list $cx $ry0 $ry1 $orient]
          set best_distance $distance
        }
      }
      set start [expr {max($start, $sx1)}]
    }
  }
  if {$best ne ""} {
    lassign $best cx ry0 ry1 orient
    lappend islands $best
    lappend taken [list $cx $ry0 [expr {$cx + $island_width}] $ry1]
  }
}

# Create the cells, tie every gate input low and clock the flop from
# the ungated clock net so that the tree and the stitcher take it as one
# of that clock's flops
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set index 0
set area 0
foreach island $islands {
  lassign $island x y y1 orient
  set prefix [format "%s%03d" $::env(SPARE_PREFIX) $index]
  set low_net [odb::dbNet_create $block "${prefix}_low"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  foreach {kind master} $kinds {
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    switch -glob $kind {
      tie_low { [$inst findITerm L] connect $low_net }
      tie_high { [$inst findITerm H] connect $high_net }
      flop {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr index
}
global_connect

set cell_count [expr {$index * [llength $kinds] / 2}]
puts [format "Spare cells: %d islands, %d cells, %.1f um2" $index $cell_count \
  [expr {$area / double($dbu * $dbu)}]]
