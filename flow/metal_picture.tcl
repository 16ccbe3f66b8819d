# Metal ECO picture

package require json
set settings [json::json2dict [read [open $::env(PICTURE_SETTINGS)]]]
read_lef [dict get $settings TECH_LEF]
read_lef [dict get $settings SC_LEF]
foreach lef [dict get $settings ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells and macros without wires, fill or grid, with the spare
# cells in one colour and the nets that the patch routed in another
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "spare_*" -highlight 0
set nets [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $nets]] "\n"] {
  select -type Net -name $name -highlight 1
}
close $nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution 0.25 $::env(PICTURE_PNG)

# Show the register unit's corner with the wires of the changed nets
if {[info exists ::env(PICTURE_CORNER_PNG)]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $::env(PICTURE_CORNER_AREA) -resolution 0.04 $::env(PICTURE_CORNER_PNG)
}
exit
