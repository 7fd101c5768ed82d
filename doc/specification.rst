.. ============================================================================
.. specification.rst  Adak-DLE datasheet, floorplan and budgets
.. ============================================================================

=======================
Adak-DLE Specification
=======================

1 Design Overview
=================

Adak-DLE is a display-list graphics controller for MCU panels that have no
frame buffer. It drives an 800x480 panel over an 18-bit RGB interface and
renders every scanline afresh from a list of up to 1,024 commands held on
chip. The chip is built in IHP SG13G2 with a 56-pad ring, 11 SRAM macros,
memory BIST and four scan chains. Release 2.0 runs its core clock at 115 MHz
(8.696 ns), a faster grade of the 103 MHz design of release 1.3 on new masks
(section 2.5), and synthesizes to 44,034 standard cells (run R15), against a
first estimate of about 31,000 and a corrected plan of about 44,000
(section 2). Release 1.2 synthesized to 44,089 cells (run W8), and release
1.3, the 1.2 layout with 11 spare cells put to use in its metal layers
(section 2.4), to 44,069 (run W9). A 2.0 part also runs at 103 MHz.

In normal operation the host writes the display list and the bitmaps over
quad SPI, sets the panel timing and enables the display. From then on the
pixel side sends a line token near the end of every line. On each token the
scanout starts sending the line that the engine has just finished, and the
engine starts the line after it in the other line buffer. The engine reads
the whole list, skips the primitives that miss the line, reduces the others to
spans and draws them four pixels per cycle with antialiased coverage, bitmap
texels, scissor, stencil and alpha blend. The scanout reads the finished
buffer through a dual-clock FIFO to the panel and clears each word behind it.

Everything visible at the ports, the registers, the command set and the exact
pixel arithmetic are specified in the Adak-DLE Interface Specification. This
document covers the internal design, the floorplan and the budgets.

The design is one flat level. The top module ``adak_dle`` holds the pad ring
and the core ``dle_core``. The figures below are for four pixel lanes
(``LANES = 4``). Four lanes are built because two lanes, the other size
the requirements accept, draw at half the rate and miss the reference
workload's deadline (a two-lane build would need 512-word line-buffer banks
and a workload of its own). The RTL is written and verified for four lanes
only.

2 Units and Pipeline
====================

The core is divided into the units in the following table. Their cell
counts were planned from a first estimate, which the corrected plan below
replaces. Beside them stand the counts of the synthesis by unit of the RTL
of release 1.0 (run U1), 1.1 (run U2) and 1.2 (run U4), with the unit
boundaries kept, as standard cells without pads and macros.

.. list-table::
   :header-rows: 1
   :widths: 17 10 33 8 8 8 8 8

   * - Unit
     - Clock
     - Function
     - Estimate
     - Corrected
     - 1.0 (U1)
     - 1.1 (U2)
     - 1.2 (U4)
   * - ``spi_target``
     - clk_spi
     - Quad-SPI command, address and data shifting, read dummy cycles
     - 1,200
     - 300
     - 339
     - 338
     - 335
   * - ``host_bridge``, ``mem_arbiter``
     - clk_spi, clk_core
     - Write FIFO and read handshake into the core, host priority on the list
       and bitmap macros
     - 1,300
     - 1,600
     - 2,095
     - 1,594
     - 1,592
   * - ``regs``
     - clk_core
     - Control, status, panel timing, interrupt and BIST registers
     - 1,500
     - 600
     - 734
     - 661
     - 649
   * - ``fetch``
     - clk_core
     - List read, state commands, line test, per-line setup, span queue,
       issue
     - 4,500
     - 15,100
     - 20,510
     - 15,294
     - 15,060
   * - ``coverage_lane`` x4
     - clk_core
     - Coverage of points, lines and rectangles, one pixel per lane per cycle
     - 6,400
     - 8,400
     - 8,449
     - 8,188
     - 8,354
   * - ``bitmap_unit``
     - clk_core
     - Texel address, 128-bit read of both banks, unpack for four lanes
     - 3,500
     - 2,500
     - 2,652
     - 2,583
     - 2,534
   * - ``blend_lane`` x4
     - clk_core
     - Scissor, stencil, blend, read-modify-write of its line-buffer bank
     - 7,600
     - 11,600
     - 12,337
     - 11,673
     - 11,573
   * - ``scanout``
     - clk_core, clk_pix
     - Buffer swap, read and clear, pixel FIFO, RGB666, sync timing
     - 2,200
     - 2,500
     - 2,918
     - 2,441
     - 2,529
   * - ``mbist``
     - clk_core
     - March C- sequencer and one collar per macro
     - 2,000
     - 1,900
     - 2,206
     - 2,095
     - 1,914
   * - ``dle_clock_reset``, wrappers
     - all
     - Pad wrappers, test clock muxes, reset synchronizers, clock gates,
       memory wrappers
     - 800
     - 1,900
     - 1,862
     - 1,944
     - 1,914
   * - Total
     - 
     - 
     - 31,000
     - 46,400
     - 54,102
     - 46,811
     - 46,454

