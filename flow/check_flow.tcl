# Constraint and supply checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set faults {}
set report [open $::env(CHECK_REPORT) w]
puts $report "Checks of [file tail $::env(CHECK_ODB)] in mode $::env(CHECK_MODE)"

# Read the mode's constraints. Any warning while reading means that a
# constraint matched nothing or did not apply as written.
if {![file readable $::env(CHECK_SDC)]} {
  utl::error FLW 841 "No constraints for mode $::env(CHECK_MODE): $::env(CHECK_SDC)"
}
if {[catch {tee -variable sdc_messages -quiet [list read_sdc $::env(CHECK_SDC)]} message]} {
  append sdc_messages "\n$message"
}
puts $report "\nReading $::env(CHECK_SDC)\n$sdc_messages"
# A filter that keeps nothing is only a query: a constraint given an
# empty list warns on its own.
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR|Error} $line] && ![regexp {STA-3486} $line]} {
    lappend faults "constraint: [string trim $line]"
  }
}

# Every endpoint constrained, every register clocked, as check_setup
# counts them
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -variable setup_messages -quiet {check_setup -verbose}
puts $report "\ncheck_setup\n$setup_messages"
foreach line [split $setup_messages "\n"] {
  if {[regexp {^\s*Warning|^\s*[0-9]+ .*(unconstrained|no clock|no input delay|no output delay|loop)} $line]} {
    lappend faults "setup: [string trim $line]"
  }
}

# Worst slack at the slow corner
set slack [worst_slack -max -corner slow]
puts $report "\nWorst setup slack at the slow corner: [format %.1f $slack]"

# Supply pins of every instance on a supply net, and the grid connected
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend faults "supply: [expr {$unconnected - 20}] more unconnected supply pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply: grid of [$net getName]: $message"
    }
  }
}

# Every supply pin of a macro must have a via of the grid on it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        foreach shape [$iterm getGeometries] {
          lassign $shape layer pin_box
          if {[$layer getName] eq $bottom &&
              [$sbox xMin] < [$pin_box xMax] && [$sbox xMax] > [$pin_box xMin] &&
              [$sbox yMin] < [$pin_box yMax] && [$sbox yMax] > [$pin_box yMin]} {
            incr vias
            break
          }
        }
      }
    }
    puts $report "Macro [$inst getName] [[$iterm getMTerm] getName]: $vias grid vias"
    if {$vias == 0} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] does not reach the grid"
    }
  }
}

# Report
puts $report "\nFaults: [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report
foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 842 "[llength $faults] faults in mode $::env(CHECK_MODE); see $::env(CHECK_REPORT)"
}
puts "Checks passed in mode $::env(CHECK_MODE): no faults, worst setup slack [format %.1f $slack]"
