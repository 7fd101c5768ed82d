# ==============================================================================
# layout_picture_grid.tcl  Routed view with the supply grid
# ==============================================================================

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Filler cells would cover the rows between the cells.
gui::set_display_controls "Instances/Physical/Fill cell" visible false

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
