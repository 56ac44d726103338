# Routed layout picture of cfe for the README

set input_db $::env(FLOW_BUILD)/6_final.odb
source flow/load.tcl
set ::picture $::env(ROUTE_IMAGE)

# Show the SRAMs with their names, the cells, the supply grid, the clock nets and the pins, and leave the signal
# wiring, fill and fill cells out, so that the floorplan stays readable
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    save_image -width 1000 $::picture
}
gui::show $view false
