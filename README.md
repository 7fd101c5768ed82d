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

**Release 1.1. The design is signed off.** Release 1.1 recovers area and
power from release 1.0 without removing any function: 44,436 synthesized
cells against 52,507 (-15.4%), a die of 8.288 mm2 against 8.818, and 63.6 mW
against 79.1 on the reference workload. The release run, W7, was made by
`make signoff` from a clean checkout of commit 64dd032 with the sign-off
command's release bars (`signoff run --release`): it rebuilt the layout from
synthesis through the ECO stage to the final GDS with seal ring and fill,
and ended **SIGNOFF PASS** with 30 checks passed, DRC and LVS included, with nothing
pending. The
project's own checks all passed on the same layout and its netlist. The
hand-off views were written by `make handoff` from the same layout, built
as R11 in the working tree.

The figures below come from run W7 at commit 64dd032 unless a row names
another run; `runs/runs.rst` lists every run. The layout of W7 is that of
R11 in the working tree (identical DEF, GDS equal but for its time stamps).

## Releases

The releases are compared in the following table. Each is rebuilt by
`make signoff` from a clean checkout of its commit (`git checkout 0c49ff2`
for 1.0); `build/` must start empty.

| Release | Commit | Run | Synthesized cells | Die | Power | Setup slack | Hold slack |
|---|---|---|---|---|---|---|---|
| 1.0 | 0c49ff2 | W4 | 52,507 | 2,969.54 um, 8.818 mm2 | 79.1 mW | +0.145 ns | +0.034 ns |
| 1.1 | 64dd032 | W7 | 44,436 | 2,878.82 um, 8.288 mm2 | 63.6 mW | +0.519 ns | +0.070 ns |

