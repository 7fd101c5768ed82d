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
gave 200. The runs of sections 1 to 3 (B4 in the table of runs) are of the
scanout unit bench, built with Verilator 5.046 as ``make unit`` builds it,
at seed 1 and at the bench's core clock of 9.708 ns unless stated. Section
4 records run B5, the bench cases that the review of the disable asked for,
and section 5 run B8, the cases that B5 left.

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

4 Bench Cases of the Disable Review (B5)
----------------------------------------

The review of the release 2.0 disable (Adak-DLE Design Review, section 6)
left findings DD-1, DD-2 and DD-5 without a bench case. Run B5 adds them to
the scanout unit bench and the access bench. They are written from
sections 4.3, 8.2, 8.3 and 10.5 of the Adak-DLE Interface Specification and
the clock rule of the Adak-DLE Integration Notes, section 2. The RTL is
unchanged. The scanout bench is that of 086ca9d and the access bench that
of 4ab6335.

4.1 Start Model and Panel Tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of the scanout bench had to be mended first. The start model
took every core cycle with DISPLAY_EN at 0 as a stop, so a disable just
after the core side started missed the clear pass of the start, which
section 8.2 lets run its 201 cycles during the finishing line. Only
SCANOUT_RESET and BIST now keep a CLEAR_BUSY rise from giving the start
sample. The pass of a start is the first rise after DISPLAY_ACTIVE was 0,
and a disable leaves a running start pass in its check of 201 cycles and
clean buffers. With the old model every start case fails::

    244964374.8 ns  ERROR  DISPLAY_EN to 0 in cycle 0 after DISPLAY_ACTIVE rose: 0 clear passes of the start ended, expected 1

The panel tracker starts from an early estimate of h when DISPLAY_ACTIVE
rises. At the shortest legal line of 803 clocks, with hsync from 801, that
estimate can reach the line end before the first hsync corrects it, and the
tracker then counted one line too many. The bench failed on correct tokens::

    276588747.8 ns  ERROR  engine started line 1 after the token for line 1
    276589042.4 ns  ERROR  line 0 shown without a token in this run

At an hsync start the tracker now steps back a line when its count lies
more than half a line below H_SYNC.START. The short-line cases run at 803
clocks (H_SYNC from 801 to 803) in place of 806.

4.2 Cases
~~~~~~~~~

The new cases are listed in the following table. Section 8.2 lets a
disable in the last 4 pixel clocks of a line send the next line as well,
so those cases accept either outcome and hold the last line sent to the
rules of the line itself. Section 10.5 gives no time for DISPLAY_ACTIVE
alone, so the bench takes the end of the whole reset, 4 core cycles after
the bit clears, as the bound of its fall.

