.. ============================================================================
.. bench_2_0.rst  Bench runs at the 2.0 core clock
.. ============================================================================

Bench Runs at 9.708 and 8.696 ns (B3)
=====================================

Release 2.0 runs the core clock at 8.696 ns (115 MHz) in place of 9.708 ns
(103 MHz). Run B3 ran every run of the locked testbench and of the access
bench once at each period, on the RTL of commit 2212a16, whose
``scanout_read.sv`` holds the line-start rule of the Adak-DLE Interface
Specification, section 10.4. Each bench was built with Verilator 5.046 as
sign-off builds it (``--binary --timing``, unique initial values, the kit's
cell, pad and SRAM models). A run at 8.696 ns takes ``+period_ns=8.696``
ahead of the ``+period_ns=9.708`` that sign-off adds, and every log of B3
names the period that the bench applied. The new run ``reset_token`` of the
access bench also ran on the 1.2 ``scanout_read.sv`` (from d3970bc) in an
otherwise equal copy of ``rtl/``.

1 Engine Reset across a Line Token
==================================

The run ``reset_token`` carries into the access bench the pin-level case
that release 1.3 added to the ``soft_resets`` run of the top testbench.
ENGINE_RESET is set by a CTRL write whose last SCLK edge comes
200 or 40 core cycles ahead of the token of row v, which starts row v + 2,
and cleared by a write 40, 200 or 1,000 core cycles after that token, six
trials in all at the shortest panel timing. Each trial must hold the set
more than 30 core periods ahead of the token, as measured at the pins, and
the clear more than 30 past it. While the bit is still 1 after the longer
holds, STATUS.LINE must name row v + 1, since the start of row v + 2 waits.
Rows v to v + 4 must match the reference model at every pixel, and
STATUS.UNDERRUN and ``irq`` must stay 0. LINE_CYCLES.MAX at the end must show
that row v + 1 was finished before the earliest set (271 of 2,484 core
cycles a line at 9.708 ns).

On the 1.2 ``scanout_read.sv`` the start goes out under the reset and the
engine drops it, so row v + 2 shows CLEAR_COLOR in every trial and
STATUS.LINE names it early. The run fails there with 16 failures at each
period. The first lines of its log at 9.708 ns are these:

.. code-block:: text

   [217038429] BENCH FAIL row 5 is CLEAR_COLOR, expected drawn
   [265266609] BENCH FAIL row 5 around an engine reset across the token of row 3 is CLEAR_COLOR, expected drawn
   [314187414] BENCH FAIL STATUS.LINE while ENGINE_RESET holds the start of row 11: expected 0xa, seen 0xb
   BENCH FAIL 16 failures in run reset_token

Each check of the run was also seen to fail on a bad input in a scratch
copy: a set 25 cycles ahead and a clear 25 cycles past the token fail the
two timing checks, a set 2,400 cycles ahead fails the LINE_CYCLES.MAX check,
and an RTL copy without the ``start_held`` term of ``underrun_set`` fails
the UNDERRUN and ``irq`` checks with a clear 2,350 cycles after the token.

2 Period of the Access Bench
============================

The access bench took ``+period_ns`` already, but three of its waits were
9.708 ns constants. The ``engine_reset`` run placed the clearing write 62
core cycles after the set, which is one CTRL write at 9.708 ns only. At
8.696 ns the write landed 68.3 cycles after the set, so each "set near a
token" trial ran a case other than the one it named. The bench now measures
the spacing of two back-to-back CTRL writes in whole core cycles (62 at
9.708 ns, 69 at 8.696 ns), and the bring-up waits and the start phase of the
core clock scale with the period in force. At 9.708 ns the run gives the
same rows and offsets as before.

3 Locked Testbench
==================

Every run of the locked testbench that passes at 9.708 ns also passes at
8.696 ns. Its own constant of 9.708 ns fails no run, but it loosens some
checks at 8.696 ns, and it cannot be changed. The lines are those of
``tb/adak_dle_tb.sv``:

* Line 1087 requires a write after the release of ``rst_n`` to land when its
  first edge comes 3 x 9.708 ns after the release, which is 3.35 cycles at
  8.696 ns, so writes between 3.0 and 3.35 cycles are no longer held to
  landing.
