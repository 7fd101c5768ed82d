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

6 An Alternative Reading of the Line-Start Rule
===============================================

The table of section 10.4 of the Adak-DLE Interface Specification shows a
line drawn when the engine finished it before ENGINE_RESET rose (third row),
and when a start that waited for the bit is finished by its token (first
row). The locked ``soft_resets`` run holds the bit for 40 us, which spans
one token, and then requires a line shown as CLEAR_COLOR, so on many seeds
it fails. Run B7 tried a literal reading of the rule that a line which comes
due while the bit is 1 is shown as CLEAR_COLOR. At a token taken while the
bit is 1, the line that the token makes due is shown as CLEAR_COLOR even
where the engine had finished it before the bit rose, and it is handled as a
line that the reset abandoned, with its buffer cleared and UNDERRUN left 0.
The other rows of the table are kept. The reading was tried on a scratch
copy of ``rtl/`` kept outside the repository, and ``rtl/`` and ``tb/`` are
unchanged.

6.1 The Scratch Copy
--------------------

The copy adds ENGINE_RESET to the two terms of ``scanout_read`` that decide
at the token whether the line is read or replaced. The first raises the
internal underrun, which abandons the engine and queues the clear pass of
the buffer, and which the ``~engine_reset`` term of ``underrun_set`` already
keeps off UNDERRUN. The second sends CLEAR_COLOR words in place of the
buffer. The diff against ``rtl/`` of 57db5cc is the following.

.. code-block:: diff

   --- rtl/scanout_read.sv
   +++ rtl_alt/scanout_read.sv
   @@ -202,7 +202,7 @@

      // eng_busy may lag a start by a cycle or two, so a fresh start counts too
      assign engine_owes = eng_busy | start_pending | (|start_shadow);
   -  assign underrun    = run & token_event & render_valid & (engine_owes | render_lost);
   +  assign underrun    = run & token_event & render_valid & (engine_owes | render_lost | engine_reset);

      assign start_allowed = ~clear_pending[~display_buf] & ~clear_mask[~display_buf];

   @@ -317,7 +317,7 @@
        end else begin
          if (token_event) begin
            sending      <= line_shown;
   -        send_read    <= render_valid & ~engine_owes & ~render_lost;
   +        send_read    <= render_valid & ~engine_owes & ~render_lost & ~engine_reset;
            scan_rd_addr <= '0;
          end else begin
            if (issue && scan_rd_addr == LAST_WORD) begin

Both top-level benches were built with Verilator 5.046 by the command of
sign-off's coverage build, without ``--coverage-line`` and with two build
jobs, once on ``rtl/`` of 57db5cc and once on the copy. Each run took
sign-off's plusargs (``+verilator+seed+1``, then the run's own with
``+period_ns=8.696``) without the coverage file. The scanout unit bench was
built as ``make unit`` builds it, from a copy of its source list that names
the scratch RTL, and ran at seed 1 and its own core clock of 9.708 ns.

6.2 The soft_resets Run
-----------------------

The ``soft_resets`` run at 8.696 ns on seeds 1 to 9 gave the results in the
following table. The count is the one that the run notes at the end of its
three engine resets (``N lines shown as the clear colour around engine
resets``).

====  ================  ===========  ================  ===========
Seed  ``rtl/`` result   Clear lines  Copy result       Clear lines
====  ================  ===========  ================  ===========
1     FAIL              0            pass              1
2     FAIL              0            pass              1
3     FAIL              0            pass              1
4     pass              1            pass              2
5     FAIL              0            pass              1
6     pass              1            pass              2
7     FAIL              0            pass              1
8     pass              1            pass              2
9     FAIL              0            pass              1
====  ================  ===========  ================  ===========

On ``rtl/`` the run fails on six of the nine seeds at 8.696 ns, each time on
the one check of the long reset. Seed 9 fails there as well, which B3 did
not run. The logs of seed 7 on ``rtl/`` and on the copy read as follows.

