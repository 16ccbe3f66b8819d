# Layout views for checks and pictures

read_db $::env(VIEW_ODB)
file mkdir $::env(VIEW_DIR)
set stem [file rootname [file tail $::env(VIEW_ODB)]]
write_def $::env(VIEW_DIR)/$stem.def
write_verilog $::env(VIEW_DIR)/$stem.v

# Record the flow settings that the floorplan check reads
set settings {}
foreach name {DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PIN_KEEPOUT
              MIN_ROW_PIECE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
              SCAN_CHAIN_COUNT INTERFACE_DOC TECH_LEF SC_LEF ADDITIONAL_LEFS
              TAP_CELL_NAME PLACE_SITE} {
  lappend settings "  \"$name\": \"[string trim [regsub -all {\s+} $::env($name) { }]]\""
}
set out [open $::env(VIEW_DIR)/$stem.settings.json w]
puts $out "\{\n[join $settings ",\n"]\n\}"
close $out
puts "Wrote $stem.def, $stem.v and $stem.settings.json to $::env(VIEW_DIR)"