.. list-table::
   :header-rows: 1
   :widths: 8 14 36 42

   * - Finding
     - Test or run
     - Stimulus
     - Checked
   * - DD-5
     - scanout ``disable``
     - DISPLAY_EN to 0 seven pixel clocks before the line end, at h 1,048
       of 1,056 and at h 795 of 803.
     - The line is sent whole and is the last. DISPLAY_ACTIVE falls
       within 3 core cycles after its last pixel clock starts.
   * - DD-5
     - scanout ``disable``
     - DISPLAY_EN to 0 at h 1,052 to 1,055 of lines 220 to 250, at
       h 1,054 of line 479 and at h 799 and 802 of the 803-clock line.
     - The line, or the line and the next, are sent whole, every pixel
       and sync checked. DISPLAY_ACTIVE falls as above after the last
       line sent.
   * - DD-5
     - scanout ``disable``
     - DISPLAY_EN to 0 in the core cycle in which DISPLAY_ACTIVE is first
       seen at 1, and 1 and 3 cycles later, at 1,056 clocks, and once at
       803.
     - Line V_TOTAL - 2 is blank up to its hsync and sent whole from it,
       and DISPLAY_ACTIVE falls as above. The clear pass of the start ends
       after 201 cycles with both buffers clean. No line starts and
       UNDERRUN stays 0.
   * - DD-1
     - scanout ``pix_stop``
     - ``clk_pix`` stopped 400 pixel clocks after DISPLAY_EN to 0 at h 100
       of line 200, and one core cycle after the write at h 600 of line
       300.
     - DISPLAY_ACTIVE stays 1 for 10 line periods. An enable written then
       waits 1,000 core cycles with DISPLAY_ACTIVE 1 and CLEAR_BUSY 0.
       After SCANOUT_RESET of 2 and of 1 core cycles DISPLAY_ACTIVE is 0
       within 4 core cycles of the clear and stays 0. With ``clk_pix``
       running again and DISPLAY_EN at 0 the panel is blank and no pass or
       line starts. The enable that follows shows a whole frame.
   * - DD-2
     - access ``timing_lock``
     - DISPLAY_EN to 0 as ``lcd_de`` rises, then at once H_TOTAL 1,000 and
       H_SYNC 850 to 900 over SPI. The same writes again once
       DISPLAY_ACTIVE reads 0.
     - The first writes are refused. HOST_ERR and ``irq`` are 1, both
       registers keep their reset values and DISPLAY_ACTIVE is still 1.
       DISPLAY_ACTIVE reads 0 within a line of the disable, with 4 us for
       the polling. The second writes are accepted with HOST_ERR and
       ``irq`` at 0. The next enable sends lines of 1,000 ``lcd_pclk``
       clocks with an hsync of 50, where the reset timing gave 1,056 and
       128.

4.3 Runs and Results
~~~~~~~~~~~~~~~~~~~~

The runs are listed in the following table. The scanout bench was built as
``make unit`` builds it, and the access bench as sign-off builds an extra
bench (``--binary --timing --assert``, unique initial values, the kit's
cell, pad and SRAM models, timescale 1ns/1ps), each with two build jobs.
The scanout bench takes its period as ``+core_period``, 9.708 ns by
default. The access runs name their period ahead of the 8.696 ns that
sign-off adds, as the configuration does.

==========================================  =======  ==============  ==========================================
Run                                         Seed     Core clock      Result
==========================================  =======  ==============  ==========================================
scanout ``disable``                         1        9.708, 8.696    pass, 18 disable and 4 start cases
scanout ``pix_stop``                        1        9.708, 8.696    pass, 2 cases
scanout ``disable`` and ``pix_stop``        2 to 5   9.708           pass
the 14 other scanout tests                  1        9.708, 8.696    pass
``make unit``, every unit bench             1        default         passes
access ``timing_lock``                      27       8.696, 9.708    pass, 18 checks
access ``engine_reset``                     25       8.696           pass, 875 checks
access ``reset_token``                      26       8.696           pass, 162 checks
==========================================  =======  ==============  ==========================================

In the window cases at seed 1 the next line went out for the writes at
h 1,054 and 1,055 and at h 802 of the short line, and at 8.696 ns also for
the write at h 1,053. Over every disable case of these runs DISPLAY_ACTIVE
fell 1.01 to 2.00 core cycles after the last pixel clock of the last line
started. A few lines of the logs at 9.708 ns follow::

    DISPLAY_EN to 0 at h 1054 of line 240: lines 240 and 241 sent whole, DISPLAY_ACTIVE fell 1.28 core cycles after the last pixel clock of 241 started
    DISPLAY_EN to 0 in cycle 0 after DISPLAY_ACTIVE rose: line 523 sent whole, DISPLAY_ACTIVE fell 1.49 core cycles after its last pixel clock started
    DISPLAY_EN to 0 at h 600 of line 300, clk_pix stopped one core cycle later: DISPLAY_ACTIVE 1 for 10 line periods, fell 2.00 core cycles after a 1-cycle SCANOUT_RESET cleared
    [101042166] timing writes 2.11 us after the disable, STATUS 0x00020042
    [132435990] DISPLAY_ACTIVE read 0 33.58 us after the disable
    [224059472] line 1000 and hsync 50 lcd_pclk clocks after the enable

