# ==============================================================================
# write_netlist.tcl  Gate netlist of a layout database for simulation
# ==============================================================================

read_db $::env(LAYOUT_DB)

# Bond pads are cover cells without a simulation model
set cover_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match COVER* [$master getType]] } {
      lappend cover_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $cover_cells $::env(NETLIST_OUT)
