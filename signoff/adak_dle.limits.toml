# Adak-DLE sign-off limits, from the specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

[limits]
ir_drop_pct = 3.0              # static drop on each supply net

[routing]
top_layer        = "Metal5"    # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # power on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                 # the chip is filled

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "bist"]
period_ns      = 9.708         # 103 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0          # scan shift at 25 MHz on the core clock pad
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_pix"
modes          = ["func", "bist"]
period_ns      = 30.03         # 33.3 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_spi"
modes          = ["func", "bist"]
period_ns      = 33.33         # 30 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.3]

# ---------------------------------------------------------------- ports

[[timing.port]]
name      = ["spi_io*", "spi_cs_n"]
modes     = ["func", "bist"]
input_ns  = [0.0, 13.0]        # against the SCLK pin
output_ns = [0.0, 15.0]
against   = "pin"

[[timing.port]]
name      = ["lcd_r*", "lcd_g*", "lcd_b*", "lcd_hsync", "lcd_vsync", "lcd_de"]
modes     = ["func", "bist"]
output_ns = [0.0, 13.5]        # against the forwarded pixel clock
against   = "pin"

[[timing.port]]
name      = ["spi_io*"]
load_ff   = 5000               # host pin and trace on the bidirectional data lines

[[timing.port]]
name       = "*"               # test and other timed ports, in every mode
input_pct  = [0.0, 20.0]       # of the period of the delay's clock
output_pct = [0.0, 20.0]
driver     = "sg13g2_buf_4"
load_ff    = 10000             # 10 pF panel load on the RGB, sync, clock and interrupt outputs

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_line_cycles"   # busiest line of the reference workload
max    = 3260

[[goal]]
figure = "die_area_um2"        # outline of the 1.1 RTL freeze: 2,878.82 um square die
max    = 8287606
