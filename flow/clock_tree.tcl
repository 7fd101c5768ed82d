# ==============================================================================
# clock_tree.tcl  Roots of the clock trees
# ==============================================================================

set block [ord::get_db_block]

# Trees are built below the core clock pad, below each test clock mux and below
# each clock gate. Traced from the clock sources instead, the pixel and SPI
# registers join the core tree through the muxes, and every register of
# clk_core came 5 ns after the pad. The branches are evened out after the
# tree in post_cts.tcl.
set root_nets {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {^u_pad_clk_core[./]} $name] } {
    lappend root_nets [[$inst findITerm p2c] getNet]
  } elseif { [regexp {u_clkrst[./]u_mux_(pix|spi)[./]} $name] } {
    lappend root_nets [[$inst findITerm X] getNet]
  } elseif { $master in {sg13g2_slgcp_1 sg13g2_lgcp_1} } {
    lappend root_nets [[$inst findITerm GCLK] getNet]
  }
}
set root_names {}
foreach net $root_nets {
  lappend root_names [$net getName]
}
utl::info FLW 941 "Clock tree roots: [llength $root_names]"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $root_names]]
