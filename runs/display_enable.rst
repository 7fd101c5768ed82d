.. ============================================================================
.. display_enable.rst  Display enable and disable against the interface text
.. ============================================================================

Display Enable and Disable
==========================

Two observations of the scanout unit bench on section 8.2 of the Adak-DLE
Interface Specification were left open at release 1.3. A write of 0 to
DISPLAY_EN early in a line let DISPLAY_ACTIVE fall within 200 core cycles,
where the section says the pixel side finishes the current line, and
CLEAR_BUSY was high for 201 core cycles after an enable, where the section
gave 200. The runs below (B4 in the table of runs) are of the scanout unit
bench, built with Verilator 5.046 as ``make unit`` builds it, at seed 1
and at the bench's core clock of 9.708 ns unless stated.

1 Disable Cut the Line Short
----------------------------

In ``scanout_read`` the stop term was ``scanout_reset | ~display_en |
bist_stop_req``, and a stop in SEQ_RUN went to SEQ_HOLD in the next cycle.
``pix_hold_n`` then fell, which asserts the pixel-side reset through
``u_sync_reset_pix`` at once, and ``run`` fell, which resets the write
pointer of the pixel FIFO. The panel saw the line end at the pixel of the
write, and DISPLAY_ACTIVE (``pix_seen_running``) fell two core cycles
later. The text is what a panel needs, so the RTL was wrong.

The disable now sets ``pix_finish``, a register of SEQ_RUN that is cleared
only when the core side leaves it. It reaches ``panel_timing`` through a new
two-flop synchronizer, ``u_sync_finish``, and the counters stop at the next
line end and stay stopped (``finished``) until the scanout reset that
follows. The core side keeps feeding and clearing the line and goes to
SEQ_HOLD when it sees ``pix_running`` fall, which resets both sides as
before. SCANOUT_RESET and BIST (``halt``) still stop both sides at once.
While ``pix_finish`` is 1 the stop term stays 1, so no line start is issued
and no token is taken (``token_take``), which keeps the start rule of
section 10.4 and raises no UNDERRUN. ``eng_abandon`` pulses in the first
cycle of the stop, as it did. The new flops are reset by the chip reset or
the scanout reset, the crossing falls under the clk_core to clk_pix bound of
the constraints, and the scan flow is left to insert and stitch them, the
first stage of ``u_sync_finish`` as that of every synchronizer. The engine
and chip-select resets do not reach the new logic.

The new test ``disable`` writes the bit at ten points of a line with the
panel monitor on. On the 1.3 RTL its first error is the cut line::

    17078244.5 ns  ERROR  de 0 at h 4 v 10
    17078244.5 ns  ERROR  pixel 00000 at h 4 v 10, expected 3200c
    17078274.6 ns  ERROR  DISPLAY_ACTIVE 0 at h 5 v 10, before the end of the line

After the fix every case sends its line whole, for example::

    DISPLAY_EN to 0 at h 4 of line 10: line 10 sent whole, DISPLAY_ACTIVE fell 1.82 core cycles after its last pixel clock started
    DISPLAY_EN to 0 at h 20 of line 120, back to 1 after 30 cycles: line 120 sent whole, DISPLAY_ACTIVE fell 1.63 core cycles after its last pixel clock started

Over the ten cases DISPLAY_ACTIVE fell 1.01 to 1.97 core cycles after the
last pixel clock of the line started, within the 3 that section 8.2 now
gives.

2 CLEAR_BUSY of a Display Start
-------------------------------

``clear_busy`` is registered from ``clear_pending`` and ``clear_mask``. At
a start ``clear_pending`` is 11 for one cycle before the pass moves it into
``clear_mask``, which then holds for the 200 words of a bank. The pass
writes in 200 cycles, as the Adak-DLE Specification (section 3) gives, and
CLEAR_BUSY is 1 for 201. Nothing depends on the one cycle, so the text was
wrong. Section 8.2 now gives 201 and the cycle that takes up the pass. The
figure also stands in the README's list of open items, which still gives
the 200 of the old text. The 200 cycles of the specification are the
writes of the pass and stay.

The bench now holds every clear pass of a display start (enable, scanout
reset, end of BIST) to 201 cycles. It was seen to fail twice in scratch
copies of the fixed RTL: with 200 expected, and with the expected 201 where
``clear_busy`` leaves out ``clear_pending``::

    3265.1 ns  ERROR  CLEAR_BUSY high for 201 core cycles at a display start, expected 200
    3265.1 ns  ERROR  CLEAR_BUSY high for 200 core cycles at a display start, expected 201

3 Results
---------

The results are given in the following table. The 1.3 RTL is that of
80a20d5 and the fixed RTL that of 28fc02d. The scanout bench is that of
2c34a13, and that of 1a0b879 for ``make unit`` and the runs at 8.696 ns,
which adds only the +core_period option and a printed count. The top
testbench and the access bench were built with Verilator from their
file lists in the design description and run with their sign-off
plusargs, outside sign-off.

=========================================  ===============================  ===============================
Run                                        1.3 RTL                          Fixed RTL
=========================================  ===============================  ===============================
scanout ``disable``                        fails, de 0 at h 4 v 10          passes, 10 cases
scanout ``disable``, seeds 2 to 6          not run                          pass
the 14 other scanout tests                 pass, 201-cycle check included   pass, 49 start passes of 201
``make unit``, every bench                 passes (old bench)               passes
six scanout tests at 8.696 ns              not run                          pass
201-cycle check, 200 expected              not run                          fails, 201 cycles
201-cycle check, mutated ``clear_busy``    not run                          fails, 200 cycles
top testbench, 11 of its 12 runs           not run                          pass
top testbench ``soft_resets``              fails                            fails, the same line
access bench, its 5 runs                   not run                          pass
=========================================  ===============================  ===============================

The top testbench's ``soft_resets`` run fails on both RTLs with the same
line, which comes from its case of a line that falls due during a long
engine reset. That case still expects the outcome of releases 1.0 to 1.2
(interface section 10.4), and the fix does not touch it::

    [1025176046] BENCH FAIL a line that came due during a long engine reset shows the clear colour

The six tests at the 8.696 ns core clock are ``disable``, ``frames``,
``reset``, ``bist``, ``engine_stop`` and ``engine_enable``. There the ten
disable cases saw DISPLAY_ACTIVE fall 1.11 to 1.94 core cycles after the
last pixel clock started. The bench's panel position needs
hsync to start three pixel clocks before the line ends, so the short-line
cases use 806 pixel clocks (a blank of six) rather than the shortest legal
803. Not run: a write in the last 4 pixel clocks of a line, a disable with
``clk_pix`` stopped, a disable while the core side waits for the pixel side
to start (which resets the pixel side at once, in a blank line), synthesis,
equivalence, the scan flow on the new flops, and sign-off's bench, mutant
and coverage checks. The four new flops (``pix_finish``, ``finished`` and
the two of ``u_sync_finish``) may change the mutants that sign-off draws
from these files.
