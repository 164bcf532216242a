# picture of one window of a routed layout
# Used for the fan-out hotspot beside the first feature buffer. Reads
# HOTSPOT_ODB and writes HOTSPOT_PNG of the window HOTSPOT_AREA
# (x1 y1 x2 y2, um). This OpenROAD has no command to load a router's
# marker report into the viewer, so the markers are not drawn.
read_db $::env(HOTSPOT_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -area $::env(HOTSPOT_AREA) -resolution 0.01 $::env(HOTSPOT_PNG)
