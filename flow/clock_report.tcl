# Clock tree report

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(CLOCK_REPORT_STAGE)
set report_corner [lindex $::env(CORNERS) 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Read the stage's constraints with the driving cells taken from
# whichever library is loaded, since only one corner is
set sdc_in [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all -- {-library \S+ } $sdc_text {} sdc_text
set sdc_file $::env(OBJECTS_DIR)/clock_report_$stage.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed layout on extracted wires, earlier stages on estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The routed stages read the SPEF of the final report, since the
# router's own extraction leaves this session's nets unannotated, or the
# SPEF that CLOCK_REPORT_SPEF names
if {$routed} {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    set spef $::env(CLOCK_REPORT_SPEF)
  }
  if {![file exists $spef]} {
    utl::error FLW 871 "The routed stage $stage has no parasitics file $spef."
  }
  read_spef $spef
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated"
}
set_propagated_clock [all_clocks]

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set report_file $::env(REPORTS_DIR)/clock_${stage}_$report_corner.rpt
set report [open $report_file w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "Clock tree of $stage at the $report_corner corner, $wires wires"
if {$routed} {
  say "parasitics: $spef"
}

# Latency at the flops of each clock, macros and clock gates left out
set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock] || [is_gate $inst]} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      dict set latency $name [get_full_name $pin] $arrival
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    say "$name: no flops"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  say [format "%s: %d flops, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name [llength $values] $low $high [mean $values] [expr {$high - $low}]]
}

# Flops on port paths against the mean of their clock. The test inputs
# are constant in function and reach every flop, so they are left out,
# and so are the clock ports, which the port property does not mark.
set port_flops {}
set skipped_inputs $::env(TEST_INPUTS)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_inputs [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_name $port] in $skipped_inputs} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set port_flops [get_full_name $cell] 1
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_flops [get_full_name $cell] 1
  }
}
dict for {name pins} $latency {
  set clock_mean [mean [dict values $pins]]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin arrival} $pins {
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $port_flops $cell]} {
      continue
    }
    incr count
    if {abs($arrival - $clock_mean) > $worst} {
      set worst [expr {abs($arrival - $clock_mean)}]
      set worst_pin $pin
    }
  }
  say [format "%s: %d port flops, furthest %.1f ps from the mean (%s)" $name $count $worst $worst_pin]
}

# Slew at every pin of the clock network, worst first
set slews {}
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pending [list [sta::sta_to_db_net [get_nets -of_objects $source]]]
    set seen {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
          # Clock buffers and gate inputs carry the clock without being clock pins
          set master [[$iterm getInst] getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            continue
          }
        }
        lappend clock_pins $pin
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
}
foreach pin $clock_pins {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
say [format "clock network: %d pins, worst slew %.1f ps at %s" [llength $slews] {*}[lindex $slews 0]]
foreach item [lrange $slews 0 9] {
  puts $report [format "  %7.1f  %s" {*}$item]
}

# SRAM clocks against the flops that launch into them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  set data_pins {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  set launch {}
  foreach start [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
    set start_inst [sta::sta_to_db_inst $start]
    if {[[$start_inst getMaster] isBlock] || ![[$start_inst getMaster] isSequential]} {
      continue
    }
    set arrival [rise_arrival [sta::db_to_sta_pin [$start_inst findITerm CLK]]]
    if {$arrival ne ""} {
      lappend launch $arrival
    }
  }
  foreach pin $clock_pins {
    set arrival [rise_arrival $pin]
    say [format "macro %s: clock at %.1f ps, %d launching flops at %.1f ps, lead %.1f ps" \
      [get_full_name $pin] $arrival [llength $launch] [mean $launch] [expr {[mean $launch] - $arrival}]]
  }
}

# Buffers added by hold repair, and the Vt mix
proc is_buffer {inst} {
  set cell [get_property [sta::db_inst_to_sta $inst] liberty_cell]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Sort a hold buffer by the path that it delays: a chain that ends on a
# scan input is a scan link, one that ends on a macro pin delays a macro
# input, one that starts at a port delays an input port
proc hold_class {inst} {
  set pending [list [output_net $inst]]
  set seen {}
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {![[$load_inst getMaster] isBlock] && [is_buffer $load_inst]} {
        lappend pending [output_net $load_inst]
      } else {
        lappend sinks $load
      }
    }
  }
  foreach sink $sinks {
    if {[[$sink getMTerm] getName] eq "SI"} {
      return "scan links"
    }
  }
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      return "macro inputs"
    }
  }
  set net [input_net $inst]
  for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "input ports"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  return "other functional paths"
}

set hold 0
set hold_classes [dict create "scan links" 0 "input ports" 0 "macro inputs" 0 "other functional paths" 0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold
    dict incr hold_classes [hold_class $inst]
  }
}
say [format "cells: %d standard cells, %d hold buffers, %.1f%% SLVT" $cells $hold [expr {100.0 * $slvt / $cells}]]
set line "hold buffers by class:"
dict for {class count} $hold_classes {
  append line [format " %s %d," $class $count]
}
say [string trimright $line ,]
close $report
