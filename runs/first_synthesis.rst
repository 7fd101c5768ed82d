.. ============================================================================
.. first_synthesis.rst  First synthesis of the whole design
.. ============================================================================

First Synthesis
===============

The first synthesis of the integrated RTL (commit c11de55) was run at the
slow corner with the module boundaries kept, so that every unit could be
compared with its estimate in the Adak-DLE Specification, section 2. The
counts are standard cells without pads and macros. A flat build of the same
RTL gave 55,795 cells and 10,348 registers.

The counts by unit are given in the following table.

==================  ========  ============  ==========================
Unit                Planned   c11de55       1bf2248 (RTL freeze)
==================  ========  ============  ==========================
fetch               4,500     23,193        20,585
blend_lane x4       7,600     12,990        12,360
coverage x4         6,400     8,465         8,441
bitmap_unit         3,500     2,642         2,666
scanout             2,200     2,910         2,933
mbist               2,000     2,234         2,238
host_bridge, arb    1,300     2,106         2,109
regs                1,500     727           726
spi_target          1,200     347           342
line_buffer, other  800       1,871         1,857
**total**           31,000    57,485        54,257
==================  ========  ============  ==========================

The design is 1.75 times its planned size at the first synthesis and 1.66
times at RTL freeze. The locked ceiling of 62,000 cells holds. Nearly all of
the excess is in two units:

* The fetch unit holds the span queue, two open spans, the setup stages
  with their pipelined and serial dividers, and the issue stage's hazard
  history. Its registers (about 4,200) are most of its area.
* Each blend lane needs seven exact 8 x 8 rounding products (alpha and
  six colour terms), about 250 cells each, and about 470 registers for the
  six-stage loop with forwarding.

The lane count was kept at four. Two lanes, the other size the requirements
accept, would save about 10,000 cells but draw at half the rate, and the
reference workload's busiest line, which takes 2,032 cycles with four lanes
(bench run test=workload at 9075937), would then exceed the 3,260-cycle
deadline. The fetch unit was shrunk once (state table instead of state
copies, serial dividers; c33fcb2, 23,624 to 20,701 cells flat) and the
remaining excess is listed as open in the README.
