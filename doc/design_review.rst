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
