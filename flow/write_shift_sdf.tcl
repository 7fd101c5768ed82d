# ==============================================================================
# write_shift_sdf.tcl  Test-mode delays of the final layout at one corner
# ==============================================================================

set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The shift mode, read as in the functional views' session. It leaves scan_en
# free, so the scan enable tree gets its delays. The functional SDF holds that
# tree at zero, because scan_en is a constant there, and a capture pulse
# simulated with it sees scan_en reach every flop ahead of the clock.
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
set sdc_file [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
uplevel #0 $sdc_text

# ------------------------------------------------------------------------------
# Delays for simulation
# ------------------------------------------------------------------------------

set sta_preset_clear_arcs_enabled 1
write_sdf $::env(VIEW_SDF)
