# Adak-DLE

Adak-DLE is a display-list graphics controller for MCU panels that have no
frame buffer. It drives an 800x480 panel over 18-bit RGB and renders every
scanline afresh from a list of up to 1,024 commands held on chip: four pixel
lanes compute antialiased coverage for points, lines and rectangles, unpack
bitmap texels and blend into a pair of line buffers, while a quad-SPI host
writes the list, the bitmaps and the registers. The chip is built in IHP
SG13G2 with a 56-pad ring, 11 SRAM macros, memory BIST and four scan chains,
at a 103 MHz core clock.

<img src="doc/images/adak_dle_layout.png" width="400" alt="Layout of adak_dle">

**The design is not signed off.** The last whole run of the sign-off command
(run W2 in `runs/`, on layout F1) ends SIGNOFF FAIL. Two of its failures,
fast-corner hold into one SRAM and the clock slew of two SRAMs, were closed by
the scripted ECO (layout E1, checked by the sign-off timer), and a third, a
missing view of the bond pad, by the configuration. Every item that still
fails is listed in `signoff/pending` with its figure and cause. The RTL is frozen and the
layout reaches a routed, filled GDS with a seal ring.

The figures below come from commit f954b85 (layout F1 and sign-off run W2)
unless a row names another run; `runs/runs.rst` lists every run.

## Targets and results

| Target (requirements) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 9.708 ns, 0.3 ns uncertainty | worst setup slack +0.195 ns (func, bist; the `irq` output) | W2 |
| Hold, slow and fast | 0.05 ns uncertainty | -0.019 ns at fast on 2 endpoints (W2); +0.056 ns after the ECO | W2, E1 |
| Line deadline, reference workload | at most 3,260 core cycles | 2,032 cycles on the busiest line | bench test=workload |
| SPI input / output delay against SCLK | 13 ns / 15 ns | met in every corner (W2); inputs +0.245 ns in R8 | W2, R8 |
| RGB and syncs against `lcd_pclk` | 13.5 ns, 10 pF | met in every corner (W2); output hold +0.37 ns at fast in R8 | W2, R8 |
| Standard cells | about 31,000 (ceiling 62,000) | 53,183 at synthesis, 66,239 routed with scan, tree and repair | S at f954b85, F1 |
| Utilization over core less keep-out | 52% | 51.3% routed (core rounded up to whole rows and sites) | F1 |
| Core and die | square, fixed at RTL freeze | core 2,268.00 um, die 2,969.54 um | F1 |
| Keep-out 300 x 300 um, southwest | placement and Metal1-Metal5 blockage | held | floorplan check |
| Signal and power layers | Metal1-Metal5; Metal5, TopMetal1-2 | held | floorplan check, W2 routing |
| Static IR drop | 3% per rail | VDD 0.52%, VSS 0.37% | W2 |
| DC electromigration, grid and supply pads | within limits | worst grid piece at 32.9% of its limit; pads at most 20.8 mA | own check on W2 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 0 violations, 244 wide parts | own check on F1 |
| BIST closed at 103 MHz | bist mode | same paths as func, met | W2 |
| Scan chains balanced | within 2% | 2,441 to 2,444 flops (0.12%) | floorplan check, scan flush |
| Power, reference workload | (no limit) | 78.1 mW at the typical corner | W2 |
| Seal ring and fill | included | included; kit density deck clean | F1, density deck |
| DRC and LVS | clean, no waiver | DRC: 43 markers at one power-grid seam, all other rules and density clean; LVS clean, 26 of 26 | W2 |
| Coverage | 90% lines and branches | met | W2 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 16 of 20 | W2 |

## Closed and open

Closed: the specification with its floorplan, clocking and budgets
(`doc/`), the reference model and the self-checking testbench (twelve runs,
all passing), the full RTL at four lanes, frozen at 1bf2248 with one later
fix that the sign-off crossing check called for (1780d85), constraints for
the modes func, bist and shift (the test mode times scan capture too), the
layout flow from synthesis to a filled GDS with seal ring, the project's
own checks (four-state reset, the march test over SPI on the netlist with
stuck bits on port A and B, the scan flush through all four chains with
chip select high and low, floorplan and scan, TopMetal2 spacing, the
chip-select race, electromigration), the hand-off views, and CI.

Open, each with its figure in `signoff/pending`:

- **DRC at one power-grid seam** (43 markers, TV1.a, TV1.b, M5.b): a
  TopMetal1 strap of the core grid runs along the east edge of the
  line-buffer macros at x = 2,422 um, beside the macro grid's TopVia1 arrays.
  The strap offset must clear every macro edge, which takes a new layout.
- **Capacitance at the `spi_io` ports** (10.29 pF in every mode and corner):
  the limits put a 10 pF board load and a `sg13g2_buf_4` driver on every
  port, and a bidirectional port gets both. That is past the end of the
  kit's bidirectional pad tables (10 pF) and the driver's 1.2 pF limit, and
  no pad of the kit reaches further, so the item is open against the limits
  as written.
- **Size**: 53,183 cells at synthesis (run W2) against about 31,000 planned, within
  the 62,000 ceiling. The fetch unit (20,585 cells against 4,500) and the
  blend lanes (about 3,100 each against 1,900) hold the excess
  (`runs/first_synthesis.rst`).
- **Whole sign-off of the final layout**: W2 read layout F1; the ECO layout
  E1 was checked only for slack, electrical and routing. A whole run on E1
  after the grid fix is the next step.
- The router's own checker counts the same 36 grid cuts that DRC marks; the
  sign-off routing check passes, since it leaves supply spacing to DRC.

## Repository

| Path | Content |
|---|---|
| `doc/` | Specification, interface, test-mode note, integration notes, reference workload, review table |
| `rtl/` | SystemVerilog RTL, one module per file; `adak_dle` is the top, `dle_core` the core |
| `model/` | Bit-accurate reference model used by the testbench |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Unit benches and the benches of the project's own checks |
| `flow/` | Constraints, layout flow settings and hook scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, KLayout, the team's tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which judges the
design and is not part of this repository.

The test command is `.ci/run`. It installs the plain packages it needs and
runs `make ci` from an empty home folder: the function checks of `signoff`
(design, bench, coverage, mutants), the unit benches, synthesis and
placement with the floorplan and scan check, the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed design.

Other targets: `make gds` (the layout to a routed, filled GDS with seal
ring), `make eco` (the scripted fix on the routed database), `make handoff`
(GDS, LEF, Liberty and SPEF per corner, netlist, SDC), `make own-checks`
(the project's own checks on the final layout), `make signoff` (every check
of the sign-off command). `build/` holds every result and is never
committed.
