.. ============================================================================
.. design_review.rst  Review findings, fixes and covering runs
.. ============================================================================

========================
Adak-DLE Design Review
========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
(plan review, DR rows), and a second review followed (second review, SR
rows). Each finding was worked as a concrete case. The findings are listed in
the following table with the run that must show each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Chip select high reset the host FIFO write pointer and the read
       toggle, so the last write was lost or stale slots were replayed.
     - serious
     - Chip select resets only command, address and bit count.
     - bench run test=spi_resets
   * - DR-2
     - Line start and frame start crossed as two toggles and could arrive in
       either order, drawing a frame one line off.
     - serious
     - One line token carrying the line number.
     - bench run test=frames
   * - DR-3
     - Buffers reached the engine uncleared after power-up, an underrun or a
       scanout reset, and late writes of an abandoned line landed after the
       swap.
     - serious
     - Clear-only pass, cancel of stages 1 to 5, buffer select in the
       forwarding compare.
     - bench run test=frames, test=underrun
   * - DR-4
     - Overlapping glyphs and points stalled on every primitive, so a list
       meeting the old workload took 3,745 cycles.
     - serious
     - Deadline stated as a bound, workload defined exactly, stalls may be
       hidden.
     - bench run test=workload
   * - DR-5
     - ``rst_n`` released in mid-burst made the SPI target parse data as a
       command and address.
     - serious
     - SPI stays in reset until chip select has been high.
     - bench run test=resets
   * - DR-6
     - BIST enable met engine and scanout accesses next to the ``BIST_EN``
       edge, and march data reached the panel.
     - serious
     - Entry and exit sequence with idle macros, panel blanked.
     - bench run test=bist, unit bench mbist_tb (no access next to a
       ``BIST_EN`` edge)
   * - DR-7
     - BIST compared against capture registers behind closed clock gates,
       and ``B_DOUT`` had no register.
     - serious
     - BIST opens the gates, each two-port collar registers ``B_DOUT``.
     - march test over SPI on the synthesized netlist with stuck bits on
       port A and port B (own check), unit bench mbist_tb
   * - DR-8
     - A scanout reset cleared only the FIFO write pointer, and the pixel
       side replayed stale entries.
     - serious
     - Reset crosses into clk_pix, both pointers reset, core side waits for
       the acknowledge.
     - bench run test=soft_resets, test=reset_sweep
   * - DR-9
     - Scan shift stopped while chip select was high, and SPI flops drove
       ``spi_io`` against the tester.
     - serious
     - Chip-select term removed and ``spi_io`` enables forced off in test
       mode.
     - scan shift simulation, chip select high and low, bench run test=registers
   * - DR-10
     - With clk_core held after reset, the SPI port accepted writes that the
       core never drained.
     - serious
     - Transfer accepted only with a synchronized core-ready level.
     - bench run test=resets
   * - DR-11
     - A 2.65 mm die left 2,010 um inside the pads for a 2,050 um core.
     - serious
     - Die is the core plus 350 um per side.
     - floorplan check, utilization script
   * - DR-12
     - A 150 um lane channel with 40 um halos had less area than its blend
       lane and collars.
     - serious
     - 220 um channel with 20 um halos, about 40% density.
     - lane-channel overflow of the first placed runs (line-buffer column
       gap record)
   * - DR-13
     - The locked cell limit is twice the planned size.
     - serious
     - Not changed. The limit is a ceiling, and 31,000 stays the plan.
     - first synthesis cell count in the runs table
   * - DR-14
     - Two lanes cannot meet the four-lane workload.
     - minor
     - Workload stated for four lanes.
     - none, four lanes are built
   * - SR-1
     - Words that miss the line and precede the drawing were counted as
       overlapped, so a list of 900 misses and 15 full rectangles passed the
       bound but takes 3,925 cycles.
     - serious
     - Words fetched while the span queue is empty count in full.
     - bench run test=underrun
   * - SR-2
     - Timing registers could change while the pixel side used them, so a
       new line total was sampled as a mixture.
     - serious
     - Writes accepted only while disabled and acknowledged, else HOST_ERR.
     - bench run test=registers
   * - SR-3
     - Chip select rising 0.5 ns after the last edge could clear the bit
       count before that edge reached the FIFO, losing the word.
     - serious
     - Minimum delay from ``spi_cs_n`` to the reset pins made a layout
       requirement.
     - chip-select race script at every corner, bench run test=spi_resets
   * - SR-4
     - Scan capture with all trees on one clock was timed in no mode, so
       crossings could race on the tester.
     - serious
     - The test mode leaves ``scan_en`` free, so shift and capture are
       timed together at 25 MHz without the crossing exceptions.
     - sign-off timing in mode shift
   * - SR-5
     - A scanout reset cleared the buffer the engine was drawing, and the
       damaged line was shown without an underrun.
     - serious
     - The reset abandons the engine's line, and the engine waits for the
       clear pass.
     - bench run test=soft_resets

2 Review of the Area Recovery
=============================

