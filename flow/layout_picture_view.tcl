# ==============================================================================
# layout_picture_view.tcl  View drawn by layout_picture.tcl
# ==============================================================================

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The supply grid and the filler cells cover the core, so they are hidden to
# let the cells and the routing show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

save_image -width 1600 $::env(IMAGE_FILE)
