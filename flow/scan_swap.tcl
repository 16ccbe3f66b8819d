# Scan flop swap

# The stock scan_replace crashes on this platform, so each flop is
# rebuilt here as its SDFH twin under the same name. SDFH has only QN,
# like the DFFHQN flops that synthesis maps to, so no output moves.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[string match ICG* $master_name] || [string match SDFH* $master_name]} {
      continue
    }
    utl::error FLW 821 "[$inst getName] is a $master_name, which has no scan twin."
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 822 "No SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]."
  }

  # Record the connections, then rebuild the instance
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
global_connect
puts "Swapped $swapped flops to scan flops"
