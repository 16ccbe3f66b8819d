# Flip-flops kept at LVT

# Timing repair swaps the threshold voltage of flops too, although the
# part's cell list bars SLVT flops, so the flops and clock gates are held
# while it runs.
proc ::hold_flops {hold} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(S?DFF|SDF|DH|DLL|ICG)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $hold
      incr held
    }
  }
  return $held
}

# Put each SLVT flop that got through back on its LVT twin, and return
# the count, so that setup can be repaired again without swaps
proc ::restore_lvt_flops {} {
  set db [ord::get_db]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((?:S?DFF|SDF|DH|DLL|ICG)\w*)_ASAP7_75t_SL$} $name -> cell]} {
      continue
    }
    set twin [$db findMaster ${cell}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      utl::error FLW 880 "Flop [$inst getName] of $name has no LVT twin."
    }
    $inst swapMaster $twin
    incr restored
  }
  puts "Put $restored SLVT flops back on LVT"
  return $restored
}
