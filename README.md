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

**Release 1.3. The design is signed off.** Release 1.3 is a change of
release 1.2 in seven metal and via masks alone, made on the 1.2 final
database with 11 of its spare gates and flip-flops. The scanout no longer
issues a line start while CTRL.ENGINE_RESET is 1, so a short engine reset
between a line token and its start leaves the line drawn, where 1.2 showed
it as CLEAR_COLOR (interface specification, section 10.4). The release run,
W9, was made by `make signoff` from a clean checkout of commit a7620ad with
an empty `build/`: it rebuilt release 1.2 from synthesis to its final GDS
and signed it off with W8's figures, then made the revision on that
database and signed it off, both under the release bars (`signoff run
--release`). Both ended **SIGNOFF PASS** with nothing pending, and every
own check passed on each layout. The frozen check holds every layer from
Via4 up, the cells, their places, the pins and the clock tree equal to 1.2,
and an own check compares the two GDS files, fill included, on every layer
outside the masks. The netlist of the revision is proved equal to the
synthesis of the 1.3 RTL.

The figures below come from run W9 at commit a7620ad unless a row names
another run. `runs/runs.rst` lists every run, and `runs/release_1_3.rst`
gives the runs of 1.3.

## Releases

The releases are compared in the following table. Each is rebuilt by
`make signoff` from a clean checkout of its commit (for example
`git checkout 64dd032` for 1.1), and `build/` must start empty. At a7620ad
and later, `make signoff` signs off 1.2 and then 1.3, and `make eco` builds
the 1.2 layout alone. The cells of 1.3 are those of the synthesis of its
RTL, which equivalence compares with the revised layout. Its layout holds
the 1.2 cells, of which the spares now used were placed in 1.1.

| Release | Commit | Run | Synthesized cells | Die | Power | Setup slack | Hold slack | Masks changed |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 0c49ff2 | W4 | 52,507 | 2,969.54 um, 8.818 mm2 | 79.1 mW | +0.145 ns | +0.034 ns | all (first release) |
| 1.1 | 64dd032 | W7 | 44,436 | 2,878.82 um, 8.288 mm2 | 63.6 mW | +0.519 ns | +0.070 ns | all |
| 1.2 | 64715c3 | W8 | 44,089 | 2,878.82 um, 8.288 mm2 | 63.2 mW | +0.313 ns | +0.054 ns | all |
| 1.3 | a7620ad | W9 | 44,069 (1.2 layout, 11 spares used) | 2,878.82 um, 8.288 mm2 | 63.2 mW | +0.313 ns | +0.054 ns | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 |

Release 1.1 recovered area and power from 1.0 without removing any
function (specification, section 2.1). Release 1.2 corrects the background
colour, which 1.0 and 1.1 took live from the register, so that a write while
the display ran gave one line two backgrounds. It keeps the 1.1 outline
(specification, sections 2.3 and 8.1). Release 1.3 changes Metal1 to
Metal4 and Via1 to Via3 of 1.2, and nothing else (specification, section
2.4, integration notes, section 9).