.. code-block:: text

   [1025176046] BENCH FAIL a line that came due during a long engine reset shows the clear colour
   [1025176046] 0 lines shown as the clear colour around engine resets
   BENCH FAIL 1 failures in run soft_resets

   [1025176046] 1 lines shown as the clear colour around engine resets
   [2075397343] 14 checks, 44 lines checked, 9 lines skipped, 31 SPI transfers
   BENCH PASS

6.3 What Else Fails on the Copy
-------------------------------

The other runs on the copy gave the results in the following table. The
access runs and all 16 scanout tests also ran on ``rtl/`` of 57db5cc, where
every one passed. The eleven other locked runs ran on the copy only.

=============================================  ====  ==========  ===========================================
Run                                            Seed  Core clock  Result on the copy
=============================================  ====  ==========  ===========================================
``workload``                                   -     8.696       pass
``render``                                     1, 2  8.696       pass
``frames``                                     3     8.696       pass
``underrun``                                   4     8.696       pass
``spi_resets``                                 5     8.696       pass
``resets``                                     6     8.696       pass
``reset_sweep``                                8, 9  8.696       pass
``bist``                                       10    8.696       pass
``registers``                                  11    8.696       pass
access ``engine_reset``                        25    8.696       pass, 64 rows CLEAR_COLOR (35 on ``rtl/``)
access ``reset_token``                         26    8.696       FAIL, 6 failures
scanout ``engine_sweep``                       1     9.708       FAIL, 9 of 36 cases
scanout ``engine_token``                       1     9.708       FAIL, 20 of 28 cases
scanout ``engine_take``, ``engine_clear``      1     9.708       pass, 9 and 9 cases
scanout ``engine_scanout``, ``engine_enable``  1     9.708       pass, 6 and 6 cases
scanout ``engine_late``, ``engine_edge``       1     9.708       pass, 11 and 6 cases
scanout ``engine_stop``                        1     9.708       FAIL, cases 1 and 3 of 7
the 7 other scanout tests                      1     9.708       pass
=============================================  ====  ==========  ===========================================

Every failure is a line that the engine had finished before the bit rose,
shown as CLEAR_COLOR at a token taken while the bit was 1, where the table
of section 10.4 gives it drawn. In ``reset_token`` this is row v + 1 of each
of the six trials, and LINE_CYCLES.MAX (271 of 2,773 core cycles) shows that
the row was finished before the earliest set. Its checks of STATUS.LINE,
UNDERRUN and ``irq`` pass on the copy. The first failures read as follows.

.. code-block:: text

   [265266609] BENCH FAIL row 4 around an engine reset across the token of row 3 is CLEAR_COLOR, expected drawn
   [409951149] BENCH FAIL row 10 around an engine reset across the token of row 9 is CLEAR_COLOR, expected drawn
   BENCH FAIL 6 failures in run reset_token

The scanout bench ends a test after 20 errors, and a line shown wrongly
gives that many pixel errors, so each failing test stops in its first
failing case. The first messages of the three tests are these.

.. code-block:: text

   engine_sweep   13002273.9 ns  ERROR  pixel 31a4b at h 0 v 4, expected 08a81
   engine_token   13133331.9 ns  ERROR  pixel 31a4b at h 0 v 9, expected 17779
   engine_stop    13182784.5 ns  ERROR  pixel 31a4b at h 0 v 5, expected 0d07b

The case counts in the table come from two further runs. ``engine_stop``
ran each case alone with ``+case=N``, and cases 1 and 3 (the bit set at
T - 40 and cleared by a SCANOUT_RESET or a disable at T + 400) fail while
the other five pass. ``engine_sweep`` and ``engine_token`` have no case
selection, so they ran from a scratch copy of the bench that prints each
case label and does not stop at 20 errors, on both RTLs. On ``rtl/`` both
pass. On the copy ``engine_sweep`` fails in the nine cases whose reset rises
in cycle T, and ``engine_token`` in the 20 cases whose reset lasts into
cycle T, while the cases that end in T - 1 and the four slow-line cases
pass. Every failing case shows exactly line n as CLEAR_COLOR, which the
bench's engine had drawn in 300 cycles, and no other check fails.

