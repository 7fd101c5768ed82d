# Adak-DLE

Adak-DLE is a display-list graphics controller for MCU panels that have no
frame buffer. It drives an 800x480 panel over 18-bit RGB and renders every
scanline afresh from a list of up to 1,024 commands held on chip: four pixel
lanes compute antialiased coverage for points, lines and rectangles, unpack
bitmap texels and blend into a pair of line buffers, while a quad-SPI host
writes the list, the bitmaps and the registers. The chip is built in IHP
SG13G2 with a 56-pad ring, 11 SRAM macros, memory BIST and four scan chains.
Release 1.3 runs its core clock at 103 MHz; release 2.0, a faster grade of
the same design on new masks, at 115 MHz.

<img src="doc/images/adak_dle_layout.png" width="400" alt="Layout of adak_dle, release 2.0 (run R15)">

**Release 2.0 (115 MHz, clk_core 8.696 ns) is signed off.** Run W12,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
53974c9 with an empty `build/`, ended SIGNOFF PASS with 30 checks passed
and nothing pending, and every own check passed (`runs/release_2_0.rst`,
section 10). Its final DEF equals that of runs R15 and W10 byte for byte,
so the layout is R15's (pictured). The worst setup slack is +0.170 ns at
the `irq` output (+0.326 ns inside the core, R15), hold +0.052 ns, DRC 0
markers, LVS 25 of 25. The locked files (limits, testbench, reference
model) equal the lock, and `signoff lock` passes.

**Release 1.3 (103 MHz)** stays signed off by run W9, `make signoff` from
a clean checkout of commit a7620ad under the release bars
(`runs/release_1_3.rst`). A 2.0 part also runs at 103 MHz on a 1.3 board.

The kit's extra DRC rules, which a release of this size leaves out, found 0
violations on the same layout (run X5). Open on 2.0, among the items under
"Closed and open": the BIST clock margin of the list macro is thin
(+0.092 ns).

The figures below come from runs R15 and R16, which W10 and W12 repeated,
unless a row names another run. `runs/runs.rst` lists every run.

## Releases

The releases are compared in the following table. Each is rebuilt by
`make signoff` from a clean checkout of its commit with an empty `build/`:
1.0 at 0c49ff2, 1.1 at 64dd032 and 1.2 at 64715c3. Release 1.3 is rebuilt at
a7620ad, where `make signoff` signs off 1.2 and then the 1.3 revision made
on its final database (the revision's flow left the tree with the 2.0
work). At 4997c66 and later, `make signoff` builds and judges release 2.0
alone, and release 2.0 is rebuilt at 53974c9.

| Release | Commit | Run | Core clock | Synthesized cells | Die | Power | Setup slack | Hold slack | Masks changed |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | 0c49ff2 | W4 | 103 MHz | 52,507 | 2,969.54 um, 8.818 mm2 | 79.1 mW | +0.145 ns | +0.034 ns | all (first release) |
| 1.1 | 64dd032 | W7 | 103 MHz | 44,436 | 2,878.82 um, 8.288 mm2 | 63.6 mW | +0.519 ns | +0.070 ns | all |
| 1.2 | 64715c3 | W8 | 103 MHz | 44,089 | 2,878.82 um, 8.288 mm2 | 63.2 mW | +0.313 ns | +0.054 ns | all |
| 1.3 | a7620ad | W9 | 103 MHz | 44,069 (1.2 layout, 11 spares used) | 2,878.82 um, 8.288 mm2 | 63.2 mW | +0.313 ns | +0.054 ns | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 |
| 2.0 | 53974c9 | W12 (layout of R15) | 115 MHz | 44,034 | 2,878.82 um, 8.288 mm2 | 68.2 mW at 115 MHz | +0.170 ns | +0.052 ns | all |

Release 1.1 recovered area and power from 1.0 without removing any
function (specification, section 2.1). Release 1.2 corrects the background
colour, which 1.0 and 1.1 took live from the register. Release 1.3 changes
Metal1 to Metal4 and Via1 to Via3 of 1.2 so that a line start waits for an
engine reset (specification, section 2.4). Release 2.0 carries that rule
and a display disable that lets the panel's line finish in its RTL, and
runs the core clock 12% faster on the same outline (specification, section
2.5). Each power figure is at the core clock of its row.

