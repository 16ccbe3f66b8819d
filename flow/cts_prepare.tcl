# Clock tree preparation

# Estimate clock wires on the layer that the trunks take
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the SRAM clock pins off their nets, so that the tree is balanced
# over the registers alone. The tree builder would otherwise put the
# macros on a tree of their own and clock them far ahead of their flops.
# flow/cts_repair.tcl hangs each pin on the register tree again.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the clock nets"