The access ``engine_reset`` run passes on the copy even though 29 of its
trials showed one more row as CLEAR_COLOR than on ``rtl/`` (6 of the sets
near a token, 19 of the clears near a token and 4 of the holds over several
lines). That run binds a row to drawn only where the bit is surely 0 from
the token that starts it to the token that shows it, or where the bit held
its start and cleared half a line ahead of the show token. A row that the
engine finished before the bit rose, with the bit still 1 at its show
token, is bound to neither outcome, so the run cannot tell the two readings
apart.

6.4 Outcome
-----------

The copy is not the design. The function of release 2.0 is that of release
1.3 (Adak-DLE Specification, section 2.5), and the copy loses a line that
the engine finished. The locked ``soft_resets`` run passes on the copy on
all nine seeds only because of that loss, and the benches written from
section 10.4 fail on it wherever a finished line meets a token inside the
bit. ``rtl/`` keeps the rule of section 10.4, and the run stays pending.

B7 did not run the copy at 9.708 ns, on other seeds, under coverage or
mutants, or as a netlist, and did not run the access runs other than
``engine_reset`` and ``reset_token``. Nothing was synthesized.

7 Finished Lines in the engine_reset Run (B8)
=============================================

Run B7 found that the access bench's ``engine_reset`` run bound no outcome
for a row that the engine finished before ENGINE_RESET rose and whose show
token came while the bit was still 1. The third row of the table in section
10.4 of the Adak-DLE Interface Specification shows such a row drawn, and
the scratch copy of B7 shows it as CLEAR_COLOR, yet the run passed on both.
Run B8 made the run bind that row where the bench can tell it surely. The
RTL is unchanged. The new bench is that of 885368b, whose ``engine_reset``
run is that of 0e8fa95.

7.1 The Rule
------------

A row is bound to drawn when no engine reset comes near its start and the
last SCLK edge of the write that sets the bit comes after the row is surely
finished. The row is finished no later than its start token plus 6 core
cycles for the token's synchronization and the clock phase, 2 cycles in
which the start is issued and taken, and its line bound. The bound is the sum
of the terms of the Adak-DLE Specification, section 5.2, for that row of the
scene, taken from the reference model: every word fetched (F), 25 cycles of
fill (P), three cycles a group for the group and its two hazard stalls (G
and H), and 34 cycles for every primitive that hits the row, a hit-test
hold and a paint entry (L and K). W is 0, because the host touches no
memory during the trials. Over the 480 rows of the scene the bound is at
most 974 cycles, against a line of 2,773 core cycles at 8.696 ns and 2,484
at 9.708 ns at the shortest timing.

"Near its start" means a reset whose set comes before the end of the bound
and whose clear, with 9 cycles for the write to take effect, comes after
the start token. For such a row the rule is not applied, and the row keeps
the outcome that the run gave it before. The rule turns only unbound rows
into rows bound to drawn, so no earlier binding is weakened. The run also
requires that at least one row was bound by the rule, and that
LINE_CYCLES.MAX at the end lies within the largest bound. The rows are
judged by the same code in ``reset_token``, where the rule binds six more
rows (168 checks in place of 162).

7.2 Runs
--------

The access bench was built by the Verilator command of sign-off's coverage
build, without ``--coverage-line``, with the top and files of its
``[[extra_bench]]`` entry, the kit's cell, pad and SRAM models of that build
and two build jobs. Each run took ``+verilator+seed+1``, its own plusargs
and then the ``+period_ns=8.696`` that sign-off adds. The old bench is that
of 0a82a12. The results are given in the following table.