Power on the reference workload at the typical corner splits as follows
(sign-off's power check; 1.0 to 1.3 at 103 MHz, 2.0 at 115 MHz):

| Part | 1.0 (W4) | 1.1 (W7) | 1.2 (W8) | 1.3 (W9) | 2.0 (R16) |
|---|---|---|---|---|---|
| Clock tree | 21.2 mW | 14.1 mW | 14.0 mW | 14.0 mW | 16.1 mW |
| Registers | 36.2 mW | 27.8 mW | 27.7 mW | 27.7 mW | 30.8 mW |
| Combinational | 2.7 mW | 2.6 mW | 2.5 mW | 2.5 mW | 2.6 mW |
| Macros | 3.6 mW | 3.6 mW | 3.6 mW | 3.6 mW | 3.3 mW |
| Pads | 15.4 mW | 15.4 mW | 15.4 mW | 15.4 mW | 15.4 mW |

## Targets and results

The requirements' targets are set beside the grade of release 2.0 in the
following table. The 1.3 column is run W9 at 103 MHz, the 2.0 column runs
R15 and R16 at 115 MHz, which W12 repeated, unless a cell names another run.

| Target (requirements) | Required | 1.3 at 103 MHz (W9) | 2.0 at 115 MHz (R15, W12) |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV and 0.3 ns uncertainty | 9.708 ns (103 MHz); grade goal 8.696 ns (115 MHz) | 9.708 ns: worst +0.313 ns at `irq`, +0.558 ns inside the core | 8.696 ns: worst +0.170 ns at `irq` (early clock branch), +0.326 ns inside the core (`u_share` into a coverage lane) |
| Hold, slow and fast, 0.05 ns uncertainty | met | +0.054 ns at fast | +0.052 ns at fast (blend lane into a line buffer's B_DIN) |
| Line deadline, reference workload | at most 3,260 core cycles; goal 2,934 | 2,038 cycles | 2,034 cycles at 8.696 ns (bench test=workload), of 3,646 in a line |
| SPI input / output delay against SCLK | 13 ns / 15 ns, 5 pF on `spi_io` | met | met in every mode and corner |
| RGB and syncs against `lcd_pclk` | 13.5 ns, 10 pF | met | met in every corner |
| `irq` output | 20% of the period, 10 pF | +0.313 ns | +0.170 ns |
| Standard cells | about 31,000 (first estimate); corrected plan about 44,000 (specification, section 2); goal 44,600 | 44,069 | 44,034 |
| Utilization over core less keep-out | 52% | 50.7% | 50.8% (own check) |
| Core and die | square, the 1.1 outline | core 2,177.28 um, die 2,878.82 um (8.288 mm2) | the same outline |
| Keep-out 300 x 300 um, southwest | placement and Metal1-Metal5 blockage | held | held (own check) |
| Signal and power layers | Metal1-Metal5; Metal5, TopMetal1-2 | held | held (own check, routing) |
| Static IR drop | 3% per rail | 0.46% | 0.53% (R16) |
| DC electromigration, grid and supply pads | within limits | worst piece at 24.5% | worst piece at 28.1%, pads at most 18.0 mA (own check) |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 0 violations | 0 violations, 243 wide parts |
| BIST at speed | bist mode closed | 103 MHz: met; March C- over SPI on all 11 macros | 115 MHz: met; march test over SPI on the final netlist at 8.696 ns, every macro clean and each stuck bit caught on its own macro (20 runs); BIST read from the BIST clock +0.092 ns |
| Scan chains balanced | within 2% | 1,868 to 1,871 flops | 1,877 to 1,880 flops (0.16%), the 32 spare flops included, flushed with 0 wrong bits |
| Seal ring and fill | included | included | included |
| DRC and LVS | clean, no waiver | 0 markers; LVS 25 of 25; extra rules 0 (X3) | 0 markers (release deck); LVS 25 of 25; extra rules 0 (X5) |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | 99.5% lines, 98.4% branches (W12, design bench alone) |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 (W12, design bench alone) |
| Chip-select reset race | margin at every corner | 0.491 ns at fast | 0.688 ns at fast (own check) |

## Closed and open

Closed in 2.0:

- The release run W12 under the release bars: SIGNOFF PASS, 30 checks
  passed, nothing pending. The locked testbench's `soft_resets` run holds
  ENGINE_RESET for 70 us, longer than two line periods, so that a line
  start is held over its own token, which the rule of interface section
  10.4 needs for a line shown as CLEAR_COLOR; it passes at 8.696 ns, and
  bench (17 of 17), coverage, mutants and gatesim (24 of 24) meet their
  release bars (`runs/release_2_0.rst`, sections 9 and 10).
- The crossing waivers of `rst_n` give reasons that the design bears out.
  The SCLK flops, which the pin releases at once and which a transfer may
  keep clocking while `rst_n` rises (interface, sections 3.3 and 10.2),
  are waived on the argument that on the first SCLK edge after the release
  only the SPI target's `count[0]`, `command_high` and `shift` can leave
  their reset values, the three SCLK synchronizers sample levels still at
  their reset value, and the target drops the command at count 2, so
  nothing is written, requested or driven. The chip-select synchronizer,
  which also takes the pin reset, has its own entry, and the reason of
  two-flop reset synchronizers is kept to the core and pixel reset
  synchronizers (run K1, section 8 of the same record).
- The interface specification gives the core-ready rule after `rst_n` as
  the RTL has it (sections 3.3 and 10.2: ready three `clk_core` cycles
  after the rise when `spi_cs_n` is high at the first `clk_core` edge after
  it), and words for rules it had left open: the bound of the display start
  and of the rise of DISPLAY_ACTIVE, a disable before DISPLAY_ACTIVE rises
  (8.2), the 205 cycles of CLEAR_BUSY after an underrun (8.3), the edge
  that times the CLEAR_COLOR sample and the background of a line that the
  engine did not start (8.4), HOST_ERR for the word read ahead during BIST
  (5), the pixel clock of at most 33.3 MHz (2, and the integration notes,
  section 2), and the line-bound sum as a bound of LINE_CYCLES.LAST
  (specification, section 5.2).
- The kit's extra DRC rules on the 2.0 GDS (run X5, `make drc-extra` on
  the layout built in the working checkout, whose GDS equals W12's in every
  record but the time stamps): 863 rules and density, 0 violations, in
  4 h 17 min, with the 804 Pad.fR markers of every release noted and not
  counted (`runs/release_2_0.rst`, section 11).
- The 1.3 line-start rule is part of the RTL (`scanout_read`), and its
  register `start_held` is an ordinary flop on a chain. The nine engine
  tests of the scanout unit bench run in `make unit`, and the pin-level
  case that 1.3 had put into the top testbench is a run of the access
  bench, `reset_token`, which fails on the 1.2 RTL and passes on 2.0 at
  both periods (run B3, `runs/bench_2_0.rst`).
- Interface section 8.2: a DISPLAY_EN write of 0 let DISPLAY_ACTIVE fall
  within the line, so the panel saw a cut-off line. The RTL was wrong, and
  the pixel side now finishes its line through a new synchronized request;
  the scanout bench's `disable` test fails on the old RTL and passes now.
  CLEAR_BUSY of a display start is 201 cycles, one to take the pass up and
  200 to write; the text was wrong and now says 201, and the bench holds
  every start pass to 201 (run B4, `runs/display_enable.rst`).
- A trial at 8.696 ns (run T1, `runs/trial_2_0.rst`) gave the worst path
  of every unit and path group beside the 1.3 layout: every path inside the
  core met, and only `irq` missed, by 0.819 ns. No RTL change was needed
  for timing. The plan (specification, section 2.5) was reviewed before
  its layout work by one fresh review (design review, section 5, RV-1 to
  RV-10), which changed the `irq` fix and added the spare-flop chains, the
  bench periods and the BIST clock check's period.
- The `irq` register takes its clock from a branch of its own, tapped
  near the clock pad, with buf_16 repeaters on wires of twice the width and
  spacing, and is a flop of twice the drive: +0.170 ns at the output. It
  is listed in the sign-off configuration as a register clocked apart for
  its pin.
- The macros' BIST clock pins aim at their functional clock pins, and the
  own check `make bist-clock` takes the period from the constraints and
  fails where a report's capture edge differs from it.
- The 328 spare cells are placed again, and the 32 spare flops, all scan
  flops, are on the chains (integration notes, section 8).
- The ECO on the routed database repairs hold at every register input in
  every mode, which cleared a shift-mode miss at a scan input from a pad.
- A new own check, `make sram-capture`, holds each of the 416 port A read
  bits to a capture register reached through buffers alone, with a fault
  that puts a gate in one.
- The locked testbench runs at 8.696 ns (design bench) and at 9.708 ns
  (an extra bench), and the access bench at both; the own benches take
  `+period_ns` with 8.696 ns by default. Power is measured on the
  workload at 8.696 ns: 68.2 mW (R16).
- The hand-off views are written at a9965db in W10's build, the SDC of
  each mode with clk_core at 8.696 ns, and the delay simulation of the
  final netlist with each corner's SDF passed all 25 runs at 8.696 ns at
  slow, typical and fast: the BIST clean and with stuck bits, a display
  case, the workload's first eight lines, the engine reset across a token,
  and scan shift and capture through every chain (run D6). A display
  disable case added after it (run D7), with writes in mid-line and 3.5
  pixel clocks before a line end, sends exactly the lines that interface
  section 8.2 gives at every corner, with every pixel right; it passes at
  typical and fast, and failed at slow on one setup check at a panel
  counter flop whose reset was already asserted at that clock edge
  (`runs/delay_sim.rst`, section 13). The kit's flop model checks D
  whatever the reset level. The script now runs such a case again with a
  probe on the reset pins and counts a setup or hold check as held in
  reset only where the pin was asserted over the whole check window and
  the removal time (run D8, section 14); the slow case then passes with
  that one check so counted. With that rule `make delay-sim` passed all 28
  runs, every case at slow, typical and fast (run D9, section 15).
- The flow's settings say for each stage why they stand at 8.696 ns
  (`flow/config.mk`), and the specification, the interface specification,
  the test-mode note and the integration notes are brought to the 2.0
  grade with the 103 MHz figures beside them. The pad list of R15 equals
  that of 1.3 in every row.

Release 1.3's own targets (`make eco-*`, `signoff/adak_dle_rev13.toml`,
the mask comparison) stand at a7620ad and left the tree with the 2.0 work.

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