The corrected plan keeps every function and the four lanes of section 1. For
each unit it takes the count of run U4, rounded to the nearest hundred, and
adds no margin. What the first estimate left out, or counted too high, is
given in the following table from the same run.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 64

   * - Unit
     - Estimate
     - Corrected
     - Left out or counted too high (run U4)
   * - ``fetch``
     - 4,500
     - 15,100
     - The estimate covers about the setup arithmetic alone (5,341 cells
       of ``u_setup`` besides its registers). It left out the span queue of
       four 127-bit entries (2,703 cells), the paint table of four 63-bit
       entries and the list-word buffer of four 33-bit words (in the
       unit's own logic of 1,815 cells), and the pipeline registers that
       the 103 MHz clock needs in the decode, the setup stages and the
       issue stage (525, 1,127 and 389 of the unit's 3,023 registers).
   * - ``blend_lane`` x4
     - 7,600
     - 11,600
     - Seven exact 8 x 8 rounding products a lane (alpha and six colour
       terms), whose fan-in cones with the forwarding select hold up to 1,947
       cells in lane 0, and 358 registers a lane for the six-stage loop with
       its forwarding history. A lane has 2,848 to 2,872 cells, and the state
       common to the four lanes another 143.
   * - ``coverage_lane`` x4
     - 6,400
     - 8,400
     - The coverage share, which forms the ramp and offset products once
       for the four lanes (3,571 cells). The lanes themselves take 4,783.
   * - ``dle_clock_reset``, wrappers
     - 800
     - 1,900
     - The line-buffer port selection (906 cells), the capture registers
       at the 11 macros (416 bits, 702 cells with their wrappers) and the
       core's own logic (277). Pad wrappers, clock muxes, reset
       synchronizers and clock gates take 29.
   * - ``host_bridge``, ``mem_arbiter``
     - 1,300
     - 1,600
     - The write FIFO of four 46-bit words in flip-flops (894 cells) and
       the arbiter (279).
   * - ``scanout``
     - 2,200
     - 2,500
     - The pixel FIFO of four 72-bit words in flip-flops (1,386 cells).
   * - ``mbist``
     - 2,000
     - 1,900
     - Close to the estimate (1,914 cells, 326 registers).
   * - ``bitmap_unit``
     - 3,500
     - 2,500
     - Counted too high (2,534 cells, 337 registers).
   * - ``regs``
     - 1,500
     - 600
     - Counted too high (649 cells, 132 registers).
   * - ``spi_target``
     - 1,200
     - 300
     - Counted too high (335 cells, 66 registers).

The corrected plan is 46,400 cells by unit, 1.50 times the first estimate.
A flat synthesis shares logic across the unit ports and counted 5.1% fewer
cells in run U4 (44,089 against 46,454), so the corrected plan is about
44,000 cells at flat synthesis, the count that sign-off compares. The
locked ceiling of 62,000 cells, twice the first estimate, stays as it is.

Release 1.0 was 1.75 times the first estimate by unit (run U1) and
synthesized flat to 52,507 cells (run W3). Release 1.1 synthesized flat to
44,436 cells (run W7), and how it was reduced is given in section 2.1.
Release 1.2 synthesizes flat to 44,089 cells (runs W8 and U4). That is the
corrected plan within the few hundred cells by which the synthesis moves
with any edit (section 2.3), and under the goal of 44,600 set for release
1.1. Each corner's SDF of its final netlist, after scan, clock tree and
repair, holds 51,879 cells (run D1).

2.1 Area Recovery of Release 1.1
--------------------------------

Release 1.1 recovers area and power without removing any command, texel
format, blend or stencil mode, register or test feature. It aims at the first
estimate of 31,000 cells and needs at least 15% fewer than the 52,507 of
release 1.0 (44,600 or fewer). The synthesis of the frozen 1.0 RTL by unit
(run U1) put 38% of the cells and 43% of the registers in the fetch unit, and
the largest cones behind the span queue (6 x 127 bits), the two open spans of
the issue stage (2 x 162) and the paint table (4 x 63).

The plan and its outcome are given in the following table. The plan was
reviewed before the RTL changed (Adak-DLE Design Review, section 2), and
each step was built and measured on the locked testbench and by flat
synthesis. Cycles are those of the busiest line of the reference workload
(2,032 at 1.0), which must stay at 2,934 or fewer.

====  ==========================================================  ===========  ==========================
Step  Change                                                      Planned      Outcome
====  ==========================================================  ===========  ==========================
A1    Span queue of fewer entries                                 2,530        four entries (section 2.2)
A2    One divider for the three jobs of a line, in place of       600          taken, 2 quotient bits a
      three                                                                    cycle
A3    Open spans in fixed places with an age flag                 400          replaced by A7
A4    Pipeline state common to the four blend lanes held once     500          taken
A5    Registers equal from reset joined by synthesis              1,580        not taken, no proof
A6    Paint table of two entries                                  400          not taken, review AR-4
A7    One open span in the issue stage                            1,500        taken, review AR-1
A8    Line product formed serially in the divider                 900          not taken, review AR-1
A9    One multiplier in setup stage 2 for the point, bitmap and   1,000        taken
      line products
====  ==========================================================  ===========  ==========================

Each group of changes was merged in turn, and the design's flat synthesis
after each merge is given in the following table, as the synthesis report
counts it with the 22 supply pads and 11 macros (record of the area recovery,
the last row run S3). The coverage lanes' common group fields, the bitmap
unit, the scanout, the host path and the register read were reduced as well,
in the same way as A4.

=========================================================  ======  =========  ============
Merged                                                     Cells   Registers  Busiest line
=========================================================  ======  =========  ============
Release 1.0, frozen RTL                                    52,540  9,769      2,032
A4 and the coverage lanes' common fields                   50,587  9,230      2,032
A1 (four entries), A2, A7 and repeated fetch registers     47,166  8,574      2,043
Bitmap unit, scanout, host path and register read          46,531  8,144      2,043
A9 and setup fields narrowed to their range                44,469  7,678      2,038
=========================================================  ======  =========  ============

The seven 8 x 8 rounding products of each blend lane stay, because the blend
needs all of them for one pixel per lane per cycle, and exact rounding leaves
no product that another one gives. A synthesis of equal function moves by a
few hundred cells with small edits of the source, so each step was also
judged by its registers and area.

2.2 Fetch Unit
--------------

The fetch unit reads one list word per cycle and waits only for a full span
queue or a host access to the list. A list read presented in cycle t returns
its word in cycle t+2. State commands update the state at once. A primitive
whose vertical extent misses the line is skipped in the same cycle. A
primitive that hits it is set up for the line, which reduces it to a span (its
first and last column and the incremental coverage or texel terms), and the
span enters a four-entry queue. A line primitive holds the hit test while its
three divider jobs run in turn, 10 cycles each, so the next line primitive
waits 30 cycles (term L of section 5.2, run B2). A span holds its queue entry
from the hit test, about six cycles before it is ready, so the queue depth
sets the rate of short spans. A dense line of 3-pixel points in the fetch
unit's testbench takes 2,822 cycles with four entries, 3,168 with three and
3,994 with two, against 2,806 at 1.0 (record of the area recovery, measured on
the 1.1 RTL).

The issue stage splits each span into groups of four pixels. Group word k
covers pixels X = 4k + lane for lanes 0 to 3, with a mask for the pixels of
the span. A group issued in cycle t goes to the four coverage lanes and to
the bitmap unit at once, and both deliver to the blend lanes in cycle t+4
(``LAT_PIX = 4``). One span is open in the issue stage at a time, and the
next one is loaded from the queue head in the cycle that the open span issues
its last group, so no cycle is lost between spans. The columns
of a span are given in the following table. Every span is clipped to columns
0 to 799.

=========  ==================================================================
Primitive  Span columns on a row
=========  ==================================================================
RECTS      columns with cx > 0
POINTS     columns with \|16X+8 - cx\| < R + 8, at most (R + 8) / 160 + 2 pixels wider at each end
BITMAPS    bx to bx + width - 1, on rows inside the bitmap
LINES      columns with non-zero coverage, at most 4 pixels wider at each end
=========  ==================================================================

Each lane owns one bank of each line buffer, and pixel X is in lane X mod 4
at word X div 4 (0 to 199).

2.3 Changes of Release 1.2
--------------------------

Release 1.2 samples CLEAR_COLOR at each line token (Adak-DLE Interface
Specification, section 8.4), which adds one 24-bit register to the scanout
read side. That RTL alone synthesized to 44,676 cells (run R12), 76 over the
goal of 44,600, although the register and its enable add about 50. The rest is
the spread of the synthesis, which moves by a few hundred cells with any edit.
The registers that held the same value as another register, or a constant,
were then removed in the RTL (step A10). The synthesis keeps every register of
the source, so such a register was built, although nothing needs it. The
groups are given in the following table, with the flat synthesis after each
(run S4, goal count, which leaves out supply pads and macros).

===================================================  ====  ======
Group                                                Bits  Cells
===================================================  ====  ======
Start, CLEAR_COLOR sampled                           -     44,676
BIST pin and check registers, once for all collars   160   44,607
Coverage lane 0's ramp position and low bits of 48S  29    45,086
Hit bounds of the decode at 14 bits                  14    44,216
One port B write enable per line buffer              6     44,295
Bit 0 of each blend factor's triple, held once       8     44,048
High bits of R + 8 in the point scale                4     44,248
First operand of the setup multiplier at 15 bits     3     44,089
===================================================  ====  ======

The 224 bits removed take the registers from 7,702 to 7,478 and the synthesis
area by 15,007 um2 (run S4). Over four seeds of the synthesis the step saves
510 cells on average, and each seed stays under the goal (run U3). No
function, port or cycle changed. The BIST collars still sit at their macros'
pin edges and compare there, and only the narrow control bus crosses the core,
now unregistered at the collar.

2.4 Changes of Release 1.3
--------------------------

Release 1.3 is a change of release 1.2 in the metal and via layers alone. The
scanout read side no longer issues a line start while ENGINE_RESET is 1, as
the scanout stops or in the cycle before a token, and a start that a reset
delayed raises no UNDERRUN (Adak-DLE Interface Specification, section 10.4).
In release 1.2 a short engine reset between a token and its start showed the
line as CLEAR_COLOR even where the engine could have drawn it. The RTL of the
change is a patch of ``scanout_read`` that adds the start condition and one
register, ``start_held``, which marks a line whose start waited for a reset.

The change is made on the 1.2 final database with the spare cells of section
8 of the integration notes, which were placed in release 1.1 with their inputs
tied low. The mapping of the patched RTL onto them is given in the following
table. The nets are found by query from the registers of the scanout (for
example, the start hold term is the output of the gate in front of
``start_pending`` that takes ``start_pending`` and the clear flags).

=========================  ==============================================  ===========
Function                   Logic                                           Spares
=========================  ==============================================  ===========
Start waits                free = NOR(stop, ENGINE_RESET OR token next)    or2, nor2
Start issue                issue gate takes start_pending AND free         and2
Start hold                 hold term AND (NAND(pending, running) OR free)  nand2, or2,
                                                                           and2
Line lost after the start  engine claim masked while the start is pending  mux2
start_held                 set by ENGINE_RESET while the start is pending  a21oi, nor2,
                           (a21oi, nor2), cleared as render_lost             dfrbpq
UNDERRUN held back         ENGINE_RESET or BIST, OR start_held              or2
=========================  ==============================================  ===========

Ten gates and one flip-flop of the 328 spares are used. No cell is added,
removed, moved or resized. The flip-flop is a plain register on a leaf of the
core clock tree and is not on a scan chain, so scan cannot load or observe
``start_held`` (Adak-DLE Test Modes, section 2). The new wiring is held to
Metal2 and Metal3, and Metal1 for pin access, and the router moves a few wires
of neighbouring nets on Metal1 to Metal4 to make way. The revision's masks are
therefore Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Via4, Metal5,
the top metals and every layer below Metal1, with their fill, equal those of
release 1.2. The figures of the change are given in ``runs/release_1_3.rst``.

Release 2.0 holds the same rule in the RTL of ``scanout_read``, where
``start_held`` is an ordinary register that the scan swap puts on a chain
like every other, and no spare cell is in use.

2.5 Plan of Release 2.0
-----------------------

Release 2.0 is a faster grade of the 1.3 design on new masks. clk_core runs
at 115 MHz (8.696 ns) in the functional and BIST modes, and every other clock,
the function, the pads, the macros and the 1.1 outline stay as in release
1.3. The scan shift clock stays at 25 MHz. At the reset panel timing a line
then lasts 3,646 core cycles, against 3,266 at 103 MHz, while the engine is
still held to the line bound of 3,260 cycles of section 5.2.

A trial layout of the 1.3 RTL at 8.696 ns (run T1: synthesis at 8.696 ns,
scan, spares, placement, clock tree, repair and global route with estimated
parasitics, 5% derate and 0.3 ns uncertainty) met every path inside the core.
Only the ``irq`` output missed, by 0.819 ns. The worst paths by unit and path
group are given in the following table, in ns at the slow corner, with the
1.3 layout at 9.708 ns (extracted) beside the trial at 8.696 ns. The table
of every unit and group is in ``runs/trial_2_0.rst``.

===================  ========  ============  ===========  ==========
Unit                 Group     1.3 at 9.708  T1 at 8.696  T1 failing
===================  ========  ============  ===========  ==========
u_regs               reg2port  +0.313        -0.819       1 of 1
u_share              reg2reg   +0.557        +0.059       0 of 664
u_fetch.u_setup      reg2reg   +1.095        +0.170       0 of 2276
u_cov                reg2reg   +0.637        +0.405       0 of 736
u_bmp_ram            mem2reg   +1.474        +0.797       0 of 128
u_blend              reg2reg   +1.304        +0.845       0 of 2892
u_fetch.u_decode     reg2reg   +1.600        +0.994       0 of 1312
u_list_ram           mem2reg   +1.846        +1.087       0 of 32
u_fetch.u_issue      reg2reg   +1.418        +1.292       0 of 786
u_fetch              reg2reg   +1.510        +1.303       0 of 977
===================  ========  ============  ===========  ==========

No stage is added to the pipeline, so the line-buffer loop of section 3, the
forwarding, the memory read paths and the line bound keep their cycles. The
plan changes the layout alone, in three places. Each was worked through by
the review of the plan (Adak-DLE Design Review, section 5), which changed the
first.

1. The ``irq`` register takes its clock from a branch of its own, tapped from
   the net of the ``clk_core`` pad. Its output budget of 20% of the period
   leaves 8.696 - 0.30 - 1.74 - 4.51 = 2.15 ns from the ``clk_core`` pin to
   the ``irq`` pad, for the clock, the register and the wire, where the 1.3
   layout used 2.65 ns. The two pads stand on opposite sides of the core,
   about 3.3 mm apart, so the lead that the tree can give is set by that
   wire. The branch has ``sg13g2_buf_16`` repeaters every 450 um on wires of
   twice the width and spacing, and the register is a flop of twice the
   drive. With ``sg13g2_buf_8`` repeaters on plain wires the extracted output
   still missed by 0.065 ns. The paths into the register have over 5 ns to
   spare, and the register is listed in the sign-off configuration as one
   clocked apart for its pin.
2. The SRAM clock pins keep their lead of 0.5 ns (section 9.2). The lead
   covers the hold of the SRAM inputs, which does not follow the period. At
   8.696 ns the read budget of the list and bitmap macros falls to about
   0.85 ns, and the trial left +0.797 ns on the worst read.
3. The macros' BIST clock pins aim at the arrival of their port's
   functional clock pin, not 0.5 ns ahead of the registers behind the BIST
   clock gate. The BIST reads are timed from the functional pin (section
   9.2), and the BIST pin of the list macro arrived 1.13 ns after it in
   release 1.3, which gives about -0.3 ns at 8.696 ns. The BIST inputs then
   lead their launching registers by more, which costs their setup up to
   0.56 ns of the more than 3 ns they have.

The spare cells of section 8 of the integration notes are placed again, and
the 32 spare flip-flops, all scan flops now, go onto the scan chains, which
stay within 2% of each other. The rules of the design that the faster clock
must not break are unchanged. The blend loop of section 3 closes within 6
cycles with its forwarding, which the blend path unit bench checks. No logic
sits between ``A_DOUT`` and its capture register, which the own check
``make sram-capture`` reads from the final DEF for all 416 port A read bits
of the 11 macros. BIST adds no logic to a functional SRAM path, because the
collars drive the macros' own BIST pins (section 4); no check reads that
from the layout. The line bound holds with no added latency, which the line
bound unit bench and the access bench's line_cycles run check, the latter at
both periods.

The size of the 2.0 plan is that of the 1.1 goal, at most 44,600 cells at
synthesis, since the trial gave 44,328 and the RTL of 2.0 adds four
registers to it. The RTL of 2.0 gave 44,034 (run R15).

The RTL of release 2.0 is frozen at commit 4997c66: the 1.3 line-start rule
folded into ``scanout_read`` (Adak-DLE Interface Specification, section
10.4) and the display disable that lets the pixel side finish its line
(section 8.2 there, four registers). No later commit changes ``rtl/``, and
the layout of every later run is built from it.

3 Line-Buffer Read-Modify-Write Loop
====================================

Each blend lane reads its destination word, blends it and writes it back in
six stages, SRAM access included. The stages are given in the following
table, counted from the group's issue in cycle t.

=====  =====  =================================================================
Stage  Cycle  Action
=====  =====  =================================================================
1      t+4    address register of port A of the render bank
2      t+5    SRAM read
3      t+6    capture register at the macro, (buffer, word) compare and forward
4      t+7    scissor, stencil and blend
5      t+8    blend, result registered
6      t+9    write of colour and stencil through port B
=====  =====  =================================================================

The macros have no conflict handling between their ports, so a read that
meets a write to the same word must not use the SRAM data. Stage 3 takes the
forwarded value when its (buffer, word) equals that of a write in stage 6 in
the same cycle or in one of the two cycles before. When several match, the
youngest write wins. The compare covers the buffer select as well as the word.

Forwarding reaches back only to the write in stage 6. The issue stage
therefore holds a group whose (buffer, word) equals that of either of the two
groups issued just before it, in a lane that both groups draw, until three
cycles have passed since the later of them. The stall is two cycles after a group on the same word and one cycle
when one group lies between. The issue stage may fill the wait with groups of
another queued span that touch other words, as long as the operations on
every pixel keep their list order.

When the engine abandons a line (underrun, ENGINE_RESET or a scanout reset),
the operations in stages 1 to 5 are cancelled, so none of them writes after
the swap. The write in stage 6 in that cycle lands in the abandoned buffer,
which is cleared before it is used again.

The ports of the line buffers are used as in the following table.

==============  =======================================  ===========================================
Buffer          Port A                                   Port B
==============  =======================================  ===========================================
render buffer   engine read, stage 2                     engine write, stage 6
display buffer  scanout read, four banks at one address  scanout clear of each word after its read
either          BIST only                                clear-only pass, all four banks, 200 cycles
==============  =======================================  ===========================================

The clear of a display word is written at least one cycle after its read, so
no port pair meets on one word in one cycle. A clear-only pass runs on both
buffers after a display enable, after a scanout reset and after BIST, and
on the buffer of a line that was abandoned. The engine is held while a pass
runs on both buffers.

4 Memories
==========

The 11 macros are the kit's BIST variants in the following table. Sizes are
from the macro LEF views, and the total area is 1.438 mm2.

===========  ================================  =====  ===============  =========  ==========================================
Group        Macro                             Count  Size (um)        Total mm2  Contents
===========  ================================  =====  ===============  =========  ==========================================
List         RM_IHPSG13_1P_1024x32_c2_bm_bist  1      416.64 x 336.46  0.140      1,024 command words
Bitmap       RM_IHPSG13_1P_1024x64_c2_bm_bist  2      784.48 x 336.46  0.528      16 KB, even and odd 64-bit words
Line buffer  RM_IHPSG13_2P_256x32_c2_bm_bist   8      702.83 x 136.97  0.770      two buffers of four lanes, RGB888, stencil
===========  ================================  =====  ===============  =========  ==========================================

Each macro sits behind a wrapper (``dle_sram_list``, ``dle_sram_bitmap``,
``dle_sram_linebuf``) that ties ``A_DLY`` and ``B_DLY`` to 1. Each functional
``A_DOUT`` goes straight into one capture register at the macro, which the
engine, the scanout and the BIST collar all read. ``B_DOUT`` of a line-buffer
macro feeds only a register of its BIST collar. BIST drives only the macro's
own ``*_BIST_*`` pins and adds no gate, mux or load on a functional pin. While
BIST runs it holds open the clock gates of the capture registers it reads.

The kit's datasheet forbids any access in the cycle before and after a change
of ``*_BIST_EN``. BIST entry therefore stops the engine and the scanout,
waits until the host write FIFO is empty and no macro is enabled, waits one
more cycle, raises every ``*_BIST_EN`` and waits one cycle before the first
march operation. Exit mirrors it. BIST runs March C- on all macros in
parallel, through port A and then port B of each two-port macro, and its
last element leaves every word at zero.

Host accesses to the list and the bitmap banks have priority. The arbiter
announces a host access one cycle ahead (``list_host_next``,
``bmp_host_next``), and in that cycle the fetch unit reads no list word and
the issue stage issues no bitmap group.

5 Line Deadline
===============

5.1 Line Time
-------------

At the reset timing a line lasts 1,056 pixel clocks. At 33.3 MHz that is
31.71 us, or 3,646 core cycles at 115 MHz and 3,266 at 103 MHz. The engine
must finish each line within 3,260 core cycles, from the cycle in which it
starts the line to its last line-buffer write. The bound is set for 103 MHz,
where the 6 cycles left cover the token's synchronization and its one-cycle
jitter, so that a 2.0 part also keeps the deadline at the clock of release
1.3. At 115 MHz the bound leaves 386 cycles.

5.2 Bound
---------

The sum of the terms in the following table bounds the cycles of a line
(LINE_CYCLES.LAST), and a line is finished in time if the sum is at most
3,260.

====  ===============================================================  =======================
Term  Content                                                          Cycles
====  ===============================================================  =======================
F     list words fetched while the span queue is empty                 one each, at most 1,024
P     pipeline fill and drain (list read, setup, issue, lanes, blend)  at most 25
G     groups of four pixels over all spans of the line                 one each
H     hazard stalls (section 3)                                        at most two per group
W     host reads and writes of the list or bitmap memory               one each, at most 121
L     hit-test hold of each line primitive that hits the line          30 each (18 at 1.0)
K     spans that take a new paint entry                                4 each
====  ===============================================================  =======================

The first span after a command that sets paint state (colour, alpha, stencil
or blend) takes the next of the four paint-table entries, even where the value
is unchanged. An entry is free again once its last group has left the coverage
lanes. The testbench of the line bound measured a new entry every 3.49 cycles
on one-group points, against 2.00 cycles without paint commands, which term K
covers (run B2).

F counts in full every word fetched while the queue holds no span, because
the issue stage then has nothing to draw. Words fetched while the queue is
not empty overlap drawing and cost nothing. A span leaves the queue when the
issue stage opens it, so words fetched while the only span is drawn count in
F as well. That overstates their cost and keeps the bound safe. A stall
counts only where the
issue stage does not fill it with a group of another span. One host word
takes 8 SPI clocks, 266.7 ns at 30 MHz. That is 30.7 core cycles at 115 MHz,
so at most 107 host accesses fall into 3,260 cycles, and 27.5 core cycles at
103 MHz, where accesses are at least 27 cycles apart and at most 121 fall
into the bound. Term W takes the 121 of 103 MHz, so that the bound holds at
either clock. The RTL must keep P at 25 cycles or fewer.

A list that is safe for every line counts all its words in F. For a full list
that leaves 3,260 - 1,024 - 25 - 121 = 2,090 cycles for groups and stalls,
or 8,360 pixel writes without stalls (2,104 cycles with the 107 host accesses
of 115 MHz). A list that breaks the bound can fail.
For example, a line whose list holds 900 words that miss it ahead of 15
full-width rectangles needs about 900 + 15 x 200 + 25 = 3,925 cycles and
underruns, although its drawing alone would fit.

5.3 Reference Workload and Measurement
--------------------------------------

The reference workload is defined in the Adak-DLE Reference Workload,
section 1. The testbench runs it, reads LINE_CYCLES over SPI and prints
``FIGURE line_cycles N`` for the busiest line. Sign-off holds
``bench_line_cycles`` to 3,260. The same run gives the switching activity
for power analysis. In releases 1.2 and 1.3 the busiest line takes 2,038
cycles (runs W8 and W9). The RTL of release 2.0 at commit 2212a16 gave 2,034
cycles at 8.696 ns and 2,038 at 9.708 ns (run B3).

A line that is not finished at its token is handled as an underrun, as
defined in the Adak-DLE Interface Specification, section 8.3.

6 Clocks, Resets and Test Modes
===============================

6.1 Clocks and Modes
--------------------

The clocks are given in the following table by mode, as periods in ns. The
three pad clocks are mutually asynchronous. The design is timed with clk_core
at 8.696 ns (115 MHz), and a 2.0 part also runs at the 9.708 ns (103 MHz) of
release 1.3, where every setup check inside clk_core gains 1.012 ns and no
hold check changes.

===========  =================  =====  =====  =============  =============
Clock        Source             func   bist   shift          capture
===========  =================  =====  =====  =============  =============
clk_core     pad ``clk_core``   8.696  8.696  40             40
clk_pix      pad ``clk_pix``    30.03  30.03  from clk_core  from clk_core
clk_spi      pad ``spi_sclk``   33.33  33.33  from clk_core  from clk_core
clk_pix_fwd  port ``lcd_pclk``  30.03  30.03  not used       not used
===========  =================  =====  =====  =============  =============

The modes are selected as in the following table.

=======  =========  =======  =======  ==============================================
Mode     test_mode  scan_en  BIST     Timing
=======  =========  =======  =======  ==============================================
func     0          0        idle     all clocks, crossing exceptions
bist     0          0        running  as func, march at 115 MHz
shift    1          1        idle     one clock at 25 MHz, scan paths
capture  1          0        idle     one clock at 25 MHz, every path, no exceptions
=======  =========  =======  =======  ==============================================

In test mode the clock-mux wrappers beside the north pads (``u_mux_pix``,
``u_mux_spi``) feed the pixel and SPI trees from the ``clk_core`` pad. Capture
is timed for setup and hold on every path, including the paths between the
three trees, because on the tester they share one clock and the functional
crossing exceptions do not apply. The timing mode ``shift`` leaves
``scan_en`` free, so it times the shift paths and the capture paths together
at 25 MHz, and capture needs no timing mode of its own. The test modes are described in
Adak-DLE Test Modes.

The functional SRAM clock pins are driven from branches that arrive about
0.5 ns ahead of the register tree, at 8.696 ns as at 9.708 ns (section 9.3).
Each BIST clock pin aims at the arrival of its port's functional clock pin,
because the BIST reads are timed from the functional pin (section 9.2). The
``irq`` register takes its clock from an early branch of its own (section
9.7). Clock gates with a test enable (``dle_clock_gate``) gate
each lane and the BIST logic as in the following table.

==============  ===============================================  ====================================
Gate            Clock of                                         Enable
==============  ===============================================  ====================================
u_cg_lane_0..3  coverage lane, blend lane, capture registers of  engine running, ENGINE_RESET or BIST
                the lane's two line-buffer macros
u_cg_bist       BIST sequencer and collars                       BIST requested or running
==============  ===============================================  ====================================

6.2 Resets
----------

``rst_n`` asserts every reset asynchronously. It is released through a
two-flop synchronizer for clk_core and one for clk_pix, and the SPI side is
released at once but accepts a transfer only after ``spi_cs_n`` has been high
and the core is ready. ``spi_cs_n`` high resets only the transfer state of the
SPI target. The register bits ENGINE_RESET and SCANOUT_RESET reset the render
engine alone and the scanout alone. The scanout reset crosses into clk_pix
through its own synchronizer and completes a handshake in both directions.
What each reset does, and each reset's minimum length, are given in the
Adak-DLE Interface Specification, section 10.

In test mode the reset synchronizers pass ``rst_n`` straight through, the
``spi_cs_n`` term of the SPI reset is removed, the ``spi_io`` output enables
are forced off and the clock gates are opened by their test enable.

6.3 Crossings
-------------

The clock-domain crossings are listed in the following table. Each is bounded
in the functional modes by a maximum delay of one core period (8.696 ns) that
ignores clock latency, with a false path for hold. No clock groups are used.
A frame start is not a crossing of its own, because the core takes it from the
line number that travels with the line token.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - From
     - To
     - Signals
     - Scheme
   * - clk_spi
     - clk_core
     - Host write requests, address and data
     - Dual-clock FIFO with Gray pointers
   * - clk_spi
     - clk_core
     - Read request
     - Toggle and two-flop synchronizer, address held stable
   * - clk_core
     - clk_spi
     - Read data
     - Held register, qualified by a synchronized toggle in the dummy cycles
   * - clk_core
     - clk_spi
     - Core ready
     - Two-flop synchronizer clocked by ``spi_sclk``, sampled on edge 1 and used on edge 3
   * - clk_core
     - clk_pix
     - Pixels
     - Dual-clock FIFO with Gray pointers
   * - clk_pix
     - clk_core
     - Line token with the line number
     - One toggle synchronizer, line number held stable for the line
   * - clk_core
     - clk_pix
     - Display enable and panel timing
     - Synchronized enable, timing registers static while enabled or active
   * - clk_core
     - clk_pix
     - Request to finish the line after a display disable (``pix_finish``)
     - Level held until the scanout stops, two-flop synchronizer
       ``u_sync_finish``
   * - clk_pix
     - clk_core
     - Display active
     - Two-flop synchronizer
   * - clk_core
     - clk_pix
     - HSYNC_POL, VSYNC_POL
     - Two-flop synchronizer per bit
   * - clk_core
     - clk_pix
     - Scanout reset
     - Reset synchronizer, acknowledged back to clk_core
   * - ``rst_n``
     - clk_core, clk_pix
     - Chip reset
     - Reset synchronizers, asynchronous assertion

7 Pads and Package
==================

The package is QFN-56 with 14 pads on each side, 34 for signals and 22 for
supplies (6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS). The pads of each side are given in
order in the following table, the north and south sides from west to east and
the east and west sides from south to north. A supply pad is named by its net.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Side
     - Order
     - Pads
   * - North
     - west to east
     - VSS, ``spi_sclk``, VDD, IOVSS, VSS, IOVDD, VDD, VSS, IOVDD, IOVSS,
       VDD, VSS, ``clk_core``, ``clk_pix``
   * - West
     - south to north
     - VSS, IOVDD, ``test_mode``, ``scan_en``, ``rst_n``, ``irq``, VDD,
       IOVSS, ``spi_cs_n``, ``spi_io[0]``, ``spi_io[1]``, VDD, ``spi_io[2]``,
       ``spi_io[3]``
   * - South
     - west to east
     - VDD, IOVSS, ``lcd_r[0]`` to ``lcd_r[4]``, IOVDD, ``lcd_r[5]``,
       ``lcd_g[0]`` to ``lcd_g[4]``
   * - East
     - south to north
     - ``lcd_g[5]``, ``lcd_b[0]`` to ``lcd_b[2]``, IOVSS, ``lcd_b[3]`` to
       ``lcd_b[5]``, IOVDD, ``lcd_pclk``, VSS, ``lcd_hsync``, ``lcd_vsync``,
       ``lcd_de``

The panel pads follow the connector's order counterclockwise from the
southwest corner, which is red, green and blue in ascending bit order and
then ``lcd_pclk``, ``lcd_hsync``, ``lcd_vsync`` and ``lcd_de``. Supply pads
take the places in front of the keep-out and the list macro, where a signal
would have to be routed around them. The clock pads sit near the ends of the
north side, clear of the bitmap banks. ``spi_sclk`` is a clock input, so it
stands on the north side with the other two clocks, beside the test clock
mux that feeds its tree, while the rest of the host port is on the west.

Outputs use ``sg13g2_IOPadOut16mA``, ``spi_io`` uses ``sg13g2_IOPadInOut16mA``
and inputs use ``sg13g2_IOPadIn``. The ring has 180 um corner cells, I/O
fillers between the 80 um pads, bond pads and the seal ring. Each side has
2,238.82 um between its corner cells for 1,120 um of pads, and the pads sit
at a 154 um pitch (2,329.54 um and 160 um on the 1.0 die). Each 70 um bond
pad lies outside its pad, centred on it.

The package pin, pad cell, supply domain and bond-pad centre of every pad are
given in the Adak-DLE Pad List, which is written from the final layout.

8 Floorplan
===========

8.1 Size
--------

The core is sized from the utilization target, which is counted over the core
less the keep-out. The outline is fixed at RTL freeze from the standard-cell
area of the first routed layout of the frozen RTL, after scan, spare cells,
clock tree, repair and the ECO. Release 1.1 derived it again from its own
frozen RTL by the same rule, and release 1.2 keeps that outline. The
derivation is given in the following table, beside the plan's first estimate
and the outline of release 1.0, with the run that gave each cell area.

==============================================================  ==========  ==========  ==========  ==========
Item                                                            First       1.0         1.1         1.2
                                                                estimate    (R9)        (T3,        (R13, W8)
                                                                                        frozen)
==============================================================  ==========  ==========  ==========  ==========
Standard cells                                                  0.70 mm2    1.144 mm2   0.935 mm2   0.918 mm2
Macros, from the LEF sizes                                      1.438 mm2   1.438 mm2   1.438 mm2   1.438 mm2
Placed area at 52% utilization, (cells + macros) / 0.52         4.112 mm2   4.966 mm2   4.564 mm2   4.532 mm2
Keep-out at the southwest core corner, 300 x 300 um             0.09 mm2    0.09 mm2    0.09 mm2    0.09 mm2
Core area needed                                                4.202 mm2   5.056 mm2   4.654 mm2   4.622 mm2
Core side, square, rounded up to 30.24 um                       2,050 um    2,268.00    2,177.28    2,177.28
                                                                            um (75)     um (72)     um (72),
                                                                                                    kept
Core origin, on the site and row grid                           350 um      350.40 um   350.40 um   350.40 um
                                                                            x, 351.54   x, 351.54   x, 351.54
                                                                            um y        um y        um y
Margin per side, 70 seal ring + 70 bond pad + 180 pad + 30      350 um      350 um      350 um      350 um
ring
Die side                                                        2,750 um    2,969.54    2,878.82    2,878.82
                                                                            um          um          um
Die area                                                        7.56 mm2    8.818 mm2   8.288 mm2   8.288 mm2
==============================================================  ==========  ==========  ==========  ==========

The 1.0 cell area (1,144,144 um2) is that of the first routed layout of the
frozen 1.0 RTL (run R9), and the 1.1 cell area (935,138 um2) that of run T3,
the first routed layout of the RTL frozen for 1.1, which includes 328 spare
cells. The side of 30.24 um is a whole number of sites (0.48 um) and rows
(3.78 um), and the figure in brackets counts those steps. The core corner is
rounded up to the site grid in x and the row grid in y, and the die adds the
larger of the two to the core side and the 350 um margin. With T3's cells the
macros and cells take 51.0% of the core less the keep-out. The first
estimate counted about 31,000 cells at 22.6 um2 each. Release 1.2
synthesizes to 44,089 cells (run W8), so the outline stays above that
estimate while the 52% rule holds.

Release 1.2 keeps the 1.1 outline. Its RTL, frozen at commit 5bff555, adds
the sampled background colour and removes 224 redundant register bits
(section 2.3), and its routed cell area of 918,349 um2 (runs R13 and W8,
the same layout) takes 50.7% of the core less the keep-out (W8's own
check). Derived again by the same rule, it needs a core of 4.622 mm2, whose
side of 2,149.8 um rounds up to the same 2,177.28 um (72 steps). The
die-area goal of the locked sign-off limits now holds the 1.1 outline
(8,287,606 um2), which the 1.2 die meets (8.2876e+06 um2 in run W8).
Release 1.3 keeps the 1.2 layout, cells and outline (run W9). Release 2.0
keeps the outline as well. The trial at 8.696 ns held 923,595 um2 of cells at
global route (run T1), so cells and macros take 50.8% of the core less the
keep-out there.

8.2 Macro Placement
-------------------

The macros are placed as in the following table.

============  =====================================================  ==================
Group         Place                                                  Pins face
============  =====================================================  ==================
Bitmap banks  side by side along the north core edge                 south
List          west edge at mid-height beside the host pads, rotated  east
Line buffers  south-east, four lane pairs in a two-by-two array      the pair's channel
Keep-out      southwest core corner, 300 x 300 um                    none
============  =====================================================  ==================

In a lane pair, the bank of buffer 0 is mirrored above the bank of buffer 1,
so both pin rows face one channel that holds the lane's blend logic and its
two BIST collars. The pair sizes are derived in the following table.

======================================================  ==============
Item                                                    Value
======================================================  ==============
Channel between the two pin rows                        220 um
Halo on each pin edge                                   20 um
Placeable channel, 180 um x 702.8 um                    126,000 um2
Cells of a blend lane and two collars, first estimate   about 2,200
Their area at 22.6 um2 per cell (0.70 mm2 / 31,000)     49,700 um2
Channel density, first estimate                         about 40%
Cells of a blend lane and two collars, 1.2 (run U4)     3,205 to 3,220
Their cell area at synthesis, 1.2 (run U4)              47,200 to
                                                        47,500 um2
Channel density, routed layout of 1.1 (run R11)         37% to 41%
Pair height, 137.0 + 220 + 137.0                        494 um
Array height, two pairs and an 80 um gap                1,068 um
Array width, two banks and an 80 um gap                 1,486 um
======================================================  ==============

Any other channel in front of a pin edge is at least 80 um wide, a pinless
gap at least 40 um, and other halos are 40 um. The keep-out is a hard
placement blockage with a routing blockage on Metal1 to Metal5. Between the
bitmap banks with their channel (417 um from the north edge) and the lane
array, 693 um of the core height of 1.1 and 1.2 remain for the fetch unit,
the coverage lanes and the bitmap unit (565 um on the first estimate's
core). The placer spreads the lanes' logic beyond their channels, so the
routed channels of 1.1 hold 47,600 to 51,100 um2 of cells each (run R11).
The channels of the 1.2 layout were not measured.

The host logic lies on the west, the fetch unit beside the list, the bitmap
unit below the bitmap banks, the coverage lanes above the lane pairs and the
scanout at the east end of the line-buffer array near the panel pads. Each
BIST collar sits at its macro's pin edge, so only a narrow control bus crosses
the core. The 128-bit bitmap read crosses the middle of the core between a
register at each end. Scan chains are stitched by placement order.

8.3 Power and Routing
---------------------

Signals use Metal1 to Metal5. The core ring and straps are on TopMetal1
(vertical) and TopMetal2 (horizontal), fed by the 6 VDD and 6 VSS pads.
Metal5 straps cross each SRAM's Metal4 supply pins and are tied up to
TopMetal1. Where a TopMetal2 line is wider than 5 um, a parallel neighbour
runs at least 5 um away over any length above 50 um, in straps and rings
too. Fill cells contain no decap.

The routed layout of release 1.2 (runs R13 and W8) with its supply grid is
drawn in ``doc/images/adak_dle_routed.png``, written from the final DEF by
``make layout_images``: the TopMetal1 and TopMetal2 straps and the core ring
over the signal wiring, the Metal5 straps across the SRAMs, and the pad ring.

9 Timing Budgets
================

9.1 Corners and Margins
-----------------------

Every mode is timed at the slow corner (1.08 V, 125 C) with maximum RC and
at the fast corner (1.32 V, -40 C) with minimum RC, with a 5% derate (late
1.05, early 0.95). The clock uncertainty is 0.3 ns for setup and 0.05 ns for
hold on every clock. The panel outputs and ``irq`` are loaded with 10 pF and
each ``spi_io`` line with 5 pF, the host's pin and trace. Inputs are driven
by ``sg13g2_buf_4``, except the ``spi_io`` lines, which the host drives with
an edge of at most 1.0 ns at the pad; a standard cell cannot stand for a
board driver into 5 pF. The pad delays below are read from the kit's IO
Liberty, for outputs at their line's load and a core-side transition of
0.17 ns, and for the ``spi_io`` inputs at a pad transition of 1.0 ns and a
48 fF load.

9.2 SRAM Read Path
------------------

The capture register at each macro has the budget in the following table, at
the slow corner. The access time is the Liberty value at a clock transition
of 0.107 ns and a 10 fF load. The early SRAM clock is the aim of the clock
tree, not a measured lead, so the last line is an estimate.

=========================================  =====  ======  ===========
Item (ns)                                  List   Bitmap  Line buffer
=========================================  =====  ======  ===========
Period                                     8.696  8.696   8.696
Early SRAM clock                           +0.50  +0.50   +0.50
Setup uncertainty                          -0.30  -0.30   -0.30
Access time, slow corner                   -7.32  -7.35   -5.32
Late derate on the access                  -0.37  -0.37   -0.27
Capture register setup                     -0.36  -0.36   -0.36
Left for the output wire and clock derate  0.85   0.82    2.95
=========================================  =====  ======  ===========

At 9.708 ns (103 MHz) the last line is 1.86, 1.83 and 3.96 ns. At the
largest transition and load in the Liberty tables the access grows by
0.23 ns, which still leaves 0.59 ns for the bitmap macros at 8.696 ns. No
logic may sit between ``A_DOUT`` and the capture register. The lead as built
was 0.21 to 1.26 ns on layout R9, before the freeze of 1.0. At the bitmap
banks it was 0.46 and 0.25 ns on the 1.3 layout after the ECO (run W9), and
0.532 ns at the worst bitmap read of the trial at 8.696 ns (run T1), as the
Adak-DLE Design Review, section 5, gives them. Sign-off times the read paths
with the clocks as built. In release 1.2 the worst setup slack inside the
core at 9.708 ns, which bounds every read path, is +0.558 ns (runs R13 and
W8). The trial at 8.696 ns left +0.797 ns on the worst bitmap read at global
route (run T1).

9.3 SRAM Inputs
---------------

The hold requirements at the SRAM inputs are given in the following table,
from the slow-corner Liberty at a data transition of 0.107 ns and clock
transitions of 0.107 ns and 0.192 ns.

=============  ==========  ==========  ===========
Pin (ns)       List        Bitmap      Line buffer
=============  ==========  ==========  ===========
ADDR           0.85, 0.92  0.85, 0.92  0.85, 0.92
DIN, BM        0.85, 0.87  0.99, 1.01  0.98, 1.00
MEN, WEN, REN  0.41, 0.49  0.41, 0.49  0.41, 0.49
=============  ==========  ==========  ===========

Because the SRAM clock arrives 0.5 ns early, the path from a launching
register to an SRAM input needs at least 1.01 - 0.50 + 0.05 = 0.56 ns at the
slow corner. The register's clock-to-output covers most of it, and hold repair
adds the rest. The requirement does not depend on the period, so the lead
stays 0.5 ns at 8.696 ns, while the read budget of section 9.2 still closes
with it. At the fast corner the requirement falls to 0.38 ns for ADDR
(the kit's fast SRAM Liberty, characterized at -55 C), and the timer checks it
there with the early branch as built. The early clock costs setup at the SRAM
inputs, which leaves 8.696 - 0.50 - 0.30 - 0.45 = 7.45 ns from a launching
register to ``MEN`` (8.46 ns at 9.708 ns).

9.4 Host Port
-------------

SPI inputs are sampled on the rising edge of ``spi_sclk``, and outputs are
launched on a rising edge and sampled by the host on the next one. A launch
on the falling edge would leave 16.67 - 15 = 1.7 ns, so it is not used. The
budgets are given in the following table, at the slow corner.

==========================================================  =====
Item (ns)                                                   Value
==========================================================  =====
Input: period less 13 ns input delay                        20.33
Input: setup uncertainty                                    -0.30
Input: ``spi_io`` pad fall at 1.0 ns, late                  -1.18
Input: left for wiring and setup, plus the clock insertion  18.85
Output: period less 15 ns output delay                      18.33
Output: setup uncertainty                                   -0.30
Output: ``spi_sclk`` pad rise, late                         -0.17
Output: ``spi_io`` pad to 5 pF, late                        -3.67
Output: left for clock tree, clock-to-output and wiring     14.19
==========================================================  =====

The output enable has the same budget within 0.02 ns. The input hold check
is the tight one, because the host may change data 0 ns after the edge while
the capturing clock passes the pad, the test mux and the clk_spi tree. Each
SPI input path therefore needs about the insertion delay of that tree, which
hold repair adds and the fast corner checks.

9.5 Chip-Select Reset Race
--------------------------

The host may raise ``spi_cs_n`` 0 ns after the last rising edge of
``spi_sclk``, and the clock then stops. The chip-select reset clears the
command, address and bit count asynchronously. If it reaches those registers
before the last edge has been taken by the registers it does not reset, the
last word is lost. Timing analysis checks a reset when it is released, not
when it is asserted, so this order is a separate requirement of the layout.

For every path from the ``spi_cs_n`` pin through the reset of a chip-select
register and its output to a register that ``spi_cs_n`` does not reset (host
FIFO write side, read-request toggle and held read address), at each corner::

   t(spi_cs_n to that register's input), minimum with early derate
   >= t(spi_sclk to that register's clock), maximum with late derate
   + that register's hold requirement + 0.05 ns

The requirement holds no clk_core term, so it is the same for both core
clocks. The layout meets it with a delay in the chip-select reset path, and a
script measures both sides on the routed design at every corner. The margins
of the 1.2 layout are 1.352, 0.791 and 0.477 ns at the slow, typical and fast
corners (runs R13 and W8). The delay must still release ``spi_io`` within the
limit of the Adak-DLE Interface Specification, section 3.2, and release the
reset before edge 1, which the chip-select setup time in that table bounds
through the recovery check.

9.6 Panel
---------

Panel data and syncs are launched on the rising edge of clk_pix. ``lcd_pclk``
is forwarded with the same polarity through a matching 16 mA pad, and the
panel samples on its next rising edge. The budgets are given in the following
table.

==========================================================  =====  =====
Item (ns)                                                   Slow   Fast
==========================================================  =====  =====
Setup: period less 13.5 ns output delay                     16.53
Setup: uncertainty                                          -0.30
Setup: data pad rise late less ``lcd_pclk`` pad rise early  -0.43
Setup: left for clock-to-output and clock skew              15.80
Hold: ``lcd_pclk`` pad rise late                            4.51   1.96
Hold: data pad fall early                                   3.85   1.43
Hold: extra delay the data path needs, with uncertainty     0.71   0.58
==========================================================  =====  =====

The hold side is the tight one. The output register's clock-to-output and the
skew between its clock and the ``lcd_pclk`` branch must exceed the last line,
and hold repair adds the rest.

9.7 Other Ports
---------------

The remaining ports use 20% of the period of the clock they are timed
against. ``irq`` leaves 8.696 - 0.30 - 1.74 - 4.51 = 2.15 ns for the
clk_core insertion, the register's clock-to-output and the wire to its pad,
against 9.708 - 0.30 - 1.94 - 4.51 = 2.96 ns at 103 MHz. At 9.708 ns it held
the worst setup slack of releases 1.2 and 1.3, +0.313 ns at the slow corner
(runs W8 and W9), with the full clock tree. At 8.696 ns the ``irq``
register (``sg13g2_sdfrbpq_2``, twice the drive) is therefore clocked from
the clock pad's net by a branch of its own, with ``sg13g2_buf_16`` repeaters
every 450 um on wires of twice the width and spacing, which the flow aims
1.2 ns ahead of the mean of the core registers. As built it arrives at
1.444 ns at the slow corner, 0.47 ns ahead of the mean of 1.916 ns, and
the output has +0.170 ns (run R15). Sign-off lists it as a register
clocked apart for pin timing, with that reason. The scan enable
takes 20% of the period as input delay as well, 1.74 ns in the functional
modes and 8 ns in shift. ``rst_n`` is bounded to one core period (8.696 ns)
with no hold check.

10 Sign-off Targets
===================

The targets are listed in the following table. Those that the sign-off
command does not measure are checked by the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Target
     - Value
     - Checked by
   * - Core clock, func and bist
     - 115 MHz (8.696 ns), within the locked 103 MHz (9.708 ns)
     - sign-off
   * - Clock uncertainty
     - 0.3 ns setup, 0.05 ns hold
     - sign-off
   * - Corners
     - slow 1.08 V 125 C, hold also at fast, 5% OCV
     - sign-off
   * - SPI ports against ``spi_sclk``
     - 13 ns input, 15 ns output delay
     - sign-off
   * - Panel outputs against ``lcd_pclk``
     - 13.5 ns output delay, 10 pF loads
     - sign-off
   * - Scan shift and capture
     - 25 MHz, capture without crossing exceptions
     - sign-off
   * - BIST mode
     - closed at 115 MHz
     - sign-off
   * - Chip-select reset race
     - section 9.5 at every corner
     - script
   * - Line deadline
     - ``bench_line_cycles`` at most 3,260
     - testbench
   * - Cell count
     - at most 62,000 (locked, twice the first estimate of 31,000) and
       the goal of 44,600; corrected plan about 44,000 (section 2)
     - sign-off
   * - Utilization over the core less the keep-out
     - 52%
     - script
   * - Core and outline
     - square, outline fixed at RTL freeze
     - script
   * - Keep-out
     - 300 x 300 um at the southwest core corner
     - script
   * - Routing layers
     - signals Metal1 to Metal5, power Metal5, TopMetal1, TopMetal2
     - sign-off, script
   * - TopMetal2 spacing
     - 5 um beside a line wider than 5 um over 50 um
     - script
   * - Static IR drop
     - 3% per rail
     - sign-off
   * - Electromigration of grid and supply pads
     - within the DC limits
     - script
   * - Scan chains
     - four, balanced within 2%
     - script
   * - DRC and LVS
     - clean, no waiver
     - sign-off