===========  =====  ==========  ======  ======  ==========  ====================================
RTL          Bench  Core clock  Result  Checks  Rows bound  Rows shown as CLEAR_COLOR
===========  =====  ==========  ======  ======  ==========  ====================================
``rtl/``     old    8.696       pass    875     241         35
``rtl/``     old    9.708       pass    875     241         35
``rtl/``     new    8.696       pass    921     284         35
``rtl/``     new    9.708       pass    921     284         35
B7's copy    old    8.696       pass    875     241         64
B7's copy    old    9.708       pass    875     241         64
B7's copy    new    8.696       FAIL    921     284         64, 29 of them bound to drawn
B7's copy    new    9.708       FAIL    921     284         64, 29 of them bound to drawn
===========  =====  ==========  ======  ======  ==========  ====================================

On ``rtl/`` the rule binds 43 rows to drawn at both periods, and each was
drawn. They are row v + 1 of the 14 sets near a token up to 6 cycles after
it, of the 25 clears near a token and of 4 of the holds over several lines.
LINE_CYCLES.MAX read 271. On the copy the run fails in exactly the 29 trials
in which B7 saw one more row as CLEAR_COLOR (6 sets near a token, 19 clears
near a token and 4 holds). The logs at 8.696 ns read as follows, ``rtl/``
first.

.. code-block:: text

   [241177099] set near a token: set -40.0, clear 29.0 core cycles from the token of row 3, rows 4 drawn (bound, finished before the set), 5 drawn (bound), 6 drawn (bound)
   [7694152749] 43 rows bound to drawn as finished before the bit rose, line bound at most 974, LINE_CYCLES.MAX 271
   BENCH PASS

   [192948919] BENCH FAIL row 4 is CLEAR_COLOR, expected drawn
   [313519369] BENCH FAIL row 9 is CLEAR_COLOR, expected drawn
   BENCH FAIL 29 failures in run engine_reset

7.3 Bad Inputs
--------------

The two checks of the rule were seen to fail at 8.696 ns on ``rtl/``, each
in a scratch copy of the bench. With the group and primitive terms set to 0
the largest bound is 93 cycles. Row 255, which a set 150 cycles after its
start token abandons, is then bound to drawn, and LINE_CYCLES.MAX exceeds
the bound. With a bound of 3,000 cycles and more no row is bound.

.. code-block:: text

   [6245585509] BENCH FAIL row 255 is CLEAR_COLOR, expected drawn
   [7694152749] BENCH FAIL LINE_CYCLES.MAX 271 of the scene within its largest line bound, 93 cycles

   [7694152749] BENCH FAIL a row finished before the bit rose was bound to drawn

7.4 Not Run
-----------

B8 ran ``engine_reset`` at seed 25 only and the other access runs at
8.696 ns alone. It did not run sign-off's bench, coverage or mutant checks,
the locked testbench, or a netlist. The ``soft_resets`` row stays pending,
since the bench change does not touch it.

8 The Locked soft_resets Run at 70 us
=====================================

The lock's testbench now holds ENGINE_RESET for 70 us in the ``k == 2``
case of ``soft_resets``, longer than two line periods, so the run no longer
depends on the phase of the reset against the tokens; its check is
unchanged. ``tb/`` holds that copy and the pending list is empty. With it
the run passed at seed 7 at 8.696 ns in sign-off's bench and gate-level
checks, in run B9 in the working checkout and in the release run W12, and
at 9.708 ns in the coverage check of B9, which runs the extra bench
(``runs/release_2_0.rst``, sections 9 and 10). Run B10 ran the binary that B9's bench check built from the RTL and this
testbench (commit 3c39e63), with sign-off's plusargs (``+verilator+seed+1
+test=soft_resets +seed=N +period_ns=P``), on seeds 1 to 9 at both periods.
All 18 runs pass; the count is the run's own note at its end, as in section
6.2.

====  =================  ===========  =================  ===========
Seed  8.696 ns           Clear lines  9.708 ns           Clear lines
====  =================  ===========  =================  ===========
1     pass               1            pass               1
2     pass               1            pass               1
3     pass               1            pass               1
4     pass               2            pass               2
5     pass               1            pass               1
6     pass               2            pass               2
7     pass               1            pass               1
8     pass               2            pass               3
9     pass               1            pass               1
====  =================  ===========  =================  ===========

No netlist was simulated at seeds other than 7.
