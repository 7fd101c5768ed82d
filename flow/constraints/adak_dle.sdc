# ============================================================================
# adak_dle.sdc  Timing constraints for every mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Sign-off names the mode; the flow runs without one and times the
# functional clocks with scan_en left free, so shift paths get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set is_test [expr {$mode eq "shift"}]

# ---------------------------------------------------------------- clocks
set core_period 8.696
set pix_period  30.03
set spi_period  33.33
set test_period 40.0

if {$is_test} {
  # clk_core pad feeds every tree through the test clock muxes
  create_clock -name clk_core -period $test_period [get_ports clk_core]
} else {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_clock -name clk_pix  -period $pix_period  [get_ports clk_pix]
  create_clock -name clk_spi  -period $spi_period  [get_ports spi_sclk]
  create_generated_clock -name clk_pix_fwd -source [get_ports clk_pix] -divide_by 1 [get_ports lcd_pclk]
}

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- test pins
# test_mode selects the clock muxes, reset bypasses and scan outputs
if {$is_test} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# The test mode leaves scan_en free, so it times the shift paths and the
# capture paths together at the test clock, with no crossing exceptions.
# The flow also times it free, so shift paths get hold repair.
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- board
# Every input is driven by a buf_4, except the bidirectional data lines. The
# host drives those through its own pin and trace into the 5 pF line, which a
# standard cell cannot stand for (a buf_4 may carry 1.2 pF). They get the
# edge that the interface asks of the host at the pad instead: 1.0 ns, within
# the pad's input tables (up to 2.5 ns).
set board_inputs [get_ports {spi_io[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" *]
set_input_transition 1.0 $board_inputs

# The panel loads the RGB, sync, clock and interrupt outputs with 10 pF; the
# host pin and trace load each data line with 5 pF.
set_load 10.0 [all_outputs]
set_load 5.0 $board_inputs

# ---------------------------------------------------------------- host interface
set spi_inputs  [get_ports {spi_io[*] spi_cs_n}]
set spi_outputs [get_ports {spi_io[*]}]

if {$is_test} {
  # scan data in on spi_io, scan enable beside it
  set_input_delay  -clock clk_core -max [expr {0.2 * $test_period}] [concat $spi_inputs [get_ports scan_en]]
  set_input_delay  -clock clk_core -min 0.0                         [concat $spi_inputs [get_ports scan_en]]

  # test_mode holds the pads' output enables off, but each output keeps a budget
  set_output_delay -clock clk_core -max [expr {0.2 * $test_period}] $spi_outputs
  set_output_delay -clock clk_core -min 0.0                         $spi_outputs
} else {
  set_input_delay  -clock clk_spi -max 13.0 $spi_inputs
  set_input_delay  -clock clk_spi -min 0.0  $spi_inputs
  set_output_delay -clock clk_spi -max 15.0 $spi_outputs
  set_output_delay -clock clk_spi -min 0.0  $spi_outputs

  set_input_delay  -clock clk_core -max [expr {0.2 * $core_period}] [get_ports scan_en]
  set_input_delay  -clock clk_core -min 0.0                         [get_ports scan_en]
}

# ---------------------------------------------------------------- panel interface
set panel_outputs [get_ports {lcd_r[*] lcd_g[*] lcd_b[*] lcd_hsync lcd_vsync lcd_de}]

if {$is_test} {
  # scan data out on lcd_r[3:0]; the other panel pins only toggle
  set_output_delay -clock clk_core -max [expr {0.2 * $test_period}] [concat $panel_outputs [get_ports lcd_pclk]]
  set_output_delay -clock clk_core -min 0.0                         [concat $panel_outputs [get_ports lcd_pclk]]
} else {
  set_output_delay -clock clk_pix_fwd -max 13.5 $panel_outputs
  set_output_delay -clock clk_pix_fwd -min 0.0  $panel_outputs
}

# ---------------------------------------------------------------- interrupt
if {$is_test} {
  set_output_delay -clock clk_core -max [expr {0.2 * $test_period}] [get_ports irq]
} else {
  set_output_delay -clock clk_core -max [expr {0.2 * $core_period}] [get_ports irq]
}
set_output_delay -clock clk_core -min 0.0 [get_ports irq]

# ---------------------------------------------------------------- reset
# rst_n is asynchronous to every clock and enters through reset
# synchronizers, so it gets a bound and no hold check.
# In the test mode the pin drives every reset through the bypass muxes, and
# the tester moves it only between clock pulses, so its bound is one test
# clock period there.
if {$is_test} {
  set reset_bound $test_period
} else {
  set reset_bound $core_period
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- chip select into the core
# spi_cs_n is also watched by a two-flop synchronizer on clk_core for the
# core-ready level. Its input delay counts from the SCLK edge, so the
# one-period bound is taken from the pin by adding that delay.
if {!$is_test} {
  set_max_delay [expr {13.0 + $core_period}] -ignore_clock_latency \
    -from [get_ports spi_cs_n] -to [get_clocks clk_core]
  set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]
}

# ---------------------------------------------------------------- crossings
# The three pad clocks are asynchronous. Every crossing is a Gray-pointer
# FIFO, a toggle synchronizer or data held stable under one, so a bound of one
# core period keeps the skew between bits within a destination cycle.
if {!$is_test} {
  # host write FIFO pointers and read request toggle
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

  # read data held under the returned toggle, core-ready level
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

  # pixel FIFO, enables, timing registers held static, scanout reset
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

  # line token with the line number held stable, acknowledges
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
}
