# Routed layout picture

package require json
set settings [json::json2dict [read [open $::env(PICTURE_SETTINGS)]]]
read_lef [dict get $settings TECH_LEF]
read_lef [dict get $settings SC_LEF]
foreach lef [dict get $settings ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the placed cells and the macros of the routed layout, without
# wires, fill or the power grid, so that the lane columns stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Give the area, since an offscreen window has no size to fit to
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution 0.25 $::env(PICTURE_PNG)
exit