The area recovery plan of release 1.1 (Adak-DLE Specification, section 2.1)
changes the architecture, so it was reviewed again before the RTL changed, by
a reviewer who had only the requirements and the plan. The cases worked were
the busiest line of the reference workload, the late-rectangles list, the
blend loop with state shared by the lanes, host access mid-line and resets
mid-span. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - AR-1
     - With one open span (A7) the 735 stall cycles of line 6 (316 glyph
       joins of 2 cycles, 99 point joins of 1, 4 rectangle joins) are no
       longer hidden, and with the serial line product (A8) each line holds
       the hit test about 100 cycles. The bound then gives 3,029 to 3,045
       cycles against the 2,934 bar.
     - serious
     - A8 is dropped, and A9, one multiplier in setup stage 2 for the
       point, bitmap and line products, is added at no cycle cost. A7 was
       built and measured before it was dropped: the busiest line rose by
       9 cycles, not 510 to 735, because the span queue keeps the issue
       stage supplied. A7 is taken with that figure.
     - bench run test=workload, ``bench_line_cycles`` held to 2,934 by a
       goal
   * - AR-2
     - The savings were estimated on the hierarchical build, and A3 saves
       on the open spans that A7 removes, so the sum could be counted twice.
     - moderate
     - Every step is measured alone and together on the flat netlist of
       the flow. A7 is dropped, so A3 stands.
     - synthesis cell counts of each step (area recovery record)
   * - AR-3
     - Term L counted a line's hit-test hold only while the span queue is
       empty. Eight words repeated (two 48-pixel rectangles and a 20-pixel
       line) take 62 cycles a repeat with A2 while only 31 issue groups, so
       53 repeats need about 3,286 cycles and the bound gave 1,792.
     - serious
     - L counts the hold of every line primitive that hits the line, in
       full.
     - unit bench line_bound_tb, case line_holds
   * - AR-4
     - A paint table of two entries (A6) halves the rate of short spans that
       each take a new entry. The 420 short spans of line 6 then need at
       least 2,520 cycles and the line underruns. The bound had no term for
       waits on a paint entry, also at 1.0 (510 one-group points each after
       its own COLOR_RGB take about 1,400 cycles, the bound gave 660).
     - serious
     - A6 is dropped and the table keeps four entries. Built and
       measured, two entries put a new entry every 7.0 cycles, against 3.5
       with four. The bound gets term K for spans that take a new paint
       entry.
     - unit bench line_bound_tb, case paint_waits
   * - AR-5
     - An underrun, scanout reset, display enable or BIST entry ends a line
       without an engine reset. Groups in the coverage lanes, a running
       divider job, an age flag or a paint entry left in use could write
       after the swap, block the next line or reorder two spans.
     - serious
     - The engine flush (abandon, engine reset, BIST stop and line start)
       empties the queue, the open spans with their age flag, the setup
       stages, the divider and the paint allocation, and the coverage lanes
       and the bitmap unit drop every group in flight on the cancel.
     - bench runs test=underrun, soft_resets, resets and reset_sweep
   * - AR-6
     - With the forwarding compare shared (A4), a lane whose pixel was
       masked, scissored or had coverage 0 in the matching operation would
       take that operation's data, which it never wrote.
     - moderate
     - The shared compare gives only the address match. Each lane qualifies
       it with its own write valid, as each lane's history did at 1.0, and
       otherwise takes the SRAM data.
     - bench run test=render, unit bench blend_path
   * - AR-7
     - The lanes' centre lies between pinless macro edges with no room for
       cells, so a shared register sits up to 1.3 mm from a lane, and the
       stage-3 select fans out to 128 mux inputs.
     - moderate
     - No lane uses a shared register's output in arithmetic or a select in
       the cycle it crosses to the lane. The placed trial of the 1.1 RTL
       shows the paths.
     - placed and routed trial of the 1.1 RTL (runs table)
   * - AR-8
     - Registers equal from the power-up reset may differ after an engine
       reset, a scanout reset or BIST, and a check that follows joined
       registers assumes the equality it should prove.
     - moderate
     - Synthesis joins only registers that it proves equal over every input
       sequence, resets included. The join was to be taken only if the
       equivalence check of the flow proved the joined netlist against the
       RTL. That check ended undecided after 1,444 s, with 405 registers
       left without a partner, so A5 is not taken.
     - equivalence check of the joined netlist (area recovery record)
   * - AR-9
     - The queue was stated as six entries in section 2.1 and eight in
       section 2, the fetch unit's waits omitted the line holds, and the
       gate for the cycle-costing steps used cases that those steps do not
       change.
     - minor
     - Sections 2 and 5.2 are made consistent with the 1.1 RTL. The
       cycle-costing steps are dropped.
     - specification sections 2 and 5.2

The cases that held were the late-rectangles list (3,049 cycles by the
bound for ten rectangles, unchanged by every step), back-to-back operations
on one word, the buffer select in the compare, the write of stage 6 at an
abandon, and host writes to the list and the bitmap memory mid-line.

3 Review of the 1.1 Outline
===========================

