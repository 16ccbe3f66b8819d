# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set margin [expr {[$core xMin] / double($dbu)}]
set tech [ord::get_db_tech]

# Read the controller port order from the interface specification
set south_order {}
set doc [open $::env(INTERFACE_DOC)]
set in_table 0
set section ""
set previous ""
while {[gets $doc line] >= 0} {
  if {[regexp {^[-=~^]{3,}$} $line] && [regexp {[A-Za-z]} $previous]} {
    set section [string trim $previous]
  }
  set previous $line
  if {$section ne "Controller port order"} {
    continue
  }
  if {[regexp {^\s*([0-9]+)\s+([a-z_]+)(\[([0-9]+):([0-9]+)\])?\s+(in|out)\s*$} $line \
         -> order signal range high low direction]} {
    if {$range eq ""} {
      lappend south_order $signal
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend south_order "$signal\[$bit\]"
      }
    }
  }
}
close $doc
if {[llength $south_order] == 0} {
  utl::error FLW 811 "No controller port order found in $::env(INTERFACE_DOC)."
}

# Sort ports into groups by name, bits in ascending order
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
        lappend names $name
      }
    }
    set keyed {}
    foreach name $names {
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        lappend keyed [list $base $bit $name]
      } else {
        lappend keyed [list $name -1 $name]
      }
    }
    set bases {}
    foreach name $names {
      regsub {\[[0-9]+\]$} $name {} base
      if {[lsearch -exact $bases $base] < 0} {
        lappend bases $base
      }
    }
    foreach base $bases {
      foreach item [lsort -integer -index 1 [lsearch -all -inline -index 0 -exact $keyed $base]] {
        lappend found [lindex $item 2]
      }
    }
  }
  return $found
}

# Spread pins evenly over a stretch of one edge, on the layer's tracks
proc spread_pins {names edge from to layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "north" || $edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch * $dbu < 2 * $step} {
    utl::error FLW 812 "$count pins do not fit on the $edge edge between $from and $to um."
  }
  set index 0
  foreach name $names {
    set position [expr {round(($from + ($index + 0.5) * $pitch) * $dbu)}]
    set position [expr {$origin + round(($position - $origin) / double($step)) * $step}]
    set position [expr {$position / double($dbu)}]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Keep pins off stretches of an edge that a macro stands against, and
# take the part north or east of it where there is one
proc free_span {edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {2 * $::env(MACRO_ROWS_HALO_X) * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      west {
        set near [expr {[$box xMin] - [$core xMin] < $reach}]
        set low [$box yMin]
        set high [$box yMax]
      }
      east {
        set near [expr {[$core xMax] - [$box xMax] < $reach}]
        set low [$box yMin]
        set high [$box yMax]
      }
      north {
        set near [expr {[$core yMax] - [$box yMax] < $reach}]
        set low [$box xMin]
        set high [$box xMax]
      }
      south {
        set near [expr {[$box yMin] - [$core yMin] < $reach}]
        set low [$box xMin]
        set high [$box xMax]
      }
    }
    if {!$near} {
      continue
    }
    set low [expr {$low / double($dbu) - $::env(MACRO_ROWS_HALO_X)}]
    set high [expr {$high / double($dbu) + $::env(MACRO_ROWS_HALO_X)}]
    if {$high > $from && $low < $to} {
      if {$high < $to} {
        set from $high
      } else {
        set to $low
      }
    }
  }
  return [list $from $to]
}

set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set vertical_layer $::env(PIN_LAYER_VERTICAL)

# South edge: read and write channels in the controller's order
set south_ports [ports_matching {rd_* wr_*}]
foreach name $south_ports {
  if {[lsearch -exact $south_order $name] < 0} {
    utl::error FLW 813 "Port $name is missing from the controller port order."
  }
}
foreach name $south_order {
  if {[lsearch -exact $south_ports $name] < 0} {
    utl::error FLW 814 "Port $name of the controller port order is not a port of the design."
  }
}
lassign [free_span south $margin [expr {$die_width - $margin}]] from to
spread_pins $south_order south $from $to $vertical_layer

# North edge: command and free-frame push in the west half, clock and
# reset in the middle, completion and remap in the east half
set middle [expr {$die_width / 2}]
set clock_gap 2.0
lassign [free_span north $margin [expr {$middle - $clock_gap}]] from to
spread_pins [ports_matching {cmd_* free_*}] north $from $to $vertical_layer
spread_pins {clk rst_n} north [expr {$middle - $clock_gap / 2}] [expr {$middle + $clock_gap / 2}] $vertical_layer
lassign [free_span north [expr {$middle + $clock_gap}] [expr {$die_width - $margin}]] from to
spread_pins [ports_matching {cpl_* remap_*}] north $from $to $vertical_layer

# West edge: AHB-Lite with its clock and reset, from the north corner down
lassign [free_span west $margin [expr {$die_height - $margin}]] from to
spread_pins [lreverse [ports_matching {hclk hreset_n ahb_*}]] west $from $to $horizontal_layer

# East edge: scan ports in the upper half, the lower half kept free
lassign [free_span east [expr {$die_height / 2}] [expr {$die_height - $margin}]] from to
spread_pins [lreverse [ports_matching {scan_en test_mode scan_in* scan_out*}]] east $from $to $horizontal_layer

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 815 "Port [$bterm getName] has no place on the outline."
  }
}
