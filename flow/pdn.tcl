# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing $::env(PDN_M5_SPACING) -pitch $::env(PDN_M5_PITCH) -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) -pitch $::env(PDN_M6_PITCH) -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts between M6 and M7 at the default pitch break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# The 6 um high reclaim queue meets only one or two core M6 straps of a
# net, so where the part sets a pitch, it gets M6 straps of its own
if {[env_var_exists_and_non_empty PDN_SMALL_MACRO_M6_PITCH]} {
  set pitch $::env(PDN_SMALL_MACRO_M6_PITCH)
  define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells {fakeram7_64x28} -grid_over_pg_pins \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
  add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing [expr {$pitch / 2.0 - 0.288}] -pitch $pitch -offset 0.27
  add_pdn_connect -grid small_macros -layers {M4 M5}
  add_pdn_connect -grid small_macros -layers {M5 M6}
  add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch {0.08 0.08}
}

# Macro grids: M5 straps over each macro reach its M4 supply pins and
# the M6 straps of the core grid
define_pdn_grid -name macros -voltage_domains CORE -macro -default -grid_over_pg_pins \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