The outline of release 1.1 (Adak-DLE Specification, section 8.1) was
reviewed before the layout was closed, by a reviewer who had only the
requirements and the specification. Every figure of the derivation was
recomputed and held, as did the fit of the macros, the keep-out, the
channels and 14 pads a side. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - OR-1
     - Section 7 gave the 1.0 pad row, 2,329 um between corner cells.
     - minor
     - Section 7 gives 2,238.82 um and the 154 um pitch of the 1.1 ring.
     - pad order in the floorplan check of the final layout
   * - OR-2
     - Section 8.2 gave 565 um of free core height, from the first
       estimate.
     - minor
     - 693 um on the 1.1 core.
     - specification section 8.2
   * - OR-3
     - The lane channels' 40% density rests on the planned cell counts. At
       the 1.0 lane size the channel would be 54% to 62% dense.
     - moderate
     - Measured on the routed layout: 37% to 41%, because the placer
       spreads the lanes' logic beyond the channels. The channels are kept.
     - routed layout R11, global-route overflow of 10 tracks
   * - OR-4
     - The locked die-area goal still holds the 1.0 bound, which a die of
       up to 2,969.54 um would meet.
     - moderate
     - A goal of the configuration holds the 1.1 die area (8,287,606 um2)
       under the locked bound, which the project cannot change.
     - sign-off goals
   * - OR-5
     - 2,238.82 um between corners is no whole number of microns, and the
       smallest pad filler may be 1 um wide.
     - minor
     - The pad ring script fills the row as at 1.0, whose ring with the same
       kind of remainder passed DRC and LVS. The 1.1 ring is judged by the
       release run's DRC and LVS.
     - sign-off drc and lvs


4 Review of the Release 1.3 Line-Start Change
=============================================

