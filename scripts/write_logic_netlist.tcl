# ==============================================================================
# write_logic_netlist.tcl  Netlist of a layout without physical-only cells
# ==============================================================================

read_db $::env(LOGIC_NETLIST_DB)

# Fill, decap, tap, antenna, corner and pad spacer cells and bond pads have
# no logic. Supply pads stay, as the RTL instantiates them.
set physical_types {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in $physical_types } {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(LOGIC_NETLIST)
