# Routed layout picture of cfe for the README

set input_db $::env(FLOW_BUILD)/6_final.odb
source flow/load.tcl
set ::picture $::env(ROUTE_IMAGE)

# Show cells, SRAMs with their names and the signal wires, without the grid, fill and pins
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -width 800 $::picture
}
gui::show $view false
