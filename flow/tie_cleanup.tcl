# Tie cells that drive nothing
#
# The floorplan step gives every constant input pin a tie cell of its
# own, among them the scan outputs, which the RTL ties low. Stitching
# then drives each scan output from its chain, and the output's tie cell
# is left driving nothing. This script removes every tie cell outside the
# spare islands whose output reaches no pin or port. Sourced by the
# stitching hook after the stitch.

set block [ord::get_db_block]
set ties 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] ||
      [string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    continue
  }
  incr ties
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    utl::error FLW 871 "Tie cell [$inst getName] has [llength $outputs] output pins."
  }
  set net [[lindex $outputs 0] getNet]
  if {$net ne "NULL" &&
      ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "Tie cells outside the spare islands: $ties, of which $removed drove nothing and were removed"
