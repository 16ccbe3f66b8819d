# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

# Move a macro origin up to the next place where its first signal
# pin is centred on a track of its own layer and of the layer above
proc on_track_origin {master orient x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set mpin [lindex [$mterm getMPins] 0]
    set box [lindex [$mpin getGeometry] 0]
    set layer [$box getTechLayer]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  switch $orient {
    R0 {}
    MY { set pin_x [expr {$width - $pin_x}] }
    MX { set pin_y [expr {$height - $pin_y}] }
    R180 {
      set pin_x [expr {$width - $pin_x}]
      set pin_y [expr {$height - $pin_y}]
    }
    default { utl::error FLW 801 "Orientation $orient is not used for macros." }
  }
  set upper [[$layer getTech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set y_grid [$block findTrackGrid $layer]
    set x_grid [$block findTrackGrid $upper]
  } else {
    set x_grid [$block findTrackGrid $layer]
    set y_grid [$block findTrackGrid $upper]
  }
  lassign [$x_grid getGridPatternX 0] x_origin x_count x_step
  lassign [$y_grid getGridPatternY 0] y_origin y_count y_step
  set ox [expr {round($x * $dbu)}]
  set oy [expr {round($y * $dbu)}]
  set ox [expr {$ox + (($x_origin - $ox - $pin_x) % $x_step + $x_step) % $x_step}]
  set oy [expr {$oy + (($y_origin - $oy - $pin_y) % $y_step + $y_step) % $y_step}]
  return [list [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}]]
}

proc put_macro {inst orient x y} {
  lassign [on_track_origin [$inst getMaster] $orient $x $y] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
  return [expr {$x + [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the macros by master and instance name, and lanes by the first
# lane index in the name. Both lane macros are 128x64 in the DDR5-4800
# speed grade, so the instance name tells them apart.
set history {}
set input {}
set free_frames {}
set reclaim {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob $master {
    fakeregfile_128x64 - fakeregfile_64x64 {
      if {![regexp {lane\\?(?:\[|_)([0-9]+)} $name -> lane]} {
        utl::error FLW 802 "Lane macro $name has no lane index in its name."
      }
      if {[string match *history_buffer* $name]} {
        if {[dict exists $history $lane]} {
          utl::error FLW 803 "Lane $lane has two history RAMs."
        }
        dict set history $lane $inst
      } elseif {[string match *input_buffer* $name]} {
        if {[dict exists $input $lane]} {
          utl::error FLW 804 "Lane $lane has two input buffers."
        }
        dict set input $lane $inst
      } else {
        utl::error FLW 809 "Lane macro $name is neither a history RAM nor an input buffer."
      }
    }
    fakeram7_256x32 { lappend free_frames $inst }
    fakeram7_64x28 { lappend reclaim $inst }
    default { utl::error FLW 805 "Macro $name of $master has no place in the floorplan." }
  }
}

set lanes [dict size $history]
if {$lanes == 0 || [lsort -integer [dict keys $history]] ne [lsort -integer [dict keys $input]]} {
  utl::error FLW 806 "History RAMs are in lanes [dict keys $history], input buffers in lanes [dict keys $input]."
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $history $lane]} {
    utl::error FLW 807 "Lane indices are not 0 to [expr {$lanes - 1}]."
  }
}
if {[llength $free_frames] != 1 || [llength $reclaim] != 1} {
  utl::error FLW 808 "Expected one free-frame cache and one reclaim queue."
}
puts "Found $lanes lanes"

# Widest spacing rule among the layers that both macros block
proc blocked_spacing {first second} {
  set layers {}
  foreach obstruction [$first getObstructions] {
    dict set layers [[$obstruction getTechLayer] getName] [$obstruction getTechLayer]
  }
  set spacing 0
  foreach obstruction [$second getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[dict exists $layers [$layer getName]]} {
      set spacing [expr {max($spacing, [$layer getSpacing])}]
    }
  }
  return $spacing
}

# Lane columns east of the west column, history RAM and input buffer
# back to back in the middle with their pins facing outwards. The pair
# stands apart by at least the spacing of the layers that both block,
# since the router checks blockages of two macros against each other.
set lane_width [expr {($core_x1 - $core_x0 - $::env(WEST_COLUMN_WIDTH)) / $lanes}]
set band_y [expr {$core_y0 + $::env(LANE_BAND_CENTER) * $core_height}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set history_ram [dict get $history $lane]
  set input_ram [dict get $input $lane]
  set centre [expr {$core_x0 + $::env(WEST_COLUMN_WIDTH) + ($lane + 0.5) * $lane_width}]
  set history_width [expr {[[$history_ram getMaster] getWidth] / double($dbu)}]
  set history_height [expr {[[$history_ram getMaster] getHeight] / double($dbu)}]
  set input_height [expr {[[$input_ram getMaster] getHeight] / double($dbu)}]
  set history_east [put_macro $history_ram R0 [expr {$centre - $history_width}] \
    [expr {$band_y - $history_height / 2}]]
  set pair_gap [expr {[blocked_spacing [$history_ram getMaster] [$input_ram getMaster]] / double($dbu)}]
  put_macro $input_ram MY [expr {$history_east + $pair_gap}] [expr {$band_y - $input_height / 2}]
}

# Free-frame cache flush with the west edge, pins east
set cache [lindex $free_frames 0]
set cache_height [expr {[[$cache getMaster] getHeight] / double($dbu)}]
put_macro $cache MY $core_x0 [expr {$band_y - $cache_height / 2}]

# Reclaim queue at the west end of the tracker band, pins east
set queue [lindex $reclaim 0]
set queue_height [expr {[[$queue getMaster] getHeight] / double($dbu)}]
put_macro $queue MY [expr {$core_x0 + $::env(WEST_COLUMN_WIDTH)}] \
  [expr {$core_y0 + $::env(RECLAIM_BAND_CENTER) * $core_height - $queue_height / 2}]

# Keep the pin side of each macro clear for global placement. The
# blockage is soft, so that repair and hold buffers may still go there.
set keepout [expr {round($::env(MACRO_PIN_KEEPOUT) * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [concat [dict values $history] [dict values $input] $free_frames $reclaim] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $halo_x + $keepout}]
  } else {
    set x0 [expr {[$box xMin] - $halo_x - $keepout}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
