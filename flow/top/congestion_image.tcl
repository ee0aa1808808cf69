# Global-route congestion map of the band, drawn by the open tool from the placed DEF

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/$stage.def

# The open router only fills the map here; the flow's own global route
# gives the usage figures.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -congestion_iterations 0

# The band and the pin edges of the slices, with the heat map over outlines.
# The heat map is filled only in a session with the window (openroad -gui).
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set band_bottom $die_width
set band_top 0
foreach row [[ord::get_db_block] getRows] {
  set band_bottom [expr {min($band_bottom, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
  set band_top [expr {max($band_top, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
}
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $build/reports/${stage}_congestion_map.csv
save_image -area [list 0 [expr {$band_bottom - 6}] $die_width [expr {$band_top + 6}]] -width 2000 $build/${stage}_congestion.png
exit
