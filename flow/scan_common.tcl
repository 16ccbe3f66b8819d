# Scan chain procedures

# Follow a net back through buffers, inverters and clock gates to the
# port or register that drives it
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      return [list register $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [$master getName]]} {
      set next [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
    } else {
      return [list logic $inst]
    }
    set net [$next getNet]
  }
  return [list none ""]
}

# A synchronizer's first stage is a flop whose data comes only from an
# asynchronous input or from flops of another clock. Test inputs are
# constant in function and are passed over, and a macro output counts
# as a register of the same clock.
proc first_stage {inst clock_of} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  set crossing 0
  set visited 0
  while {[llength $pending] > 0 && $visited < 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    incr visited
    lassign [net_source $net] kind source
    switch $kind {
      port {
        if {$source in $::env(TEST_INPUTS)} {
          continue
        }
        if {$source ni $::env(ASYNC_INPUTS)} {
          return 0
        }
        set crossing 1
      }
      register {
        if {![dict exists $clock_of $source] ||
            [dict get $clock_of $source] eq [dict get $clock_of $inst]} {
          return 0
        }
        set crossing 1
      }
      logic {
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
  }
  return $crossing
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell with one connected input, no flop or macro
proc single_input_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}
