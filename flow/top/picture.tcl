set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/fjc_tile.lef
read_def $results/final.def

# The supply nets would hide everything below them. One pixel for every 0.1 um shows the
# tiles, the macros, the channels and the clock trunk.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
# A smaller copy for the README takes PICTURE_FILE and PICTURE_RESOLUTION.
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$results/final.png"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -area $area [file normalize $picture]