4.4 Bad Inputs
~~~~~~~~~~~~~~

Each new check was seen to fail at seed 1 on a scratch copy of the bench
or of ``rtl/``, kept outside the repository, the scanout copies at
9.708 ns and the access copies at 8.696 ns. The
copies are listed in the following table. Where older checks of the bench
would have ended the run first, the copy ran the new cases first.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Bench
     - Bad input
     - Failing check
   * - scanout
     - Start model that takes every cycle with DISPLAY_EN at 0 as a stop
     - Clear pass of a start case
   * - scanout
     - Window cases held to the current line
     - DISPLAY_ACTIVE fall in a window case
   * - scanout
     - Tracker without the step back, at 803 clocks
     - Tokens of the short-line cases
   * - scanout
     - No SCANOUT_RESET pulse while ``clk_pix`` is stopped
     - DISPLAY_ACTIVE after the reset
   * - scanout
     - DISPLAY_EN left at 1 after the enable written without ``clk_pix``
     - Scanout stopped once ``clk_pix`` runs again
   * - scanout
     - ``scanout_read`` of 1.3 behaviour, a disable in SEQ_RUN going
       straight to SEQ_HOLD
     - Start case line and pass, every ``pix_stop`` check with ``clk_pix``
       stopped
   * - scanout
     - ``scanout_read`` whose clear pass is held off by DISPLAY_EN at 0
     - Clear pass of a start case
   * - scanout
     - ``scanout_read`` that takes tokens and issues starts while a line
       is finished
     - No line start in a start case
   * - access
     - ``regs`` whose lock ignores DISPLAY_ACTIVE
     - Refused writes
   * - access
     - ``regs`` whose lock never opens
     - Accepted writes and the new line at the pins
   * - access
     - ``scanout_read`` of 1.3 behaviour
     - DISPLAY_ACTIVE in the finishing line
   * - access
     - Fall bound of 20 us, and an expected line of 1,001 clocks
     - Fall within a line, line at the pins

