# Timing of the patched endpoints

# Give the shift mode its scenes beside the functional ones
proc read_modes {func_sdc shift_sdc} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $shift_sdc
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

proc report_worst {title} {
  foreach scene {slow fast shift_slow shift_fast} {
    set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $title $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  set_mode func
}

proc report_endpoints {title insts} {
  puts "$title"
  puts [format "  %-52s %9s %9s %9s %9s" endpoint "setup SS" "hold FF" "shift SS" "shift FF"]
  foreach inst $insts {
    set pin [sta::db_to_sta_pin [$inst findITerm D]]
    set line [format "  %-52s" [string map {\\ {}} [$inst getName]]]
    foreach {scene kind} {slow max fast min shift_slow max shift_fast min} {
      set mode [expr {[string match shift* $scene] ? "shift" : "func"}]
      set_mode $mode
      set path [lindex [find_timing_paths -to $pin -path_delay $kind -scene $scene] 0]
      if {$path eq ""} {
        append line [format " %9s" untimed]
      } else {
        append line [format " %9.1f" [get_property $path slack]]
      }
    }
    set_mode func
    puts $line
  }
}

