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

**Release 1.0. The design is signed off.** The release run, W4, was made by
`make signoff` from a clean checkout of commit 0c49ff2 with the sign-off
command's release bars (`signoff run --release`): it rebuilt the layout from
synthesis through the ECO stage to the final GDS with seal ring and fill, and
ended **SIGNOFF PASS** with 29 checks passed, DRC and LVS included, and
nothing pending (`signoff/pending` is empty). The project's own checks all
passed on the same layout and its netlist. The hand-off views were written
from that layout by `make handoff`.

The figures below come from run W4 at commit 0c49ff2 unless a row names
another run; `runs/runs.rst` lists every run. The layout of W4 is byte for
byte that of W3 and R10.

## Targets and results

| Target (requirements) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 9.708 ns, 0.3 ns uncertainty | worst setup slack +0.145 ns (func, bist; the `irq` output); worst register path +0.906 ns | W4 |
| Hold, slow and fast | 0.05 ns uncertainty | worst hold slack +0.034 ns at fast (an SRAM BIST address pin) | W4 |
| Line deadline, reference workload | at most 3,260 core cycles | 2,032 cycles on the busiest line | W4 (bench test=workload) |
| SPI input / output delay against SCLK | 13 ns / 15 ns, 5 pF on `spi_io` | met in every mode and corner | W4 |
| RGB and syncs against `lcd_pclk` | 13.5 ns, 10 pF | met in every corner; output hold +0.358 ns at fast | W4 |
| Standard cells | about 31,000 | 52,507 at synthesis; 64,439 in the final netlist with scan, tree and repair | W4, M1 |
| Utilization over core less keep-out | 52% | 51.1% in the final layout (core rounded up to whole rows and sites) | W4 own check |
| Core and die | square, fixed at RTL freeze | core 2,268.00 um, die 2,969.54 um (8.818 mm2, the locked goal) | W4 |
| Keep-out 300 x 300 um, southwest | placement and Metal1-Metal5 blockage | held | W4 own check |
| Signal and power layers | Metal1-Metal5; Metal5, TopMetal1-2 | held | W4 own check, routing |
| Static IR drop | 3% per rail | VDD 0.563%, VSS 0.411% | W4 |
| DC electromigration, grid and supply pads | within limits | worst grid piece at 31.9% of its limit; pads at most 21.2 mA | W4 own check |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 0 violations, 245 wide parts | W4 own check |
| BIST closed at 103 MHz | bist mode | met; March C- on all 11 macros over SPI in 10,256 core cycles | W4, M1 |
| Scan chains balanced | within 2% | 2,441 to 2,444 flops (0.12%), flushed with 0 wrong bits | W4 own checks |
| Power, reference workload | (no limit) | 79.1 mW at the typical corner | W4 |
| Seal ring and fill | included | included | W4 |
| DRC and LVS | clean, no waiver | DRC deck 0 markers (the kit's extra rules not run, see below); LVS 26 of 26 | W4 |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | W4 |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 16 of 20 | W4 |

## Closed and open

Closed: the specification with its floorplan, clocking and budgets
(`doc/`), the pad list written from the final layout, the test-mode note,
the integration notes, the reference model and the self-checking testbench
(twelve runs, all passing), the full RTL at four lanes, frozen at 1bf2248
with one later fix that the sign-off crossing check called for (1780d85),
constraints for the modes func, bist and shift, the layout flow from
synthesis to a filled GDS with seal ring and a scripted ECO stage, all run
by `make signoff` from a clean checkout, the sign-off itself (W4, SIGNOFF
PASS under the release bars), the project's own checks, each seen to fail
once on a bad input (`runs/own_checks.rst`), the march test over SPI on the
final netlist for every macro and port, the hand-off views, and CI.

The closure of W2's failures is recorded in `runs/closure.rst`: the power
grid's top strap offsets are now derived from the macro edges (DRC clean),
long SRAM clock branches get repeaters (clock slew met before the ECO), and
hold into the SRAMs is met by the flow's own repair (+0.043 ns before the
ECO).

Open, and listed with their reasons:

- **Size**: 52,507 cells at synthesis against about 31,000 planned. The
  fetch unit (20,585 cells against 4,500) and the blend lanes (about 3,100
  each against 1,900) hold the excess (specification, section 2). No RTL
  change for size was made after the freeze.
- **Mutants**: four control mutants survive the bench (16 of 20 caught,
  above the 70% bar). Each was traced to the pins and judged equivalent, by
  reading the RTL, not by proof (`runs/mutant_survivors.rst`).
- **Four-state check**: it misses an unreset register whose next value
  comes from registers that are reset (`runs/own_checks.rst`).
- **Not run**: the kit's extra DRC rules, which the sign-off command leaves
  out at this size (`decks.extra_rules` is false), and any simulation with
  cell and wire delays; the netlist simulations are zero-delay.

## Repository

| Path | Content |
|---|---|
| `doc/` | Specification, interface, pad list, test-mode note, integration notes, reference workload, review table |
| `rtl/` | SystemVerilog RTL, one module per file; `adak_dle` is the top, `dle_core` the core |
| `model/` | Bit-accurate reference model used by the testbench |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Unit benches and the benches of the project's own checks |
| `flow/` | Constraints, layout flow settings and hook scripts |
| `scripts/` | The project's own checks and the pad-list writer |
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

`make signoff` rebuilds everything from the checkout: synthesis, the layout
to a routed database, the ECO stage, the final DEF and GDS with seal ring
and fill, then every check of the sign-off command on that layout, then the
project's own checks on the same layout and its netlist. It fails if either
fails. Other targets: `make eco` (the layout up to the final GDS),
`make handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, one SDC a
mode), `make own-checks`, `make pad-list`. `build/` holds every result and
is never committed.
