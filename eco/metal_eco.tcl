# Metal-only functional ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_BASE_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set scratch $::env(OBJECTS_DIR)
file mkdir $scratch

# Look up cells and nets by their unescaped names
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}
proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    utl::error FLW 941 "The base has no cell $name."
  }
  return [dict get $::insts $name]
}
proc find_net {name} {
  if {![dict exists $::nets $name]} {
    utl::error FLW 942 "The base has no net $name."
  }
  return [dict get $::nets $name]
}

# Read the edits
set edits {}
set file [open $::env(METAL_EDITS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend edits $line
}
close $file
set endpoints {}
foreach edit $edits {
  lassign $edit kind name
  if {$kind eq "endpoint"} {
    lappend endpoints [find_inst $name]
  }
}

# Time both modes at both corners on the base's extracted wires
source [file join [file dirname [info script]] metal_timing.tcl]
read_modes $::env(METAL_FUNC_SDC) $::env(METAL_SHIFT_SDC)
read_spef $::env(METAL_BASE_SPEF)
report_worst "Base"
report_endpoints "Slack of the patched endpoints on the base, in ps" $endpoints

# Apply the edits. Spare cells and their tie nets are dont_touch, so the
# mark is lifted for the edit and put back on the cells.
set changed [dict create]
set pin_changes {}
set spare_cells {}
foreach edit $edits {
  lassign $edit kind name pin net_name
  switch $kind {
    endpoint {
    }
    create_net {
      if {[dict exists $nets $name]} {
        utl::error FLW 943 "Net $name exists in the base."
      }
      dict set nets $name [odb::dbNet_create $block $name]
      dict set changed $name 1
    }
    connect {
      set inst [find_inst $name]
      set net [find_net $net_name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 944 "Cell $name has no pin $pin."
      }
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend spare_cells $inst
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        set old_name [string map {\\ {}} [$old getName]]
        $old setDoNotTouch 0
        dict set changed $old_name 1
        lappend pin_changes [list lose $old_name $name $pin]
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set changed $net_name 1
      lappend pin_changes [list gain $net_name $name $pin]
    }
    default {
      utl::error FLW 945 "Unknown edit $kind."
    }
  }
}
foreach inst [lsort -unique $spare_cells] {
  $inst setDoNotTouch 1
}

# List the nets whose pins changed and each pin that they lose or gain.
# Their wires stay: the held routing cuts them at the lost pins and adds a
# branch to each gained pin.
puts "Edits: [llength $edits], nets whose pins changed: [dict size $changed]"
set file [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
set file [open $::env(METAL_PINS) w]
foreach change $pin_changes {
  puts $file [join $change " "]
}
close $file

# Time the patched endpoints on the base's wires, with estimates for the
# nets whose pins changed
estimate_parasitics -placement
set spef_in [open $::env(METAL_BASE_SPEF)]
set spef_out [open $scratch/metal_kept.spef w]
set moved_ids [dict create]
set keep 1
while {[gets $spef_in line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)} $line -> index name]} {
    if {[dict exists $changed [string map {\\ {}} $name]]} {
      dict set moved_ids "*$index" 1
    }
  } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set keep [expr {![dict exists $moved_ids $id]}]
  }
  if {$keep} {
    puts $spef_out $line
  }
  if {[string match {\*END*} $line]} {
    set keep 1
  }
}
close $spef_in
close $spef_out
read_spef $scratch/metal_kept.spef
report_worst "Patched before routing"
report_endpoints "Slack of the patched endpoints before routing, in ps" $endpoints

# Write the patched layout for the router
write_def $::env(METAL_PATCHED_DEF)