* Lines 373, 893, 943, 1136 and 1390 wait 3 x 9.708 ns before the first
  transfer after a reset, 3.35 cycles at 8.696 ns.
* Line 1387 sets the core clock back to 9.708 ns after test mode in the
  ``registers`` run, so its last reset and ID read run at 9.708 ns whatever
  the period given.

The ``soft_resets`` run fails at both periods, and passes on the 1.2 RTL.
Its long engine reset lasts 40 us and one write, against a line of
31.71 us, and the run requires a line shown as CLEAR_COLOR after it. Under
the rule of section 10.4 a start that comes due in the reset waits, and a
line is lost only where the reset catches the engine drawing it, or where
the bit is still 1 two cycles before the token of a line whose start it
held. Whether either happens depends on where the reset falls in the line,
which the seed sets. The release 1.3 patch of the testbench (at a7620ad)
held the reset 70 us, over two tokens, and that change is not in ``tb/``. At 9.708 ns the
run failed on seeds 1, 2, 3, 5 and 7 and passed on seeds 4, 6, 8 and 12.
Sign-off's bench check (``signoff run --only bench``) at 2212a16 fails on
this run alone:

.. code-block:: text

   fail run/test=soft_resets,seed=7: BENCH FAIL a line that came due during a long engine reset shows the clear colour

4 Runs
======

The runs are listed in the following table. Seconds are Verilator's CPU
time on one thread. A failing run stops at ``$stop`` without that figure,
so its wall time is given and marked (w). The RTL is that of 2212a16 (2.0)
or the same with the 1.2 ``scanout_read.sv``.

======================================  ===  ========  ========  ========  ========
Run                                     RTL  9.708 ns  s         8.696 ns  s
======================================  ===  ========  ========  ========  ========
workload                                2.0  pass      0.73      pass      0.91
render, seed 1                          2.0  pass      3.22      pass      3.23
render, seed 2, random start            2.0  pass      3.24      pass      3.81
frames, seed 3                          2.0  pass      10.32     pass      8.95
underrun, seed 4                        2.0  pass      1.18      pass      1.36
spi_resets, seed 5                      2.0  pass      0.16      pass      0.16
resets, seed 6                          2.0  pass      0.44      pass      0.51
soft_resets, seed 7                     2.0  FAIL      1.70 (w)  FAIL      1.90 (w)
reset_sweep, seed 8, random start       2.0  pass      1.26      pass      1.35
reset_sweep, seed 9, random start       2.0  pass      1.24      pass      1.35
bist, seed 10                           2.0  pass      0.62      pass      0.70
registers, seed 11                      2.0  pass      0.23      pass      0.41
access memories, seed 21, random start  2.0  pass      1.47      pass      1.64
access line_cycles, seed 22             2.0  pass      2.59      pass      1.88
access bist_fault, seed 23              2.0  pass      0.96      pass      0.96
access clock_stop, seed 24              2.0  pass      0.70      pass      1.27
access engine_reset, seed 25            2.0  pass      5.96      pass      6.27
access reset_token, seed 26             2.0  pass      0.98      pass      1.05
access reset_token, seed 26             1.2  FAIL      1.00 (w)  FAIL      1.00 (w)
access engine_reset, seed 25            1.2  FAIL      6.40 (w)  FAIL      5.90 (w)
======================================  ===  ========  ========  ========  ========

The workload's busiest line took 2,038 core cycles at 9.708 ns and 2,034 at
8.696 ns. The twelve runs of the locked testbench took 24.4 s and 24.6 s of
CPU time at the two periods, and the six access runs 12.7 s and 13.1 s.
The CPU times vary by up to a factor of two between runs of one program,
because other work shared the machine.

5 What Is Configured and What Is Not
====================================

The access bench's twelve runs (the six above at each period) stand in
``signoff/adak_dle.toml``, so coverage and mutants take them. The design
bench in ``design.json`` keeps its twelve runs at 9.708 ns. Sign-off's design
check allows twelve runs of the design bench, and with the twelve runs at
8.696 ns added, ``signoff run --only design`` failed with
``bench/runs: 24 runs (at most 12)``. The runs of the locked testbench at
8.696 ns are therefore recorded here and are run by no sign-off check.

B3 ran the RTL only. Coverage, mutants, the netlist runs and the delay
simulation were not run with the new runs, each run had one seed, and
nothing was synthesized or timed at 8.696 ns.
