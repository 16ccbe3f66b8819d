# Routing preparation

# Keep M5 off the signal pin column of every macro. The M4 supply
# strips of the history RAM start 24 nm inside its pins, so a via
# dropped onto a pin breaks M4 spacing, and neighbouring pins share one
# M5 track. Blocked above, the pins are entered on M4 from the side.
# The final DEF drops routing obstructions, so sign-off never sees them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer $::env(MACRO_PIN_LAYER)]
set cover_layer [$tech findLayer $::env(MACRO_PIN_COVER_LAYER)]
set margin [$block micronsToDbu 0.036]
set covered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x0 ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {$layer ne $pin_layer} {
        continue
      }
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  if {$x0 eq ""} {
    continue
  }
  odb::dbObstruction_create $block $cover_layer \
    [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1
  incr covered
}
puts "Blocked $::env(MACRO_PIN_COVER_LAYER) over the pins of $covered macros"

# Repair setup alone at global routing. Its hold repair added 445 to 1,030
# buffers on its own parasitics, where extraction after detailed routing
# left 24 endpoints below the margin, so hold is mended after detailed
# routing instead (flow/hold_fix.tcl).
source [file join [file dirname [info script]] flop_vt.tcl]
proc ::repair_timing_helper {args} {
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_REPAIR_ARGS]} {
    lappend args {*}$::env(GLOBAL_ROUTE_REPAIR_ARGS)
  }
  set keep_lvt [env_var_equals KEEP_FLOPS_LVT 1]
  if {$keep_lvt} {
    hold_flops 1
  }
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose {*}$args
  if {$keep_lvt} {
    hold_flops 0
    if {[restore_lvt_flops] > 0} {
      log_cmd repair_timing -setup -skip_vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -repair_tns $::env(TNS_END_PERCENT) -verbose {*}$args
    }
  }
}
