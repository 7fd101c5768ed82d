# ==============================================================================
# layout_picture.tcl  Small layout picture from a DEF
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set view [expr { [info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "layout_picture_view.tcl" }]
gui::show "source [file join [file dirname [info script]] $view]" false
exit
