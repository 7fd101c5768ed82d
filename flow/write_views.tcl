# ==============================================================================
# write_views.tcl  Hand-off views of the final layout at one corner
# ==============================================================================

# Only the Liberty of the one corner is read, so that the timing model holds
# that corner alone.
set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set view $::env(HANDOFF_DIR)/adak_dle

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's rules hold the nominal corner only. The slow and fast views
# scale every capacitance by the corner's factor through the SPEF's unit, as
# sign-off does with the same rules, so that the views time what it timed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The port nets, from each I/O cell's pad pin to its bond pad, are left out
# as sign-off leaves them out. With the Liberty loaded the extraction puts
# 1.6 pF of pad metal on each, which would move every port arc.
set inner_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [llength [$net getBTerms]] == 0 } {
    lappend inner_nets [$net getName]
  }
}
write_spef -nets $inner_nets ${view}_$corner.nominal.spef

set spef_file [open ${view}_$corner.nominal.spef]
set spef_text [read $spef_file]
close $spef_file
if { ![regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $::env(VIEW_CAP_SCALE) PF" spef_text] } {
  error "write_views: no capacitance unit of 1 PF in the SPEF"
}
set spef_file [open ${view}_$corner.spef w]
puts -nonewline $spef_file $spef_text
close $spef_file
file delete ${view}_$corner.nominal.spef
unset spef_text
read_spef ${view}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The functional mode, with the board's driving cell left out: the timing
# model would otherwise count that cell into every arc from an input.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set sdc_file [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
uplevel #0 $sdc_text

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name adak_dle_$corner ${view}_$corner.lib

# ------------------------------------------------------------------------------
# Delays for simulation
# ------------------------------------------------------------------------------

# The reset arcs are timed from here on, after the timing model, so that a
# simulation does not run them at zero delay. Arcs from tied or cased pins
# keep zero, since those pins never change in a simulation.
set sta_preset_clear_arcs_enabled 1
write_sdf ${view}_$corner.sdf

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

# The netlist comes twice: with the physical-only cells (fill, taps, antenna
# diodes, bond pads and pad fillers), as laid out, and without them, for
# simulation and timing.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view.lef
  write_verilog ${view}_physical.v
  set physical_types {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in $physical_types } {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $view.v
}