- **BIST clock margin**: the list macro's BIST clock pin still arrives
  0.82 ns after its functional pin, which leaves the BIST read from the
  BIST clock +0.092 ns at the slow corner (`make bist-clock`). It is met,
  and a change would be a new layout of 2.0, so it is left as it stands.
- **Size**: 44,034 cells at synthesis of the 2.0 RTL against the
  requirements' estimate of about 31,000, 1.42 times it. The plan corrected
  from the synthesis by unit (specification, section 2) is about 44,000,
  and the goal of 44,600 is met by 566 cells.
- **Mutants**: the release runs of 1.2 (W8), 1.3 (W9) and 2.0 (W12) kill
  28 of 30 general and 15 of 20 control mutants with the design bench
  alone, as a release counts them, which meets the bars of 85% and 70% but
  is below 1.0's 30 and 16. With the access bench the check killed 30 of
  30 and 17 of 20 (run M3 on 1.2, run B9 on 2.0). Of the three survivors,
  93 is proved equal to the RTL at its unit (run Q1), and 95 and 106
  (104 in 2.0's draw), caught by the blend path unit bench, are undecided
  at the pins (run Q2, `runs/mutant_survivors.rst`).
- **Host path bench**: its first-access case fails on 7 of 40 seeds (not
  on seed 1, which `make unit` runs), on 1.0 to 1.2 alike. The case lowers
  chip select 9 ns after `rst_n` rises and expects the transfer to be
  accepted. The chip is ready three `clk_core` cycles after the rise only
  when `spi_cs_n` is high at the first `clk_core` edge after it
  (interface, sections 3.3 and 10.2), so at 9.708 ns the phases whose first
  edge comes after the fall refuse the transfer. Where it comes before the
  fall, the case's edge 1 at 29.7 ns lies within one SCLK period of the
  ready point, where section 3.3 allows either outcome. The case expects
  more than the interface gives; a case for the rule passes on all 40 seeds.
- **Line-heavy lists**: one divider serves the three jobs of a line, so a
  list of 300 one-pixel lines on one row takes 9,026 cycles against 5,433
  at 1.0; the bound of section 5.2 covers it.
- **Display disable**: a disable now completes only while `clk_pix` runs
  (SCANOUT_RESET still stops at once without it), and the timing registers
  stay locked until DISPLAY_ACTIVE falls, up to one line (two near a line
  end) after the write, where 1.3 let a host write them at once; both are
  now in the interface specification and the integration notes (design
  review, section 6, DD-1 and DD-2). The bench cases of the review now
  exist and pass on the RTL as it stands (run B5,
  `runs/display_enable.rst`). The scanout bench's `pix_stop` test stops
  `clk_pix` during the finishing line and right after the write, and its
  `disable` test writes in the last 4 pixel clocks of a line and as the
  core side starts (DD-5), with a start model that lets the start's clear
  pass run through a disable and a panel tracker that follows the shortest
  legal line of 803 clocks. The access bench's `timing_lock` run writes
  all four timing registers right after a disable and again after
  DISPLAY_ACTIVE falls, counts the new line and frame at the pins, and
  writes V_TOTAL right after disables near a line end, where the write
  must be refused exactly when the next line is sent. The scanout bench's
  `pix_stop_bist` test starts BIST with `clk_pix` stopped (run B8,
  `runs/display_enable.rst`, section 5). Its `enable_cancel` test writes a
  disable 1 to 28 core cycles after an enable, at four phases of
  `clk_pix`, and holds each case to section 8.2 (the start cancelled and
  the panel blank, or the start within its bound and the first line sent
  whole), and its `pix_stop_bist_end` test ends a BIST with `clk_pix`
  stopped and DISPLAY_EN written back to 1, then wants a full frame once
  the clock returns; both pass at seeds 1 to 5 at both periods (run B11,
  section 6). In 80 of 391 cancelled starts DISPLAY_ACTIVE still rose 1
  or 2 core cycles after the disable and was 0 again 3 cycles after it,
  with the panel blank. The interface text does not mention this pulse,
  and the test counts it without failing it. Sign-off's coverage check ran the
  earlier `timing_lock` at both periods and it passed (run B6), and in the
  CI run at ec872e0 it ran every access bench run as B8 left them, at both
  periods, and each passed.
- **Locked testbench at 8.696 ns**: its waits are 9.708 ns constants, so at
  8.696 ns some of them wait longer than they say; they check the same
  outcomes (`runs/bench_2_0.rst`).
- **Hand-off views of 1.2's release commit**: `make handoff` at 64715c3
  extracts with the kit's open-source rules, so those views are wrong for
  timing. Neither set of rules was compared with a field solver.
- **Masks of 1.3**: the 1.3 revision changed seven masks rather than five,
  because the router moved wires of 13 neighbouring nets.

## Repository

| Path | Content |
|---|---|
| `doc/` | Specification, interface, pad list, test-mode note, integration notes, reference workload, review table |
| `rtl/` | SystemVerilog RTL, one module per file; `adak_dle` is the top, `dle_core` the core |
| `model/` | Bit-accurate reference model used by the testbench |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Unit benches, a second top-level bench (`tests/top`) and the benches of the project's own checks |
| `flow/` | Constraints, layout flow settings and hook scripts |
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
(lock, design, bench, coverage, mutants), the unit benches, synthesis and placement at 8.696 ns
with the floorplan and scan check, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the placed design, and
`make mutant-proofs`, which builds a miter of each of seven control mutants
against its unit and fails unless each proof ends as
`tests/formal/mutants.toml` expects (proved equal or a counterexample; an
undecided proof fails). It passed at be2e603 in 19 minutes from a clean
clone with an empty home folder, with the locked testbench, the empty
pending list and the scanout bench's tests of run B11; the commits after
it change the documents alone.

`make signoff` rebuilds release 2.0 from the checkout: synthesis, the
layout to a routed database, the ECO stage, the final DEF and GDS with seal
ring and fill, the hand-off parasitics, then every check of the sign-off
command on that layout (`signoff/adak_dle.toml`), then the project's own
checks on the same layout and its netlist. It fails if either part fails.
Other targets: `make eco` (the layout up to the final GDS), `make handoff`
(GDS, LEF, Liberty, SPEF and an SDF for the functional and the test mode
per corner, netlists, one SDC a mode), `make own-checks`, `make delay-sim`
(the final netlist with each corner's SDF, functional, workload and scan
cases), `make pad-list`, `make drc-extra` (the kit's extra DRC rules alone,
four to six hours, in parts of one core each), `make synth-units` (the synthesis by unit)
and `make layout_images`. `scripts/report_path_groups.tcl` and
`scripts/path_groups.py` give the worst slack by unit and path group of a
layout. `build/` holds every result and is never committed.
