# ==============================================================================
# layout_image.tcl  Placement and congestion pictures from a DEF
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set ::image_prefix $::env(IMAGE_PREFIX)
gui::show "source [file join [file dirname [info script]] layout_image_views.tcl]" false
exit