The line-start change of release 1.3 (Adak-DLE Interface Specification,
section 10.4) was reviewed before its patch was final, by a reviewer who had
only the requirements, the interface and specification sections on the line
handshake and resets, the scanout RTL and the proposed change. The cases were
worked cycle by cycle and in a small simulation of the scanout with a stand-in
engine: an engine reset rising and falling in each cycle from the token to
the start, across the token, across the start, across the clear of the
render buffer, together with SCANOUT_RESET, with DISPLAY_EN going to 0 and to
1 and with a BIST start, and a delayed start whose line misses its token. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - LS-1
     - ENGINE_RESET held across a token, then cleared by the same CTRL
       write that sets SCANOUT_RESET or clears DISPLAY_EN. The held start
       goes out in the cycle in which the scanout stops, the engine takes
       it ahead of the abandon and draws while the clear pass over both
       buffers runs (about 1,530 wrong words in the reviewer's model).
       Releases 1.0 to 1.2 had the same fault in a window of one cycle.
     - serious
     - No start is issued while the scanout is told to stop.
     - scanout unit bench, test ``engine_stop``
   * - LS-2
     - The held start is released in cycle T' - 1, so the engine takes it
       in the token's own cycle. The line is not counted as owed, its clean
       buffer is read as drawn, and for line 479 the engine then draws into
       the buffer being read (about 1,260 wrong words).
     - moderate
     - No start is issued in the cycle before a token is taken. The line is
       shown as CLEAR_COLOR without UNDERRUN.
     - scanout unit bench, test ``engine_edge``
   * - LS-3
     - The draft of section 10.4 gave CLEAR_COLOR for a reset in any cycle
       before the token, but a line that the engine has already finished is
       shown drawn, in every release.
     - minor
     - Section 10.4 gives the cycle up to which a reset loses the line, and
       a row for a reset after the line is finished.
     - interface section 10.4
   * - LS-4
     - The scanout unit bench's background-colour test expected the
       1.0 to 1.2 outcome of an engine reset while a start was pending, and
       failed on the change with 20 pixel errors on line 9.
     - moderate
     - The bench's copy in the patch expects the 1.3 outcome.
     - scanout unit bench, test ``color``
   * - LS-5
     - STATUS.LINE is loaded when the start is issued. If ENGINE_RESET
       rises in the cycle in which the engine would take it, the engine
       drops the start and STATUS.LINE names a line that was never drawn.
     - minor
     - None in 1.3. It predates the change, which narrows it to one cycle,
       and the line is shown as CLEAR_COLOR as section 10.4 gives. The
       behaviour is stated in section 10.4.
     - interface section 10.4
   * - LS-6
     - The draft said that a reset abandons the engine's line in section
       10.1, that the rest of section 10.4 held for every release where
       nothing followed, and left out that a token in the same cycle wins
       over a release of the bit.
     - minor
     - Sections 10.1 and 10.4 corrected.
     - interface sections 10.1 and 10.4

The cases that held were the start without a reset (issued in T + 1, taken
in T + 2), resets of one and two cycles from T - 1 to T + 4 (the start waits
and the line is drawn, which is the fault that the change removes), a reset
in the cycle in which the engine takes the start, a reset while the engine
draws, a delayed start that finishes by its token and one that misses it
(abandoned and cleared without UNDERRUN), a reset across the line's own
token, ENGINE_RESET held while SCANOUT_RESET pulses, BIST with ENGINE_RESET
held and BIST starting in T + 1. No engine reset raised UNDERRUN. A start
waiting on a clear of the render buffer cannot occur with legal panel
timing. The shortest engine reset that the host can write is two SPI writes,
about 554 ns or 49 core cycles.

5 Review of the Release 2.0 Plan
================================

The plan of release 2.0 (Adak-DLE Specification, section 2.5) was reviewed
before its layout work, by a reviewer who had no part in it and had the
requirements, the specification, the interface specification, the test-mode
note, the constraints and the RTL, with the trial layout T1 at global route
and the 1.3 sign-off run W9 as the only layout data. The cases were worked
with the numbers of those runs. No layout tool or sign-off was run. The
scanout unit bench and the host path unit bench were run on a scratch copy
with clk_core at 8.696 ns, the only simulations of the review. The scanout
bench ran its 14 tests, frames, underrun, reset and bist with seeds 1 to 3,
color with seeds 1 and 2 and the nine engine tests with seed 1, and the host
path bench ran with seeds 1 to 3.

The main failing case of the plan is the ``irq`` output. Its budget is
8.696 - 0.30 - 1.74 - 4.51 = 2.15 ns from the ``clk_core`` pin to the core
side of the ``irq`` pad, for the clock, the register and the wire. The
``irq`` pad is on the west side (bond pad at 105, 1204 um) and the
``clk_core`` pad near the east end of the north side (2282, 2773 um), so the
clock or the data must cross about 3.3 mm of core. The tree of release 1.3
already reached the ``irq`` register at 1.961 ns, 0.077 ns ahead of the mean
of 2.038 ns (run W9, port skew item). In run T1 the early branch to the list
macro, which stands at mid-height on the same west edge, arrived at 1.746 ns
after 7 stages of 0.18 ns from a tap at about 0.5 ns. A branch that
reaches the ``irq`` register at that time leaves 2.15 - 1.75 - 0.47 =
-0.07 ns with the clock-to-pad delay of T1 (0.47 ns), and the register lies
about 0.6 mm beyond the list pins, which costs about 0.27 ns more. The lead of
1.2 ns that the plan asks for would need the clock at the west edge at about
1.4 ns, which no branch of the flow has shown.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV-1
     - The ``irq`` register needs its clock at 1.68 ns or earlier (2.15 ns
       less the 0.47 ns clock-to-pad of T1), a lead of 0.91 ns on the T1
       mean of 2.589 ns. The nearest measured branch (list macro, T1)
       arrived at 1.746 ns, and the register lies 0.6 mm further from the
       clock pad, so the output stays at about -0.07 to -0.34 ns. The plan's
       1.2 ns lead rests on no measured figure. The paths into the register
       have +5.98 ns (``D``) and +5.31 ns (recovery) in T1, not about 3 ns,
       so the lead costs them nothing that matters.
     - serious
     - Build the branch as the SRAM branches are built, with repeaters every
       450 um (the flow gives repeaters only to macros), and try it at global
       route before the plan relies on it. Place the register at the pad. If
       the output still misses, the 30 mA output pad takes 4.34 ns into 10 pF
       at the slow corner with the late derate against 4.51 ns, a gain of
       0.17 ns within the same pad site. A miss after both stays pending with
       its figure, since the 20% budget is a locked target.
     - trial layout at global route with the ``irq`` branch, sign-off
       output setup at the slow corner
   * - RV-2
     - Sign-off holds every register on a port path of clk_core within
       0.5 ns of the mean clock arrival at every corner (1.3: 0.077 ns at the
       ``irq`` register, run W9). A lead of 0.9 to 1.2 ns fails the clocks
       check in func and bist, and in shift it meets the 1.2 ns limit of the
       40 ns clock at best.
     - serious
     - List the ``irq`` register as a timing offset in the sign-off
       configuration, with its reason (lead for the output pin timing into
       10 pF).
     - sign-off clocks check, port skew items of clk_core in every mode
   * - RV-3
     - The ``irq`` register is also on a scan chain and drives the scan
       input of ``u_point.ramp[6]`` (+7.55 ns setup in T1). Launched early by
       the lead (about 0.5 ns at the fast corner), that path needs the same
       extra delay for hold in shift. The output hold of ``irq`` falls from
       2.397 ns (shift, fast, W9) to about 1.9 ns.
     - minor
     - Hold repair covers it. The shift-mode hold repair of the flow must run
       after the branch is built.
     - sign-off hold in mode shift at the fast corner
   * - RV-4
     - Every run of the testbench and the power workload runs clk_core at
       9.708 ns, because no run passes ``+period_ns``. Sign-off compares the
       workload's clk_core with the period at which mode func is signed off
       (W9: 9.708 against 9.708), so the power check fails at 8.696 ns, and no
       bench run sees the 2.0 clock ratios. The SDF delay simulation, the
       march, four-state and access benches fix 9.708 ns as well.
     - serious
     - Add bench runs and the power workload with ``+period_ns=8.696``
       (workload, frames, underrun, resets, spi_resets, soft_resets,
       reset_sweep, bist) and keep the 9.708 ns runs, since a 2.0 part may run
       on a 1.3 board. The own benches take the period of the release. The
       testbench keeps its 9.708 ns constants for waits and sweep steps,
       which then wait longer but check the same outcomes.
     - sign-off power check (period item), bench runs at 8.696 ns, delay
       simulation at 8.696 ns
   * - RV-5
     - ``report_bist_clock.py`` takes the period from ``--period`` (default
       9.708), and ``make bist-clock`` does not pass it. The setup figure does
       not use the period, but the early BIST clock arrival is the capture
       arrival of a setup check less the period, so at 8.696 ns every hold
       figure reads 1.012 ns low (the 1.3 worst of 1.428 ns at the fast corner
       would read 0.416 ns). The error is on the safe side at 8.696 ns and on
       the unsafe side for any period above 9.708 ns.
     - minor
     - Read the period from the capture clock edge in the report, or pass the
       constraints' core period from the make target, and fail where the
       two differ. The fault case comment (0.703 ns) takes the 2.0 figure.
     - ``make bist-clock`` on the 2.0 database, seen to fail once with a
       wrong period
   * - RV-6
     - With the BIST clock pins aimed at their functional pins (plan item 3)
       the pins lead the registers behind the BIST clock gate (2.881 ns in
       T1) by 0.69 to 1.14 ns instead of 0.47 to 0.86 ns. The BIST inputs lose
       up to 0.56 ns of setup (worst +3.787 ns at ``u_lb_1_2`` BIST_ADDR in T1,
       about +3.4 ns after) and gain as much for hold (0.85 to 1.01 ns asked
       after the BIST clock). The tree missed its aims by up to 0.34 ns in T1
       (``u_bmp_ram_1`` BIST clock), beyond the branch tolerance of 0.15 ns,
       and the ECO adds 0.1 to 0.2 ns on a branch that it splits.
     - note
     - None needed. The BIST read from the BIST clock then equals the timed
       read less the aim error, at least +0.45 ns on T1's figures, and only
       the own check on the final ECO database shows it.
     - ``make bist-clock`` at both corners on the 2.0 ECO database
   * - RV-7
     - Section 2.5 says the spare flip-flops go onto the scan chains. The
       flow places the spares after the chains are stitched so that none
       joins a chain, and T1's chains hold the 7,479 synthesized registers
       and none of the 32 spare flip-flops.
     - minor
     - Either the flow stitches again after the spares (four chains of
       1,868 to 1,871 flops take 8 more each, within 2%), or section 2.5
       drops the sentence.
     - scan chain report and floorplan check of the 2.0 layout
   * - RV-8
     - The documents carry 1.3 figures: 103 MHz and 9.708 ns (specification
       sections 5.1, 6.1, 6.3, 9.2, 9.3, 9.7 and 10, interface port table),
       27.5 core cycles a host word and 121 host accesses a line (30.7 and
       107 at 115 MHz), 777 us and 99.4 us for BIST (696 us and 89.0 us), a
       reset bound of 9.7 ns (8.7 ns), 20 ns called two core periods (2.3),
       and 68 ns for 7 core cycles (60.9 ns).
     - minor
     - The 2.0 figures in one edit of both documents and the README, with
       the 1.3 figures kept where a 2.0 part run at 103 MHz needs them.
     - specification and interface sections named
   * - RV-9
     - Synthesis at 8.696 ns gave 44,328 cells (T1) against the
       configuration's goal of 44,600, 272 cells to spare, where the synthesis
       moves by a few hundred cells with any edit (section 2.3).
     - note
     - None now. A seed over the goal is judged as at 1.2.
     - sign-off goals, synthesis cell count of the 2.0 run
   * - RV-10
     - Scan capture stays at 40 ns, so only BIST tests at 115 MHz, and the
       logic paths of the faster grade rest on timing analysis alone, as
       the 103 MHz paths did.
     - note
     - None. The requirements ask for no at-speed scan test.
     - none

The cases that held are the following.

* SRAM reads. Section 9.2 at 8.696 ns leaves 0.85 ns (list), 0.82 ns
  (bitmap) and 2.95 ns (line buffer) for the output wire and the clock derate,
  and 0.59 ns for the bitmap at the largest Liberty transition and load. The
  worst bitmap read was +0.797 ns in T1 at a built lead of 0.532 ns. The 1.3
  extracted reads of the two bitmap banks (+1.692 and +1.454 ns, run W9, at
  leads of 0.46 and 0.25 ns as built after the ECO) give +0.68 and +0.44 ns at
  8.696 ns, so the read closes with the lead as built and needs no larger
  one. The lead costs the SRAM
  inputs 0.5 ns of setup, which leaves 8.696 - 0.50 - 0.30 - 0.45 = 7.45 ns
  to ``MEN``, and T1's worst input had +2.591 ns (line buffer ``B_DIN``).
  Hold at the inputs does not depend on the period.
* BIST reads. On the 1.3 layout the list macro's BIST clock pin came 1.132 ns
  after its functional pin (2.696 against 1.564 ns), so the read from the
  BIST clock, +0.703 ns at 9.708 ns, becomes -0.309 ns at 8.696 ns, as the
  plan says. Aiming the BIST pins at the functional pins removes that
  difference (RV-6 gives the cost).
* Chip-select race. The requirement of section 9.5 compares the
  ``spi_cs_n`` path with the ``spi_sclk`` path and holds no clk_core term,
  so the faster core clock does not change it. The 1.3 margin at the fast
  corner was 0.491 ns (W9), and the new tree needs the check again.
* Reset lengths. The ``rst_n`` terms add to 8.7 + 1.0 + 0.9 = 10.6 ns
  against the 20 ns minimum. The 33.3 ns of chip select high are 3.83 core
  cycles, which the two-flop synchronizer on clk_core always samples.
  ENGINE_RESET needs 17.4 ns and SCANOUT_RESET 8.7 ns, and the shortest pulse
  that the host can write is about 554 ns (64 cycles). The scanout reset
  completes through a handshake, which no clock ratio changes. The minimum
  pulse width slack of 3.868 ns at 9.708 ns falls by half the period change
  to about 3.36 ns.
* Crossings. No pulse crosses between clocks. Every crossing is a Gray
  pointer, a toggle, a level or data held under a toggle, so no width in
  core cycles has to be stretched for a slower destination. Every bound in
  the constraints follows ``core_period``, so the pointers into clk_core keep
  their skew within one destination period (8.696 ns), and the toggles take
  their held data at least two core edges after it has settled. Every
  endpoint of the units that hold the crossings (``u_bridge``, ``u_scanout``,
  ``u_clkrst``, ``u_spi``) had +2.4 ns or more in T1. The pixel FIFO is filled at
  one word per 4 core cycles (34.8 ns) and drained at one per 120.1 ns, 3.45
  times faster, and the host FIFO drains one word per 3 core cycles (26 ns)
  against one per 267 ns from the host. The line token's first word reaches
  the pixel FIFO in about 8 core cycles and 3 pixel clocks, about 160 ns of
  the 330 ns at the shortest line. The scanout and host path unit benches
  passed every run at 8.696 ns.
* Line bound. At the reset timing a line lasts 3,646 core cycles at 115 MHz,
  386 more than the bound of 3,260 cycles, which stays so that a 2.0 part
  also meets a 103 MHz line. No pipeline cycle changes, so the busiest line
  of the reference workload stays at 2,038 cycles (W9). Host words are 30.7
  core cycles apart, so the bound's 121 host accesses overstate the 107 that
  fit.
* Flow settings. The SRAM lead (0.5 ns), the branch tolerance (0.15 ns), the
  test-input delay of the muxes (0.3 ns), the hold margins (0.1 ns in the
  flow, 0.11 ns in the ECO), the clock slew target of the ECO and the clock
  skew limit (0.25 ns) do not depend on the period. The scan enable is timed
  in the flow at 8.696 ns with 1.74 ns of input delay, which T1 met with 1,069
  enable buffers, and in mode shift at 40 ns with 8 ns.
* Outline. T1 at global route held 923,595 um2 of cells, so cells and macros
  take 50.8% of the core less the keep-out on the 1.1 outline, and 52% leaves
  room for 56,500 um2 more. The outline stays.
* Power. Dynamic power scales by 9.708 / 8.696 = 1.116, so the static drop of
  0.458% (W9) becomes about 0.51% against 3%, and the worst grid segment goes
  from 24.5% to about 27% of its limit.
* Targets. The locked period of clk_core (9.708 ns) is the longest allowed,
  and the design's target of 8.696 ns is held by sign-off's target check.

The findings were acted on as given in the following table, before the
layout of run R15 and, for RV-5, after it. The runs are recorded in
``runs/release_2_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Id
     - Action
     - Result
   * - RV-1
     - Repeated branch for the ``irq`` register, first of buf_8 on plain wires, then of buf_16 on wires of twice the width and spacing, with a flop of twice the drive. The 30 mA pad was not needed.
     - output slack -0.065 ns, then +0.170 ns (R15)
   * - RV-2
     - The ``irq`` register listed under ``[[timing.offset]]`` in the sign-off configuration.
     - clocks check passes (R15)
   * - RV-3
     - The ECO on the routed database repairs hold at every register input in every mode.
     - worst hold +0.052 ns at fast, shift included (R15)
   * - RV-4
     - Design bench at 8.696 ns, the locked testbench again at 9.708 ns and the access bench at both. The own benches take ``+period_ns`` with 8.696 ns as their default.
     - power check at 8.696 ns passes (R16)
   * - RV-5
     - ``make bist-clock`` passes the constraints' period, and the check fails where a report's capture edge differs from it.
     - fails on the 1.3 reports with 8.696 ns; +0.092 ns on R15
   * - RV-6
     - None, as found.
     - BIST read +0.092 ns (R15)
   * - RV-7
     - Spares made before the stitching, and the spare flops made scan flops on the chains.
     - 7,515 flops in chains of 1,877 to 1,880 (R15)
   * - RV-8
     - Specification, interface, test-mode note and integration notes brought to 8.696 ns, with the 103 MHz figures kept beside them.
     - documents
   * - RV-9
     - None.
     - 44,034 cells at synthesis (R15), goal 44,600
   * - RV-10
     - None.
     - none

6 Review of the Release 2.0 Display Disable
===========================================

The display disable of release 2.0 (Adak-DLE Interface Specification,
section 8.2) was reviewed after the 2.0 layout, against the frozen RTL. The
reviewer had the requirements, the interface sections on the registers, the
panel timing and the resets, the specification sections on the scanout and
the crossings, the scanout RTL with the change, the scanout unit bench and
the record of the change, and worked each case in core and pixel cycles. The
only simulations were of a scratch copy of the scanout unit bench, built with
Verilator 5.046 as ``make unit`` builds it (two threads), at a core period of
8.696 ns, seed 1 and a pixel period of 30.1135 ns. Three observation tests
were added to the copy and print what they see, with the panel monitor off.
The first wrote DISPLAY_EN to 0 at 35 points in the last 7 pixel clocks of a
line of 1,056 clocks (five phases each) and at 14 points in the last 14
pixel clocks of a line of 806. The second stopped ``clk_pix`` during the
finishing line. The third wrote the bit 0 to 15 core cycles after the core
side released the pixel side. The bench's own tests, the top testbench, the
register block, synthesis and timing were not run.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DD-1
     - ``clk_pix`` stops during the finishing line, or right after the
       disable write. The integration notes ask for ``clk_pix`` only while
       the display is enabled and during BIST, so a board may stop it as
       soon as DISPLAY_EN is 0. The pixel side then never reaches its line
       end. In the scratch bench, after 10 line periods without
       ``clk_pix`` DISPLAY_ACTIVE was still 1, the core side stayed in
       SEQ_RUN with ``pix_finish`` at 1, and an enable written then had no
       effect after 1,000 core cycles. While DISPLAY_ACTIVE is 1 every
       timing register write is refused with HOST_ERR. BIST and a
       SCANOUT_RESET pulse still stop the scanout (2 cycles of reset gave
       DISPLAY_ACTIVE 0 within 10 cycles, and an enable after ``clk_pix``
       restarted worked). Release 1.3 completed a disable without
       ``clk_pix``.
     - moderate
     - None in the RTL. Interface section 8.2 states the need, but the
       clock rule of the integration notes must say that ``clk_pix`` runs
       until DISPLAY_ACTIVE is 0 after a disable, and that a host which
       stops it first writes SCANOUT_RESET.
     - integration notes (clocks), scanout bench tests ``pix_stop``
       (run B5) and ``pix_stop_bist``, a BIST start while ``clk_pix`` is
       stopped (run B8)
   * - DD-2
     - The timing registers stay locked until DISPLAY_ACTIVE falls
       (``timing_locked = display_en | display_active`` in the register
       block), which is now up to one line after the disable write,
       31.71 us at the reset timing and 63.4 us when the write falls in the
       last 4 pixel clocks. In release 1.3 DISPLAY_ACTIVE fell within a few
       core cycles, so a host that wrote DISPLAY_EN to 0 and then H_TOTAL,
       H_SYNC, V_TOTAL and V_SYNC in the next transfers (the first at least
       about 554 ns later) had every write accepted. In 2.0 the writes are dropped and
       HOST_ERR is set (with its interrupt if enabled), and the next enable
       runs the old timing. Derived from the RTL, not simulated.
     - moderate
     - Interface section 4.3 must tell the host to wait for DISPLAY_ACTIVE
       at 0 before a timing write, and the note on releases 1.0 to 1.3 in
       section 8.2 must name the longer wait.
     - interface sections 4.3 and 8.2, access bench run ``timing_lock``
       (runs B5 and B8), with all four timing registers written right
       after a disable (refused) and after the fall (accepted), the new
       line and frame at the pins, and V_TOTAL written right after
       disables in the last 4 pixel clocks (refused where the next line
       is sent)
   * - DD-3
     - The crossing table of specification section 6.3 has no row for the
       finish request (``pix_finish`` to ``u_sync_finish``, clk_core to
       clk_pix), which the sign-off configuration lists. The gate table of
       section 6.1 lists ``u_cg_scan_rd`` for the scanout read side with
       the enable "display enabled or BIST". No such gate is in the RTL,
       and one with that enable would stop the core side that feeds the
       finishing line.
     - minor
     - Add the row (two-flop synchronizer, a level held until the scanout
       stops) and remove the gate row.
     - specification sections 6.1 and 6.3
   * - DD-4
     - Section 8.2 says that the stopped pixel side holds its counters at
       h = 0, v = V_TOTAL - 2. The counters stop at h = 0 and the line after
       the finished one, and 2 to 3 core cycles later the scanout reset
       sets them to 0. V_TOTAL - 2 is loaded only in the first pixel clock
       of the next start. Every output is gated by ``running``, so the pins
       do not show it.
     - note
     - Say that the outputs are blank and that the next start begins at
       h = 0, v = V_TOTAL - 2.
     - interface section 8.2
   * - DD-5
     - The bench's ``disable`` test writes the bit no later than 11 pixel
       clocks before a line end, so the next-line case of section 8.2, a
       stopped ``clk_pix`` and a disable at the start of the core side are
       not checked. A disable 11 core cycles after the release (the core
       side just in SEQ_RUN) made the bench's start model report 200 times
       "clear write before the first clear pass". The model takes every
       cycle with DISPLAY_EN at 0 as a stop, while the RTL runs the
       start's clear pass of 201 cycles to its end during the finishing
       line, which lasts at least 24 us.
     - minor
     - None in the RTL. The bench model and these cases are added after
       the freeze.
     - scanout unit bench, ``disable`` test with the last 4 pixel clocks,
       the start of the core side and the 803-clock line, and ``pix_stop``
       test (run B5)

The cases that held are the following.

* Disable near the line end. Where ``pix_finish`` rose by the counter's
  h = H_TOTAL - 3 the line was the last sent, and from H_TOTAL - 2 on the
  next line was sent as well, at both line lengths. The outputs lag the counters by one pixel
  clock, so the window is 3 pixel clocks at the pins plus the cycle that
  sets ``pix_finish``, inside the 4 of section 8.2. No case raised
  UNDERRUN.
* DISPLAY_ACTIVE fall. In the 49 cases it was seen 2.03 to 2.96 core cycles
  after ``running`` fell, sampled at the next core edge, so the fall itself
  lies up to a cycle earlier. The record's bench measure gives 1.01 to 1.97
  cycles against the 3 of section 8.2.
* Next line fed. The token of that line leaves at h = 793 and is taken
  within about 3 core cycles and one pixel clock, by h = 795. That is 4
  pixel clocks before the window opens at the shortest line of 803, so the
  line is read and sent. Its own token is dropped, so no start follows.
* Disable then enable before the fall. ``pix_finish`` holds ``stop`` at 1
  whatever DISPLAY_EN is. At the fall ``pix_hold_n`` is low for exactly one
  core cycle (8.696 ns), since ``pix_seen_running`` is already 0. The pixel
  reset asserts at once, as for a SCANOUT_RESET pulse of one cycle
  (section 10.5), and both FIFO pointers are at zero together. The bench's
  case at h 20 of line 120 shows the whole frame that follows.
* DISPLAY_EN at 0 with SCANOUT_RESET in one write. ``halt`` wins, the core
  side leaves SEQ_RUN in the next cycle, ``pix_finish`` is never set and the
  line is cut as section 10.5 gives. ``eng_abandon`` pulses once.
* DISPLAY_EN at 0 with ENGINE_RESET in one write. ``eng_abandon`` pulses in
  the first cycle, and ``start_go`` needs ``stop`` at 0, so no start goes
  out, as the last row of section 10.4 gives.
* BIST start or SCANOUT_RESET during the finishing line. ``halt`` takes the
  core side to SEQ_HOLD at once, and ``pix_finish`` and ``pix_hold_n`` fall
  on the same edge. The line is cut in mid-line as sections 9 and 10.5
  allow, and with DISPLAY_EN at 0 no display starts after BIST.
* Disable before the core side has seen the pixel side start. Written 0 to
  10 core cycles into SEQ_RELEASE, the core side went back to SEQ_HOLD and
  the panel showed no vsync clock, with V_SYNC set over line V_TOTAL - 2
  (520 to 525). From 11 cycles on the core side was in SEQ_RUN and line 523
  was sent whole with its vsync.
* UNDERRUN and ``irq``. No token is taken while ``stop`` is 1, including a
  token in the cycle of the write, so no underrun can be set. 0 UNDERRUN
  pulses were seen in 49 cases. The engine is abandoned once and started
  no more, so LINE_CYCLES does not change.
* Timing write at the fall. The lock opens in the cycle in which
  DISPLAY_ACTIVE falls, one cycle before ``pix_hold_n`` falls, while the
  counters are stopped by ``finished`` rather than held in reset. Every use
  of the timing registers in ``panel_timing`` is gated by ``running``, so
  no pixel flop takes a changing value.
* Crossing of ``pix_finish``. It is a register, so it cannot glitch. It
  rises only in SEQ_RUN and falls only on the edge that drives
  ``pix_hold_n`` low, or with ``rst_n``, so its fall arrives with the
  asynchronous reset of ``u_sync_finish`` and is never sampled. That reset
  is released through the pixel reset synchronizer while ``pix_finish`` is
  0. The path is bounded at 8.696 ns with the other clk_core to clk_pix
  paths, and the sign-off configuration names it. The request takes 2 to 3
  pixel clocks.
* Scan and test mode. The four new flops are on the chains (7,483 registers
  and 7,515 chain flops, run R15) and each is reset by ``rst_n`` or by the
  pixel reset, which the tester drives in test mode. With ``test_mode`` at
  1 a disable leaves the counters stopped until ``rst_pix_n``, where 1.3
  left them running, and in both releases the scanout cannot start again.
  Test mode uses only ``clk_core``, so neither is a fault.

The text findings DD-1 to DD-4 were fixed in the documents after the review:
the clock rule of the integration notes (section 2) and the host's wait for
DISPLAY_ACTIVE before a timing write (interface specification, sections 4.3
and 8.2), the stopped state of the pixel side (section 8.2 there), and the
crossing and clock-gate tables of the specification (sections 6.1 and 6.3).
No RTL changed. The bench cases of DD-1, DD-2 and DD-5 were added after the
freeze, together with a start model and a panel tracker in the scanout bench
that follow the text, and they pass on the RTL as it stands (run B5). The
vertical timing registers, the lock of two lines after a disable near a line
end and a BIST start while ``clk_pix`` is stopped were added later and pass
as well (run B8).
