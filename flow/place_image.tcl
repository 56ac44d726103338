# Layout picture of cfe for the README

set input_db $::env(FLOW_BUILD)/3_place.odb
source flow/load.tcl
set ::picture $::env(PLACE_IMAGE)

# Show cells, SRAMs with their names and the blockages, without the grid, tracks and pins
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    save_image -width 800 $::picture
}
gui::show $view false
