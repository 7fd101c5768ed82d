# ==============================================================================
# synth.tcl  Synthesis of adak_dle for the layout flow
# ==============================================================================

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting SYNTH_THREADS]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units, so the cells' slow corner comes first and the
# macros come last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBERTY]

foreach file [setting SYNTH_LEF] {
  read_lef $file
}
flow_source [setting SYNTH_WIRE_RC]

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# The pads drive and receive every port, so the layout adds no port buffers.
set_port_buffer -none
set_layout_estimate -no_port_buffers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Unit reports only: every module is kept under its own name, so that cells
# and registers can be counted by instance. The flow's netlist is flat.
if { [info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne "" } {
  set_keep_hierarchy -all
}

read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}[setting SYNTH_SOURCES]

set_flatten_separator [setting SYNTH_SEPARATOR]

# Registers keep their source names and are neither merged nor dropped when
# constant or equal from reset, so that the equivalence check and the sign-off
# RTL check pair them one to one.
#
# A measure of what that costs is taken with SYNTH_REGISTER_POLICY=free, which
# is never used for the flow's netlist.
if { [info exists ::env(SYNTH_REGISTER_POLICY)] && $::env(SYNTH_REGISTER_POLICY) eq "free" } {
  set_register_policy free
} else {
  set_register_policy keep
  set_keep_registers
}
set_design_rules -same_polarity -keep_cells -keep_macros

set_clock_gating -off

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc -read_dir [file dirname [setting SYNTH_SDC]] [setting SYNTH_SDC]

# Cells instantiated by hand stay as written, unread pads included: pads, test
# clock muxes, clock gates and scan muxes.
set sep [setting SYNTH_SEPARATOR]
set_dont_touch [get_cells -quiet [list u_pad_* *${sep}u_mux_*${sep}u_cell \
                                       *${sep}u_cg_*${sep}u_cell *${sep}u_scan_mux*${sep}u_cell]]

set stages [file join [setting SYNTH_REPORTS] stages]
file mkdir [setting SYNTH_REPORTS]
# High effort builds at medium too and keeps the better; it took the
# total negative slack from -402 to -155 ns for twice the run time.
synthesize -stages $stages -effort high

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                   > [file join [setting SYNTH_REPORTS] synth_results.txt]
report_cell_usage                > [file join [setting SYNTH_REPORTS] synth_cells.txt]
report_checks -path_count 20     > [file join [setting SYNTH_REPORTS] synth_paths.txt]
report_memories                  > [file join [setting SYNTH_REPORTS] synth_memories.txt]
write_register_record            [file join [setting SYNTH_REPORTS] synth_registers.tsv]
write_netlist                    [setting SYNTH_NETLIST]
