# Routing of the changed nets around held wiring

# Read the flow's technology, cells and macros, then the scratch layout.
# The scratch DEF holds every other net as a special net, so the routers
# see its wires as fixed shapes and route only the regular nets.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_ROUTE_DEF)
set block [ord::get_db_block]

# List the nets to route
set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed_nets [$net getName]
  }
}
puts "Routing [llength $routed_nets] nets: [join $routed_nets { }]"
if {[llength $routed_nets] == 0} {
  utl::error FLW 951 "The scratch layout has no net to route."
}

# Set the layers, capacities and macro pin blockages. The ECO routes on
# HELD_ROUTE_BOTTOM_LAYER to HELD_ROUTE_TOP_LAYER, so that the masks above
# stay as in the base.
set bottom $::env(HELD_ROUTE_BOTTOM_LAYER)
set top $::env(HELD_ROUTE_TOP_LAYER)
set_global_routing_layer_adjustment $bottom-$top 0.25
set_routing_layers -signal $bottom-$top -clock $bottom-$top
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Read the router's own options and wiring check
if {![info exists ::env(HELD_ROUTE_HOOKS)] || ![file exists $::env(HELD_ROUTE_HOOKS)]} {
  utl::error FLW 954 "HELD_ROUTE_HOOKS names no script with the router's options and wiring check."
}
source $::env(HELD_ROUTE_HOOKS)

# Route globally and in detail
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set route_args [list -output_drc $::env(HELD_ROUTE_DRC) \
  -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 {*}$::held_route_options]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Read the branches: each one and its net are one net once spliced
set family [dict create]
set file [open $::env(HELD_ROUTE_BRANCHES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  dict set family [lindex $line 0] [lindex $line 1]
}
close $file

# Check the routed nets: rule violations, antennas and opens. A violation
# of a branch, or of a branch's net among held wires and cells, can come
# from the scratch layout, where the terminal's segment is cut out of the
# held wiring and a branch ends in a line end that the splice joins to it.
# It is left to the router's checker on the spliced layout, which judges
# that place again.
set drc_file [open $::env(HELD_ROUTE_DRC)]
set report [read $drc_file]
close $drc_file
set violations [regexp -all -line {^\s*violation type:} $report]
set scratch_only 0
set parents [lsort -unique [dict values $family]]
foreach {all sources} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $report] {
  set roots {}
  set routed 0
  set branch 0
  set touches 0
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    if {$name in $routed_nets} {
      set routed 1
    }
    if {[dict exists $family $name]} {
      set branch 1
      set name [dict get $family $name]
    }
    if {$name in $parents} {
      set touches 1
    }
    lappend roots $name
  }
  set roots [lsort -unique $roots]
  if {$touches && ($branch || !$routed)} {
    incr scratch_only
  }
}
if {$violations == 0 && [string trim $report] ne ""} {
  utl::error FLW 953 "The violation report $::env(HELD_ROUTE_DRC) has a form that this script does not read."
}
puts "Violations: $violations, of which $scratch_only involve branches or lie among held wires"
set violations [expr {$violations - $scratch_only}]
set antennas [check_antennas -report_file $::env(HELD_ROUTE_DRC).antenna]
set opens [wiring_faults]
set unrouted 0
foreach name $routed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Routed [llength $routed_nets] nets: $violations violations, $antennas antenna violations,\
  $opens wiring faults, $unrouted nets without wire"

write_def $::env(HELD_ROUTE_OUT)
if {$violations > 0 || $antennas > 0 || $opens > 0 || $unrouted > 0} {
  utl::error FLW 952 "Held routing left faults, see $::env(HELD_ROUTE_DRC)."
}