The first lines of the new checks in these runs are the following, in the
order of the table (the tracker's are given in section 4.1)::

    244964374.8 ns  ERROR  DISPLAY_EN to 0 in cycle 0 after DISPLAY_ACTIVE rose: 0 clear passes of the start ended, expected 1
    221462520.3 ns  ERROR  DISPLAY_EN to 0 at h 1054 of line 240: DISPLAY_ACTIVE still 1 after the last pixel clock of line 240
    23463064.5 ns  ERROR  DISPLAY_EN to 0 at h 100 of line 200, clk_pix stopped 400 pixel clocks later: DISPLAY_ACTIVE still 1 6 core cycles after a 2-cycle SCANOUT_RESET cleared
    23528612.9 ns  ERROR  DISPLAY_EN to 0 at h 100 of line 200, clk_pix stopped 400 pixel clocks later: with clk_pix again and DISPLAY_EN at 0, DISPLAY_ACTIVE 1 in 6543 and CLEAR_BUSY 1 in 201 core cycles
    23528612.9 ns  ERROR  DISPLAY_EN to 0 at h 100 of line 200, clk_pix stopped 400 pixel clocks later: 2 lines and 1 clear passes started with the display stopped
    1323.5 ns  ERROR  CLEAR_BUSY high for 1 core cycles at a display start, expected 201
    64940.0 ns  ERROR  DISPLAY_EN to 0 in cycle 0 after DISPLAY_ACTIVE rose: line 523 not finished
    26636318.5 ns  ERROR  DISPLAY_EN to 0 at h 600 of line 300, clk_pix stopped one core cycle later: DISPLAY_ACTIVE 0 in 32758 of 32760 core cycles without clk_pix, expected 1
    26646026.5 ns  ERROR  DISPLAY_EN to 0 at h 600 of line 300, clk_pix stopped one core cycle later: enable without clk_pix gave DISPLAY_ACTIVE 0 in 1000 and CLEAR_BUSY 1 in 0 of 1000 core cycles, expected none
    26646113.8 ns  ERROR  DISPLAY_EN to 0 at h 600 of line 300, clk_pix stopped one core cycle later: DISPLAY_ACTIVE already 0 before a 1-cycle SCANOUT_RESET
    33330.7 ns  ERROR  DISPLAY_EN to 0 in cycle 0 after DISPLAY_ACTIVE rose: 0 clear passes of the start ended, expected 1
    33330.7 ns  ERROR  DISPLAY_EN to 0 in cycle 0 after DISPLAY_ACTIVE rose: 1 lines started, expected none
    [101042166] BENCH FAIL STATUS.HOST_ERR after timing writes while DISPLAY_ACTIVE is 1: expected 0x1, seen 0x0
    [101910263] BENCH FAIL H_TOTAL after a refused write (0x020020): expected 0x420, seen 0x3e8
    [135122609] BENCH FAIL STATUS.HOST_ERR after timing writes with DISPLAY_ACTIVE at 0: expected 0x0, seen 0x1
    [226250809] BENCH FAIL line after the accepted H_TOTAL, lcd_pclk clocks: expected 0x3e8, seen 0x420
    [101042166] BENCH FAIL STATUS.DISPLAY_ACTIVE in the line that a disable lets finish: expected 0x1, seen 0x0
    [132435990] BENCH FAIL DISPLAY_ACTIVE 0 within a line of a disable at the start of a line (read 0 after 33.58 us)
    [223187749] BENCH FAIL line after the accepted H_TOTAL, lcd_pclk clocks: expected 0x3e9, seen 0x3e8

The copy whose lock ignores DISPLAY_ACTIVE also gave ``irq`` 0 and a
changed H_SYNC, and the copy whose lock never opens gave the hsync of 128
and HOST_ERR still 1 at the end.

4.5 Not Run
~~~~~~~~~~~

Run B6, ``signoff run --only lock,coverage`` at commit 7c46673, built the
access bench as the sign-off builds it and ran ``timing_lock`` at both
periods with the other extra-bench runs: all passed. Its coverage check
still stopped open on the locked ``soft_resets`` run, so no coverage figure
came of it, and the mutant share of the new runs is unmeasured.

Not run or not covered: the runs on a netlist, a
BIST start with ``clk_pix`` stopped, a disable before the core side starts
(in SEQ_RELEASE), writes to V_TOTAL and V_SYNC after a disable, a timing
write after a disable in the last 4 pixel clocks, where the lock can last
two lines, and seeds other than 1 for the 14 other scanout tests.

5 Timing Lock and BIST Cases (B8)
---------------------------------

Run B5 left three cases of the disable without a bench case: writes to
V_TOTAL and V_SYNC after a disable, a timing write after a disable in the
last 4 pixel clocks of a line, where the lock can last two lines, and a BIST
start with ``clk_pix`` stopped. Run B8 adds them to the access bench's
``timing_lock`` run and to a new scanout bench test, ``pix_stop_bist``,
written from sections 4.3, 8.1, 8.2, 8.3, 9 and 10.5 of the Adak-DLE
Interface Specification. The RTL is unchanged. The access bench is that of
885368b and the scanout bench that of 58268b3.

5.1 Vertical Timing Registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writes that ``timing_lock`` makes as a line starts, right after the
disable, now include V_TOTAL 482 and V_SYNC 481 to 482 beside H_TOTAL 1,000
and H_SYNC 850 to 900. All four must be refused and keep their reset values,
and all four must be accepted once DISPLAY_ACTIVE reads 0. A V_TOTAL of 482
is the smallest that the rule of section 4.3 allows (480 < V_SYNC.START <
V_SYNC.END <= V_TOTAL), which keeps the new frame at 14.5 ms. After the next
enable the bench counts ``lcd_pclk`` clocks from the first ``lcd_de`` of a
frame to that of the next, a frame starting at the first ``lcd_de`` after a
vsync. It must be V_TOTAL x H_TOTAL = 482,000 clocks, with the vsync
starting 481,000 clocks into the frame and lasting 1,000.

5.2 Disable in the Last Pixel Clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run then makes five disables in line 1 of the new timing, each
followed at once by a V_TOTAL write (483 to 487). The last SCLK edge of the
CTRL write is placed at h 992, and at h 996 plus 0, 2, 4 and 6 core cycles.
A write takes effect within 9 core cycles of its last edge, so the disable
at h 992 lands ahead of the last 4 pixel clocks and the others in them or
just after them. The V_TOTAL write lands about 0.6 us after the disable.
Where the pixel side sends line 2, DISPLAY_ACTIVE stays 1 until the last
pixel clock of line 2 starts, so the write must be refused. Where it does
not, DISPLAY_ACTIVE falls within 3 core cycles after the last pixel clock of
line 1 starts, at most about 0.25 us after the disable, so the write must
be accepted. The checks are the following:

* HOST_ERR and ``irq`` are 1 exactly when line 2 is sent, which shows at the
  pins as one hsync and 800 ``lcd_de`` pixels after the disable, against
  none of either.
* V_TOTAL reads its old value after a refused write and the new one after
  an accepted write. STATUS read after a refused write shows DISPLAY_ACTIVE
  at 1.
* The first read of DISPLAY_ACTIVE at 0 comes after the last pixel clock of
  the last line sent starts, and within 3 core cycles and 4 us of polling
  after it.
* Line 2 is not sent after the disable at h 992.
* A refused value is accepted when written again once DISPLAY_ACTIVE is 0.
* At least one disable sends line 2, so that a write meets the lock of two
  lines.

5.3 BIST with clk_pix Stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Section 9 gives that BIST stops the engine and the scanout at once, that
DISPLAY_ACTIVE is 0 during the run and that the display starts as on an
enable when BIST ends with DISPLAY_EN set. Section 8.3 gives that UNDERRUN
is never set during BIST, and section 8.2 that a stop by reset needs no
``clk_pix``. The text gives no time for the fall of DISPLAY_ACTIVE at a BIST
start, so the test holds it to the 4 core cycles in which a scanout reset
ends (section 10.5). The panel must be blank during BIST with ``lcd_pclk``
running. Without ``clk_pix`` the output registers cannot change, so the test
checks the blank panel from the first pixel clock after ``clk_pix`` runs
again. The three cases of the test, at a line of 900 clocks and a frame of
490 lines, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 22 24 24 22

   * - Case
     - ``clk_pix`` stops
     - Before the stop
     - During the march
     - After BIST
   * - 1
     - h 300 of line 100
     - DISPLAY_EN to 0 one core cycle earlier
     - stopped
     - DISPLAY_EN 0, ``clk_pix`` runs, then an enable
   * - 2
     - h 500 of line 200
     - display on
     - runs again from cycle 5,120
     - DISPLAY_EN 1, restart
   * - 3
     - h 850 of line 300
     - display on
     - stopped
     - DISPLAY_EN 1, restart once ``clk_pix`` runs

In each case DISPLAY_ACTIVE must be 1 after two line periods without
``clk_pix``. After the BIST request it must fall within 4 core cycles, and
``scanout_idle`` must be reported within 100 cycles. For a march of 10,240
core cycles DISPLAY_ACTIVE and CLEAR_BUSY must stay 0 and no line may
start. With ``clk_pix`` still stopped after BIST, DISPLAY_ACTIVE and
CLEAR_BUSY must stay 0 for two line periods, and in case 1 also for two
line periods once ``clk_pix`` runs, with the panel blank. The frame that
follows the enable or the restart must be whole, every pixel and sync as
the monitor gives, with one clear pass of 201 cycles that leaves both
buffers clean, no line shown as CLEAR_COLOR and no UNDERRUN over the case.

5.4 Runs and Results
~~~~~~~~~~~~~~~~~~~~

The access bench was built by the Verilator command of sign-off's coverage
build, without ``--coverage-line``, with the files of its
``[[extra_bench]]`` entry, and each run took ``+verilator+seed+1``, its own
plusargs and then ``+period_ns=8.696``. The scanout bench was built as
``make unit`` builds it, with two threads. The runs are listed in the
following table. Seconds are CPU time on one thread.

==========================================  ====  ============  =======================================  =======
Run                                         Seed  Core clock    Result                                   s
==========================================  ====  ============  =======================================  =======
access ``timing_lock``, bench of 0a82a12    27    8.696, 9.708  pass, 18 checks, 0.22 ms simulated       0.2
access ``timing_lock``                      27    8.696         pass, 81 checks, 15.46 ms simulated      11.5
access ``timing_lock``                      27    9.708         pass, 81 checks                          13.8
access ``engine_reset``                     25    8.696, 9.708  pass, 921 checks                         7.4, 7.1
access ``reset_token``                      26    8.696         pass, 168 checks                         1.1
access ``memories``                         21    8.696         pass, 4,209 checks                       2.0
access ``line_cycles``                      22    8.696         pass, 270 checks                         2.0
access ``bist_fault``                       23    8.696         pass, 113 checks                         0.5
access ``clock_stop``                       24    8.696         pass, 2,717 checks                       0.8
scanout ``pix_stop_bist``                   1     9.708, 8.696  pass, 3 cases                            10.1, 13.8
scanout ``pix_stop_bist``                   2-5   9.708         pass                                     -
``make unit``, every unit bench             1     default       passes, 17 scanout tests                 -
==========================================  ====  ============  =======================================  =======

In every run of ``timing_lock`` the disable at h 992 stopped the panel after
line 1 and its write was accepted, and the four disables from h 996 on sent
line 2 and their writes were refused. In every case of ``pix_stop_bist``
DISPLAY_ACTIVE fell 3.00 core cycles after the BIST request. ``make unit``
took 6 min 48 s. The logs read as follows, the access bench at 8.696 ns and
the scanout bench at 9.708 ns::

    [14675125249] frame 482000 lcd_pclk clocks, vsync 1000 clocks from 481000 clocks into the frame
    [14831753844] disable at h 992.00 of 1000, then V_TOTAL 483: disable's last edge at h 992.00, accepted, line 2 not sent, DISPLAY_ACTIVE read 0 2.39 us later
    [14988648694] disable at h 996.00 of 1000, then V_TOTAL 484: disable's last edge at h 996.00, refused, line 2 sent, DISPLAY_ACTIVE read 0 31.00 us later
    [15459451150] 5 disables near a line end, 4 of them sending the next line
    clk_pix stopped at h 500 of line 200 with the display on, BIST started, clk_pix back during the march: DISPLAY_ACTIVE fell 3.00 core cycles after the BIST start, then a whole frame

5.5 Bad Inputs
~~~~~~~~~~~~~~

Each new check was seen to fail at seed 1 (scanout) or seed 27 (access) on
a scratch copy of the bench or of ``rtl/``, kept outside the repository, the
access copies at 8.696 ns and the scanout copies at 9.708 ns. The copies are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Bench
     - Bad input
     - Failing check
   * - access
     - ``regs`` whose lock ignores DISPLAY_ACTIVE for V_TOTAL and V_SYNC
     - Refused vertical writes, HOST_ERR against line 2 in the four
       disables that send it
   * - access
     - ``regs`` whose lock never opens for V_TOTAL and V_SYNC
     - Accepted vertical writes (HOST_ERR, ``irq``, read-back). The run
       then ends at its watchdog, since the frame of the reset timing
       is not counted in time.
   * - access
     - ``panel_timing`` whose v count wraps at 525 whatever V_TOTAL
     - Frame at the pins (525,000 clocks), line 2 pixels
   * - access
     - ``panel_timing`` whose vsync starts a line early
     - Vsync start and length at the pins
   * - access
     - Fall bound without line 2
     - Fall of DISPLAY_ACTIVE in the four disables that send line 2
   * - access
     - The four later disables 8 pixel clocks earlier
     - At least one disable sending line 2
   * - access
     - The first disable at h 996, still held to the early outcome
     - Line 2 not sent after the early disable
   * - scanout
     - ``scanout_read`` in which BIST stops the scanout as a disable does,
       waiting for ``clk_pix``
     - ``scanout_idle``, DISPLAY_ACTIVE after the request, during the
       march and after BIST, blank panel
   * - scanout
     - ``scanout_read`` that sets UNDERRUN when BIST stops a running
       display
     - UNDERRUN over the case (cases 2 and 3)
   * - scanout
     - ``scanout_read`` that takes no clear pass at the restart after BIST
     - The frame after BIST (the bench's start, clear and pixel checks
       end the test at 20 errors before the count of passes is printed)
   * - scanout
     - Fall bound of 2 core cycles
     - Fall of DISPLAY_ACTIVE after the request (3.00 cycles)

The first lines of the failing checks are the following, in the order of
the table::

    [104860438] BENCH FAIL V_TOTAL after a refused write (0x020028): expected 0x20d, seen 0x1e2
    [14984877374] BENCH FAIL disable at h 996.00 of 1000, then V_TOTAL 484: HOST_ERR, against line 2 sent: expected 0x1, seen 0x0
    [139022035] BENCH FAIL V_TOTAL after a write with the display stopped (0x020028): expected 0x1e2, seen 0x20d
    [17257705249] BENCH FAIL frame after the accepted V_TOTAL, lcd_pclk clocks: expected 0x75ad0, seen 0x802c8
    [14675125249] BENCH FAIL vsync start after the accepted V_SYNC, lcd_pclk clocks from the first lcd_de of the frame: expected 0x756e8, seen 0x75300
    [14984877374] BENCH FAIL disable at h 996.00 of 1000, then V_TOTAL 484: DISPLAY_ACTIVE read 0 30.91 us after the last pixel clock of the last line started
    [15332406120] BENCH FAIL a disable in the last 4 pixel clocks let the next line out, so a write met the lock of two lines
    [14859622244] BENCH FAIL disable at h 996.00 of 1000, then V_TOTAL 483: line 2 sent after a disable ahead of the last 4 pixel clocks: expected 0x0, seen 0x1
    16110273.8 ns  ERROR  clk_pix stopped at h 300 of line 100 one core cycle after DISPLAY_EN to 0, BIST started: scanout_idle not reported without clk_pix
    16110273.8 ns  ERROR  clk_pix stopped at h 300 of line 100 one core cycle after DISPLAY_EN to 0, BIST started: DISPLAY_ACTIVE still 1 101 core cycles after the BIST start
    48580029.3 ns  ERROR  clk_pix stopped at h 500 of line 200 with the display on, BIST started, clk_pix back during the march: 1 UNDERRUN pulses, expected 0
    16341246.6 ns  ERROR  line 0 starts in buffer 0 with word 0 lane 0 uncleared (8d6978ba, expected 00638cd0)
    16109341.9 ns  ERROR  clk_pix stopped at h 300 of line 100 one core cycle after DISPLAY_EN to 0, BIST started: DISPLAY_ACTIVE fell 3.00 core cycles after the BIST start, expected at most 2

5.6 Not Run
~~~~~~~~~~~

B8 ran ``timing_lock`` at seed 27 only and the other access runs at
8.696 ns alone. The check of the lock of two lines depends on where the
disable lands, and every disable from h 996 on sent line 2, so no disable in
the last 4 pixel clocks stopped the panel after line 1. Not run: sign-off's
bench, coverage and mutant checks with the new cases, the runs on a
netlist, the locked testbench, a disable before the core side starts (in
SEQ_RELEASE), a BIST that ends while ``clk_pix`` is stopped after a
disable with DISPLAY_EN written back to 1, and seeds other than 1 to 5 for
``pix_stop_bist``.

6 A Disable that Meets the Start, and BIST Ending without clk_pix (B11)
------------------------------------------------------------------------

Two cases that B5 and B8 left without a bench case are new tests of the
scanout bench, written from sections 8.2 and 9 of the Adak-DLE Interface
Specification. The RTL is unchanged.

* ``enable_cancel`` writes DISPLAY_EN to 1 in each quarter of the
  ``clk_pix`` period and back to 0 after 1 to 28 core cycles, 112 cases a
  run. V_SYNC.START is V_TOTAL - 2, so the first pixel that leaves blank
  marks h = 0 of the line that a start sends first. A disable that takes
  effect before DISPLAY_ACTIVE rises must leave the panel blank for over two
  lines and DISPLAY_ACTIVE at 0. Where DISPLAY_ACTIVE rose first, the pins
  must start within 2 core and 4 pixel clocks of the enable, DISPLAY_ACTIVE
  must rise 1 to 3 core cycles after the pixel edge before the start, and
  line V_TOTAL - 2 must be sent whole before the pixel side stops. No line
  may start and UNDERRUN must stay 0, and each phase must give cases of
  both kinds. A rise in the cycle of the disable may go either way.
* ``pix_stop_bist_end`` lets a disable finish, stops ``clk_pix``, writes
  DISPLAY_EN back to 1 and runs BIST to its end with ``clk_pix`` stopped,
  which it then starts 1 to about 6,500 core cycles later, 3 cases a run.
  While ``clk_pix`` is stopped the pins must stay blank, DISPLAY_ACTIVE 0,
  no line may start and UNDERRUN must stay 0. Once it runs, DISPLAY_ACTIVE
  must rise as on an enable, the pins must start at h = 0 of line
  V_TOTAL - 2, and a whole frame with every line drawn must follow a clear
  pass that ends after BIST.

B11 ran ``make unit`` at commit 6dac7b3 (every unit bench, 19 scanout tests
at seed 1, 4 min 48 s) and the two tests with its scanout binary at seeds 1
to 5, at the bench's 9.708 ns and with ``+core_period=8.696``. Every run
passed. The cases of ``enable_cancel`` split as follows.

====  ==================================  ==================================
Seed  9.708 ns: cancelled, finished,      8.696 ns: cancelled, finished,
      same cycle                          same cycle
====  ==================================  ==================================
1     39, 71, 2                           41, 68, 3
2     37, 70, 5                           40, 67, 5
3     38, 70, 4                           43, 65, 4
4     36, 72, 4                           39, 68, 5
5     38, 70, 4                           40, 67, 5
====  ==================================  ==================================

The pins started at most 129.9 ns after the enable, against a bound of
137 to 140 ns. In 80 of the 391 cancelled cases DISPLAY_ACTIVE still rose,
1 or 2 core cycles after the disable, and was 0 again 3 core cycles after
it, with the panel blank; in the 41 cases of a rise in the cycle of the
disable the start was cancelled as well, with DISPLAY_ACTIVE 1 for 3 core
cycles. Section 8.2 does not mention such a pulse, and the test counts it
and does not fail it. No cancelled start ran a clear pass. In every case of
``pix_stop_bist_end`` the pins started on the fourth ``clk_pix`` edge after
the clock returned, which the text does not bound, so it is printed and not
checked.

Each new check was seen to fail on a scratch copy of the bench with a
fault chosen by a plusarg: a disable or an enable reaching the chip late,
DISPLAY_ACTIVE seen late or held at 1, the cancel expectation inverted, a
sweep of five delays, an UNDERRUN or line start at each enable, the vsync
lines shifted by one, ``clk_pix`` not stopping, no restart after BIST, the
clear pass after BIST hidden, and a slow line after BIST. The copy was not
committed.

Not covered: other panel timings than 1,056 clocks and 525 lines, exact
phases (the phases are quarter-period bins of free-running clocks), the
length of the DISPLAY_ACTIVE pulse (only its end within a line is
checked), CLEAR_BUSY while ``clk_pix`` is stopped, and the netlist.
