# Parasitics of a routed layout for the ECO's timing

# Extract as sign-off does, with the platform's via resistances and one
# process corner. The router's own extraction read the base 11 ps short of
# sign-off's setup slack (runs/r27). The Liberty files give the units in
# which the platform states its resistances.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