Power on the reference workload at the typical corner splits as follows
(sign-off's power check; pads draw the same in all four):

| Part | 1.0 (W4) | 1.1 (W7) | 1.2 (W8) | 1.3 (W9) |
|---|---|---|---|---|
| Clock tree | 21.2 mW | 14.1 mW | 14.0 mW | 14.0 mW |
| Registers | 36.2 mW | 27.8 mW | 27.7 mW | 27.7 mW |
| Combinational | 2.7 mW | 2.6 mW | 2.5 mW | 2.5 mW |
| Macros | 3.6 mW | 3.6 mW | 3.6 mW | 3.6 mW |
| Pads | 15.4 mW | 15.4 mW | 15.4 mW | 15.4 mW |

## Targets and results

The measured column is that of release 1.3, from run W9 unless named.

| Target (requirements) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 9.708 ns, 0.3 ns uncertainty | worst setup slack +0.313 ns at the `irq` output; inside the core +0.558 ns (func and bist; `u_issue.group_cov` into the coverage share's product) | W9 |
| Hold, slow and fast | 0.05 ns uncertainty | worst hold slack +0.054 ns at fast (BIST sequencer, `ctl_read` into the shared two-port read register); SRAM inputs at least +0.097 ns | W9 |
| Line deadline, reference workload | at most 3,260 core cycles; goal 2,934 | 2,038 cycles on the busiest line (2,032 at 1.0) | W9 (bench test=workload) |
| SPI input / output delay against SCLK | 13 ns / 15 ns, 5 pF on `spi_io` | met in every mode and corner | W9 |
| RGB and syncs against `lcd_pclk` | 13.5 ns, 10 pF | met in every corner | W9 |
| Standard cells | about 31,000 (first estimate); corrected plan about 44,000 at synthesis, 46,400 by unit (specification, section 2); goal 44,600 | 44,069 at synthesis of the 1.3 RTL (44,089 for 1.2), 46,454 by unit (1.2) | W9, U4 |
| Utilization over core less keep-out | 52% | 50.7% in the final layout (1.1 outline, core rounded up to whole rows and sites) | W9 own check |
| Core and die | square, fixed at RTL freeze | core 2,177.28 um, die 2,878.82 um (8.288 mm2; locked bound 8.288, the 1.1 outline) | W9 |
| Keep-out 300 x 300 um, southwest | placement and Metal1-Metal5 blockage | held | W9 own check |
| Signal and power layers | Metal1-Metal5; Metal5, TopMetal1-2 | held | W9 own check, routing |
| Static IR drop | 3% per rail | VDD 0.46%, VSS 0.35% | W9 |
| DC electromigration, grid and supply pads | within limits | worst grid piece at 24.5% of its limit; pads at most 16.3 mA | W9 own check |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 0 violations, 243 wide parts | W9 own check |
| BIST closed at 103 MHz | bist mode | met; March C- on all 11 macros over SPI in 10,256 core cycles | W9 |
| Scan chains balanced | within 2% | 1,868 to 1,871 flops (0.16%), flushed with 0 wrong bits | W9 own checks |
| Seal ring and fill | included | included | W9 |
| DRC and LVS | clean, no waiver | DRC deck 0 markers; LVS 25 of 25; the kit's extra rules 0 violations on the 1.1, 1.2 and 1.3 GDS | W9, X1, X2, X3 |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches (1.3 testbench copy, as a release counts) | W9 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 15 of 20 with the top testbench alone, as a release counts; 30 of 30, 17 of 20 with the access bench's five runs as well (1.2) | W9, M3 |
| Metal-only revision (1.3) | no cell added, removed, moved or resized; base layers, placement, pins and clock tree of 1.2 | 0 added, removed, moved, resized; 43 nets rerouted (goal 43); layers from Via4 up and every layer outside the masks equal to 1.2, fill included | W9 (frozen, own check mask-xor) |
| Touched paths (1.3) | no slack below 1.2's worst (+0.313 / +0.054 ns) | lowest on a touched net +1.418 ns setup at slow, +0.212 ns hold at fast | W9 (`make eco-paths`) |
| Line start after an engine reset (1.3) | interface section 10.4 | every case of the scanout bench, the top bench and the access bench, and the delay simulation at three corners, pass on 1.3 and fail on 1.2 | W9, D5 |

## Closed and open

Closed in 1.3:

- The line start after an engine reset (interface specification, section
  10.4): the start waits while ENGINE_RESET is 1, never goes out as the
  scanout stops or in the cycle before a token, and a start that a reset
  delayed raises no UNDERRUN. The change was reviewed before its patch was
  final, and the review's six findings are in `doc/design_review.rst`,
  section 4. Its tests fail on the 1.2 RTL and pass on 1.3: nine scanout
  unit bench tests (`make eco-unit`, `make eco-unit-base`), a pin-level
  case in the top testbench's `soft_resets` run, the access bench's
  `engine_reset` run, and a case of the delay simulation at slow, typical
  and fast (`make eco-delay-sim`, run D5).
- The change is made in the metal layers of 1.2 alone (`eco/spare_eco.tcl`,
  `make eco-layout`): the RTL, testbench, model, flow and sign-off
  configuration of 1.2 are unchanged, and `make` still rebuilds the 1.2
  database as W8 built it (W9's final 1.2 DEF equals W8's byte for byte).
  The revision has its own sign-off configuration,
  `signoff/adak_dle_rev13.toml`, with the locked limits, a frozen table and
  goals of no cell added, removed, moved or resized. The masks, the spares
  used and those left by kind and bin are in the integration notes, section
  9, and the slack of every touched net at slow and fast, before and after,
  in `runs/release_1_3.rst`.
- The hand-off views of the release commit are written from the 1.3 layout
  with sign-off's extraction rules (`make eco-handoff`), and the march test
  passed on every macro of the 1.3 netlist.
- The planned size in specification section 2 is corrected from the
  synthesis by unit (run U4): about 46,400 cells by unit and 44,000 at flat
  synthesis, against the first estimate of 31,000, with what the estimate
  left out unit by unit. Nothing was padded and no function cut.
- Every figure of the specification is brought to release 1.2 or 1.3 and
  names its run.
- The kit's extra DRC rules on the 1.3 GDS (run X3, `make eco-drc-extra`
  on E5's GDS, which equals W9's on every layer and placement): 863 rules
  and density, 0 violations, in 5 h 31, with the 804 Pad.fR markers of
  every release noted and not counted.

Closed in 1.2: the background colour sampled at each line token, with a
scanout bench test that fails on the 1.1 RTL; 224 redundant register bits
held once (step A10, `runs/release_1_2.rst`); a second top-level testbench,
`tests/top/adak_dle_access_tb.sv`, which reads the memories back over SPI
also below the rated core clock and holds LINE_CYCLES to relations of the
specification, and counts for coverage and mutants in every run but a
release; the host path bench's read-after-write data and core-ready cases;
the interface text on chip select after `rst_n`, the write queue below the
rated clock, the sampling window of CLEAR_COLOR and the saturation of
LINE_CYCLES.

Closed after the release of 1.2, on the same layout (the RTL is unchanged):

- The hand-off SPEF, Liberty and SDF are extracted with sign-off's rules
  and scaling. They had taken the kit's open-source rules, which read 2.4
  times the wire capacitance and gave a slow view 6.5 ns short of 103 MHz.
- A delay simulation of the final netlist at every corner (`make
  delay-sim`): the BIST and a display case (run D2), a scan shift through
  every chain and a capture pulse (run D3), and the reference workload's
  first eight lines, the busiest among them, which match the reference
  model at every pixel (run D4). The scan cases need an SDF of the test
  mode, which `make handoff` now writes beside the functional one, because
  the functional SDF gives the `scan_en` tree no delay: with it a
  fast-corner capture went wrong with no timing check firing.
- An own check, `make bist-clock`, that takes the BIST reads again from
  the macros' BIST clock pins, which the kit's SRAM Liberty does not time
  (worst +0.703 ns).
- Three runs of the access bench, for the BIST with stuck macro bits,
  reads with the core clock stopped and engine resets near line tokens,
  which bring the mutant check to 30 of 30 and 17 of 20 outside a release
  (run M3).
- Proofs of the three surviving control mutants against their units
  (`make mutant-proofs`, run Q1): 93 is equal to the RTL, and 95 and 106,
  which differ at their units, are caught by the blend path unit bench.
- The four-state check also compares the pins with their reset values
  while `rst_n` is low and both clocks are stopped, so a register left
  without its reset shows even where one clock edge would load it from
  reset registers (fault `unreset_irq`, run F3).
- The kit's extra DRC rules on the 1.2 release GDS (run X2, `make
  drc-extra` on a clean checkout of 64715c3): 863 rules and density, 0
  violations, with the 804 Pad.fR markers of every release noted and not
  counted (`runs/signoff_runs.rst`).
- A whole `make signoff` from a clean checkout of commit 3ef2de5, with
  the own checks and faults above, passed with W8's figures (run R14).
  The delay simulation is not part of it.

Closed for 1.1 after its release: the kit's extra DRC rules on the 1.1
release GDS (run X1, `make drc-extra` on W7's GDS), which ran 863 rules
and density in six parts and found 0 violations. The only markers were the
804 Pad.fR markers where each bond pad meets its I/O cell, which the
command notes and does not count, as at every release
(`runs/signoff_runs.rst`).

Closed in 1.1: the synthesis of the frozen 1.0 RTL by unit
(`runs/unit_synthesis.rst`); the recovery plan in specification section 2.1,
reviewed before the RTL changed (`doc/design_review.rst`, section 2), with
each step measured (`runs/area_recovery.rst`); the outline derived again by
the 52% rule and reviewed (section 3 of the review); 328 spare cells for
metal-only ECOs (`doc/integration.rst`); the ECO's hold margin set from its
measured correlation with sign-off (`runs/eco_correlation.rst`); the own
checks' bad inputs planted as faults of every whole run
(`signoff/adak_dle.toml`, `runs/own_checks.rst`); the routed picture with
the supply grid (`doc/images/adak_dle_routed.png`).

Open, and listed with their reasons:

- **Size**: 44,069 cells at synthesis of the 1.3 RTL (44,089 for 1.2)
  against the requirements' estimate of about 31,000, 1.42 times it. The
  plan corrected from the synthesis by unit (specification, section 2) is
  about 44,000 at flat synthesis, which the design meets, and the goal of
  44,600 (15% under 1.0) is met by 531 cells. The fetch unit and the blend
  lanes hold most of the difference from the first estimate, which left out
  their queues, pipeline registers and exact rounding products.
- **Mutants**: the release runs of 1.2 (W8) and 1.3 (W9) kill 28 of 30
  general and 15 of 20 control mutants, above the check's bars but below
  1.0's 30 and 16 and 1.1's 29 and 15, because a release counts the top
  testbench alone. With the
  access bench's five runs, the check kills 30 of 30 and 17 of 20 (run M3):
  the list collar's fail flag held at 0 and a host list write that captures
  a read answer are now caught at the pins, by a BIST run with stuck macro
  bits and by reads with the core clock stopped. Of the three survivors,
  93 is proved equal to the RTL at its unit (`make mutant-proofs`, run
  Q1). Mutants 95 and 106 differ at their units' outputs, and the blend
  path unit bench catches both (95 as it stood, 106 since its port A hold
  check). Whether either can change the pins is not decided: a proof
  around the whole core reached only 24 core clocks from reset in an hour
  and was stopped undecided (run Q2, `runs/mutant_survivors.rst`).
- **Host path bench**: its first-access case fails on 7 of 40 seeds (not
  on seed 1, which `make unit` runs), on 1.0, 1.1 and 1.2 alike. It was
  written to a sentence of the interface (section 10.2) that contradicted
  the core-ready rule of its section 3.3, which the RTL follows. The
  sentence is corrected and a case for the corrected text passes on all 40
  seeds; the old case stays as written.
- **Line-heavy lists**: one divider serves the three jobs of a line, so a
  line primitive holds the hit test 30 cycles against 18 at 1.0. A list of
  300 one-pixel lines on one row takes 9,026 cycles against 5,433; the
  bound of section 5.2 covers it.
- **Delay simulation**: the BIST, a short display case, a scan shift
  through every chain and one capture pulse run on the final netlist with
  each corner's SDF and the cell models' timing checks (`make delay-sim`,
  runs D2 and D3, all corners pass). The reference workload, with
  blending, bitmap texels and antialiased coverage, runs on lines 0 to 7
  at the shortest panel timing (H_TOTAL 803) and matches the reference
  model at every pixel and corner (run D4). The workload at the reset
  panel timing, reset and at-speed patterns in test mode were not
  simulated with delays, and a macro clock several nanoseconds late is
  seen by neither the BIST nor the timing checks (`runs/delay_sim.rst`).
- **Hand-off views of 1.2's release commit**: `make handoff` at 64715c3
  extracts with the kit's open-source rules, so the 1.2 views of that
  commit are wrong for timing. The views of 1.3 are written at its own
  commit with sign-off's rules. Neither set of rules was compared with a
  field solver.
- **Spare flop off the chains**: the register of the 1.3 change is a plain
  spare flip-flop on no scan chain, so scan cannot load or observe it, and
  its logic is covered by the functional tests alone (doc/test_mode.rst,
  section 2).
- **Masks**: the new wiring of 1.3 keeps to Metal1 to Metal3, but the
  router moves the wires of 13 neighbouring nets to make way, and Metal4
  changes on 5 nets (four neighbours, and the stop net, whose kept wire
  lost one Via3), so the revision changes seven masks rather than five. A route that held the
  other nets' wires in place was not found with the router's commands.
- **DISPLAY_EN going to 0**: the scanout unit bench saw DISPLAY_ACTIVE fall
  within 200 core cycles of a write early in a line, where interface
  section 8.2 says that the pixel side finishes the current line. This was
  seen on 1.2 as on 1.3 and has not been examined. The same bench measures
  CLEAR_BUSY high for 201 core cycles after an enable, where section 8.2
  gives 200, on both releases.
## Repository

| Path | Content |
|---|---|
| `doc/` | Specification, interface, pad list, test-mode note, integration notes, reference workload, review table |
| `rtl/` | SystemVerilog RTL, one module per file; `adak_dle` is the top, `dle_core` the core |
| `model/` | Bit-accurate reference model used by the testbench |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Unit benches, a second top-level bench (`tests/top`) and the benches of the project's own checks |
| `flow/` | Constraints, layout flow settings and hook scripts |
| `eco/` | Release 1.3: the RTL and test patches, the change on spare cells, the revised GDS, its make include and design file |
| `scripts/` | The project's own checks and the pad-list writer |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, KLayout, Yosys with its solver scripts and ABC,
Yices, the team's tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which judges the
design and is not part of this repository.

The test command is `.ci/run`. It installs the plain packages it needs and
runs `make ci` from an empty home folder: the function checks of `signoff`
(design, bench, coverage, mutants), the unit benches, synthesis and
placement with the floorplan and scan check, the equivalence proof of the
placed netlist against the RTL, the early sign-off of the placed design,
the lock, design and bench checks of release 1.3 on its patched sources
with its scanout bench on the 1.3 and the 1.2 RTL (`make eco-ci`), and
`make mutant-proofs`, which builds a miter of each of seven control mutants
against its unit and fails unless each proof ends as
`tests/formal/mutants.toml` expects (proved equal or a counterexample; an
undecided proof fails). It passed at 49acd85 in 22 minutes, beside the release
run; the commits after it change only the sign-off record and the
documents.

`make signoff` rebuilds everything from the checkout. For release 1.2:
synthesis, the layout to a routed database, the ECO stage, the final DEF
and GDS with seal ring and fill, then every check of the sign-off command
on that layout (`signoff/adak_dle.toml`), then the project's own checks on
the same layout and its netlist. For release 1.3: the patched sources
(`make eco-src`, a copy of `rtl/`, `tb/`, `model/`, `tests/` and `scripts/`
under `build/eco/src` with every `eco/*.patch` applied), their synthesis
(`make eco-synth`), the change on the 1.2 final database
(`make eco-layout`), its hand-off views (`make eco-handoff`), the sign-off
command under the release bars (`signoff/adak_dle_rev13.toml`) and the own
checks on the revised layout, with the comparison of the two GDS files
outside the masks (`make eco-own-checks`). It fails if any part fails. To
sign off 1.2 alone, run `make signoff` at 64715c3. At a7620ad, `make eco`
builds the 1.2 layout and `make eco-layout` the 1.3 one. Other targets: `make eco` (the layout up to the final GDS),
`make handoff` (GDS, LEF, Liberty, SPEF and an SDF for the functional and
the test mode per corner, netlists, one SDC a mode), `make own-checks`, `make delay-sim` (the final netlist with each corner's
SDF, functional, workload and scan cases), `make pad-list`, `make drc-extra` (the kit's extra
DRC rules alone, over five hours on one core for the longest part), `make synth-units`
(the synthesis by unit), and for 1.3 `make eco-unit` and `make
eco-unit-base` (the patched scanout bench on the 1.3 and the 1.2 RTL),
`make eco-delay-sim` (the engine reset case with each corner's SDF),
`make eco-paths` (slack of the touched nets, 1.2 beside 1.3), `make
mask-xor` and `make eco-drc-extra`. `build/` holds every result and
is never committed.