Power on the reference workload at the typical corner splits as follows
(sign-off's power check; pads draw the same in both):

| Part | 1.0 (W4) | 1.1 (W7) |
|---|---|---|
| Clock tree | 21.2 mW | 14.1 mW |
| Registers | 36.2 mW | 27.8 mW |
| Combinational | 2.7 mW | 2.6 mW |
| Macros | 3.6 mW | 3.6 mW |
| Pads | 15.4 mW | 15.4 mW |

## Targets and results

| Target (requirements) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 9.708 ns, 0.3 ns uncertainty | worst setup slack +0.519 ns (func and bist; `u_issue.group_offset` into the coverage share's product); `irq` output +0.570 ns | W7 |
| Hold, slow and fast | 0.05 ns uncertainty | worst hold slack +0.070 ns at fast in shift (a host-FIFO pointer synchronizer); SRAM inputs at least +0.091 ns | W7 |
| Line deadline, reference workload | at most 3,260 core cycles; 1.1 goal 2,934 | 2,038 cycles on the busiest line (2,032 at 1.0) | W7 (bench test=workload) |
| SPI input / output delay against SCLK | 13 ns / 15 ns, 5 pF on `spi_io` | met in every mode and corner | W7 |
| RGB and syncs against `lcd_pclk` | 13.5 ns, 10 pF | met in every corner | W7 |
| Standard cells | about 31,000; 1.1 goal 44,600 | 44,436 at synthesis | W7 |
| Utilization over core less keep-out | 52% | 51.2% in the final layout (core rounded up to whole rows and sites) | W7 own check |
| Core and die | square, fixed at RTL freeze | core 2,177.28 um, die 2,878.82 um (8.288 mm2; locked bound 8.818) | W7 |
| Keep-out 300 x 300 um, southwest | placement and Metal1-Metal5 blockage | held | W7 own check |
| Signal and power layers | Metal1-Metal5; Metal5, TopMetal1-2 | held | W7 own check, routing |
| Static IR drop | 3% per rail | VDD 0.47%, VSS 0.30% | W7 |
| DC electromigration, grid and supply pads | within limits | worst grid piece at 29.9% of its limit; pads at most 16.4 mA | W7 own check |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 0 violations, 243 wide parts | W7 own check |
| BIST closed at 103 MHz | bist mode | met; March C- on all 11 macros over SPI in 10,256 core cycles | W7 |
| Scan chains balanced | within 2% | 1,918 to 1,921 flops (0.16%), flushed with 0 wrong bits | W7 own checks |
| Seal ring and fill | included | included | W7 |
| DRC and LVS | clean, no waiver | DRC deck 0 markers; the kit's extra rules run alone on the same GDS (X1, below); LVS 25 of 25 | W7 |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | W7 |
| Mutants | 85% of 30, 70% of 20 control; 1.0's 30 and 16 | 29 of 30, 15 of 20 (below 1.0's 30 and 16, see open items) | W7 |

## Closed and open

Closed in 1.1: the synthesis of the frozen 1.0 RTL by unit
(`runs/unit_synthesis.rst`); the recovery plan in specification section 2.1,
reviewed before the RTL changed (`doc/design_review.rst`, section 2), with
each step measured (`runs/area_recovery.rst`); the RTL frozen at 7bddb0e and
the outline derived again by the 52% rule and reviewed (section 3 of the
review); 328 spare cells for metal-only ECOs (`doc/integration.rst`); the
ECO's hold margin set from its measured correlation with sign-off
(`runs/eco_correlation.rst`); the own checks' bad inputs planted as faults
of every whole run (`signoff/adak_dle.toml`, `runs/own_checks.rst`); the
routed picture with the supply grid
(`doc/images/adak_dle_routed.png`); the release run W7 and the hand-off
again from its layout.

Open, and listed with their reasons:

- **Size**: 44,436 cells at synthesis against about 31,000 planned, 1.43
  times the plan. The 1.1 goal of 44,600 (15% under 1.0) is met. The fetch
  unit and the blend lanes still hold most of the excess; the seven exact
  rounding products of each blend lane stay (specification, section 2.1).
- **Mutants**: 29 of 30 general and 15 of 20 control mutants caught, above
  the check's bars but one below 1.0's each. Two survivors (a list read
  answered as an unused address, a bit of the line-cycle count) are real
  faults that the locked testbench does not see; the unit benches catch
  both, but sign-off runs only the locked testbench. One arbiter survivor
  was not examined again after the arbiter changed, and three are 1.0's,
  judged equivalent by reading (`runs/mutant_survivors.rst`).
- **Host path bench**: its first-access case fails on 7 of 40 seeds (not
  on seed 1, which `make unit` runs), on 1.0 and 1.1 alike. It was written
  to a sentence of the interface (section 10.2) that contradicted the
  core-ready rule of its section 3.3, which the RTL follows. The sentence is
  corrected; the bench case is not yet.
- **CLEAR_COLOR**: the interface (section 8.4) says it is sampled at each
  line token, and the scanout uses the register's present value. This was
  found by reading the RTL during 1.1 and is also in 1.0; it is not covered
  by a test.
- **Line-heavy lists**: one divider serves the three jobs of a line, so a
  line primitive holds the hit test 30 cycles against 18 at 1.0. A list of
  300 one-pixel lines on one row takes 9,026 cycles against 5,433; the
  bound of section 5.2 covers it.
- **Extra DRC rules** (run X1, `make drc-extra`, on the GDS of R11, which
  equals W7's but for its time stamps): the kit's extra rules run in six
  parts on one core each. Four parts ended with 0 markers; the other two
  were still running after 3 hours when this README was last written, so the
  extra rules are not yet judged (`runs/signoff_runs.rst`).
- **Four-state check**: it misses an unreset register whose next value
  comes from registers that are reset (`runs/own_checks.rst`).
- **Not run**: any simulation with cell and wire delays; the netlist
  simulations are zero-delay.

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
mode), `make own-checks`, `make pad-list`, `make drc-extra` (the kit's extra
DRC rules alone, over two hours on one core a part), `make synth-units`
(the synthesis by unit). `build/` holds every result and
is never committed.
