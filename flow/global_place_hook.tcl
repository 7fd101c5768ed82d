# ==============================================================================
# global_place_hook.tcl  Spare cells, then the scan chains
# ==============================================================================

# The spares come first, so that the stitching puts the spare flops on the
# chains with the others.
set hook_dir [file dirname [info script]]
source [file join $hook_dir spare_cells.tcl]
source [file join $hook_dir scan_stitch.tcl]
