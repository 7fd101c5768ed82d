.. ============================================================================
.. release_2_0.rst  Layout and sign-off of the 115 MHz grade
.. ============================================================================

=======================================================
Release 2.0: Layout and Sign-off at 8.696 ns (R15-X5)
=======================================================

Release 2.0 runs clk_core at 8.696 ns. After the trial T1
(``runs/trial_2_0.rst``) the plan of specification section 2.5 was reviewed
(design review, section 5) and carried out in the layout scripts. Run R15
is ``make signoff`` on the working build at commit 4997c66, which holds the
RTL of 2.0 (the 1.3 line-start rule and the display-disable fix of
``runs/display_enable.rst``), the early clock of the ``irq`` register, the
BIST clock aim, the spare flops on the chains and the ECO's hold repair in
every mode. Its pictures were committed as "run S1". Run R16 repeated the
checks that R15's configuration had left wrong (crossings, power, ir,
coverage, mutants, gatesim, faults) at commit 472e60f on R15's layout,
with ``--only`` and an output folder of its own. Neither run is a release
run: R15 and R16 ran without ``--record`` and ``--release``.

1 The irq Output
================

At 8.696 ns the output budget of ``irq`` (20% of the period) leaves
8.696 - 0.30 - 1.74 - 4.51 = 2.15 ns from the ``clk_core`` pin to the core
side of the ``irq`` pad. The two pads stand about 3.3 mm apart, so the
clock or the data must cross the core inside that time. Three layouts of
the branch were measured, each at sign-off's extraction and the slow
corner.

=================================================  ==============  ===========
Branch to the ``irq`` register                     Register clock  Output slack
=================================================  ==============  ===========
Clock tree alone (T1, global route estimate)       about 2.5 ns    -0.819 ns
buf_8 repeaters every 450 um, plain wires          1.712 ns        -0.065 ns
buf_16 repeaters, double width and spacing, and a
flop of twice the drive (R15)                      1.444 ns        +0.170 ns
=================================================  ==============  ===========

In the second layout the seven repeaters took 0.15 to 0.22 ns each, and the
clock reached the register 1.2 ns after the pad. In the third the branch
leaves the tree at a net that the tree reaches at 1.181 ns and takes two
buf_16 stages (0.138 and 0.121 ns), and the flop drives the pad without
the inverters that repair had put there (clock to pad input 0.404 ns). Its
path, as sign-off reports it, is::

   output_setup/func/slow_1p08V_125C 0.17021 ns (at least 0),
   u_core.u_regs.irq$_DFF_PN0_/Q to irq

The register is listed under ``[[timing.offset]]`` in the sign-off
configuration, since it is clocked apart from the core registers for its
pin. The paths into it have over 5 ns to spare.

2 Other Causes and Fixes
========================

* The BIST clock pins aim at their port's functional clock pin. The worst
  BIST read from the BIST clock is +0.092 ns at the slow corner, at the list
  macro, whose BIST pin still arrives 0.82 ns after its functional pin
  (``make bist-clock``). At 9.708 ns on the 1.3 layout it was +0.703 ns.
* A scan input from a pad (``spi_io[3]`` into the write FIFO) missed shift
  hold by 0.197 ns at sign-off on the first routed layout, since the flow
  repairs shift hold only at the tree. The ECO on the routed database now
  buffers every register input under its hold margin in every mode (49
  inputs on R15's layout), and the worst hold is +0.052 ns at the fast
  corner.
* The spare flops are on the chains: 7,515 scan flops in four chains of
  1,877 to 1,880, flushed with 0 wrong bits. The flush's own count had left
  the spares out and first failed on R15 (fixed at dad918e).
* The line-finish request of the display disable is a new crossing into
  clk_pix, which R15's crossings check found unlisted; it is listed with its
  synchronizer, and R16's crossings check passes.
* R15's power check did not start, because its workload named a run that
  the design bench no longer has; R16 names the run at 8.696 ns.

3 Results
=========

The following table compares the 1.3 layout at 9.708 ns (run E6, whose
figures equal W9's) with the 2.0 layout at 8.696 ns (R15, and R16 for
power and drop). Slack is at sign-off, setup at the slow corner and hold at
the fast one.

===========================================  ==================  ==================
Figure                                       1.3 at 9.708 ns     2.0 at 8.696 ns
===========================================  ==================  ==================
Worst setup slack                            +0.313 ns (irq)     +0.170 ns (irq)
Worst setup slack inside the core            +0.558 ns           +0.326 ns
Total negative slack                         0                   0
Worst hold slack                             +0.054 ns           +0.052 ns
Cells at synthesis                           44,069              44,034
Registers                                    7,479               7,483
Placed cells                                 54,748              54,752
Cell area                                    918,349 um2         921,996 um2
Utilization (sign-off; own check)            49.7%; 50.7%        49.8%; 50.8%
Power, reference workload, typical           63.2 mW at 103 MHz  68.2 mW at 115 MHz
Clock tree power                             14.0 mW             16.1 mW
Wire length                                  3,811,049 um        3,871,417 um
Vias                                         397,619             398,521
DRC markers (release deck), LVS              0, 25 of 25         0, 25 of 25
Static IR drop, worst rail                   0.46%               0.53%
Worst grid piece against its current limit   24.5%               28.1%
Chip-select race margin, fast corner         0.491 ns            0.688 ns
BIST read from the BIST clock, worst         +0.703 ns           +0.092 ns
===========================================  ==================  ==================

Every other check of R15 and R16 passed: lock, design, size, structure,
placement, equivalence, antenna, grid, parasitics, electrical, slack (60
of 60), corners, exceptions, constraints, clocks, SDC, macros, routing,
RTL, DRC, LVS, goals (7 of 7, among them the core clock at 8.696 ns),
crossings (18 of 18), power, IR and faults (10 of 10). The own checks on
R15's layout passed: four-state netlist check, march test on the final
netlist at 8.696 ns (20 runs), scan flush, floorplan check, TM2.bR spacing
(0 violations), electromigration (with R16's currents), chip-select race,
BIST clock and SRAM read capture (416 bits). The pad list written from
R15's DEF equals that of the 1.3 layout in every row.

4 The Locked soft_resets Run at 40 us
=====================================

Until the lock changed (section 9), one check stood open, with three that
followed from it. The locked
testbench's ``soft_resets`` run asks for a line shown as CLEAR_COLOR after
a 40 us engine reset. Since release 1.3 a line start waits for the reset
and is drawn after it (Adak-DLE Interface Specification, section 10.4), so
the check fails on the seed of the design bench (seed 7) at both periods::

   BENCH FAIL a line that came due during a long engine reset shows the
   clear colour

The 1.3 bench had lengthened that reset to 70 us. Coverage and mutants are
judged only where every run passes, and the same check fails on the
synthesized and final netlists, so coverage, mutants and gatesim stood
open on the pending list with it, and runs R15 to W11 give release 2.0 no
coverage or mutant figure. The access bench's ``reset_token`` and ``engine_reset`` runs
cover the rule at both periods (``runs/bench_2_0.rst``).

R15's record check failed on the recorded 1.3 figures (the period among
them), as it must before a 2.0 record exists. The delay simulation, the
hand-off views and the kit's extra DRC rules were not run on R15.

5 Run W10 from a Clean Checkout
===============================

Run W10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit a9965db with an empty ``build/``, in 74 minutes of wall time. Its
final DEF equals R15's byte for byte (MD5 061c4a99...), and its GDS differs
in its bytes, which was not looked into further. The command ended::

   SIGNOFF OPEN adak_dle (not signed off): 25 passed; open: bench, coverage,
   mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, record

Every check passed with R15's and R16's figures, faults 10 of 10 and goals
7 of 7 among them, and the four open checks are those of section 4. Its 17
figures are written to ``runs/signoff.csv``. The lock was not applicable in
the clone, which holds no lock to compare; in the working checkout ``signoff
lock`` passes. Every own check passed on W10's layout. The run was not made
under ``--release``, which nothing open may pass.

The hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDF of each
corner, and one SDC a mode with clk_core at 8.696 ns) were written by ``make
handoff`` in W10's build at a9965db. On them run D6 simulated the final
netlist with each corner's SDF at 8.696 ns: the BIST clean and with stuck
bits, a display case, the workload's first eight lines, the engine reset
across a token, and scan shift and capture, all 25 runs passing
(``runs/delay_sim.rst``, section 12).

6 Run W11 under the Release Bars
================================

Run W11 applied the command's release bars to W10's layout:
``signoff run signoff/adak_dle.toml -j 8 --release`` with an output folder
of its own, in W10's build, with the checkout moved to commit f67e6a5,
whose changes after a9965db are documents and one comment of the sign-off
configuration. It took 60 minutes of wall time. Under ``--release`` a
pending row no longer holds a check open, so the verdict is FAIL::

   SIGNOFF FAIL adak_dle (not signed off): 26 passed; failed: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels

The four failed checks are exactly the pending rows of section 4, with the
same message from the ``soft_resets`` run at 8.696 ns. Every other check
passed its release bar with W10's figures (setup +0.170 ns, hold +0.052
ns, 44,034 cells at synthesis, 68.2 mW, DRC 0, LVS 25 of 25, goals 7 of 7,
faults 10 of 10, record 19 of 19). At a release of over 10,000 cells the
drc check leaves out the kit's extra rules, which run X4 takes on the same
GDS. The lock was not applicable in the clone, as in W10. W11 shows that
the release bars find nothing beyond the pending rows, so the release
waits only on the locked ``soft_resets`` run.

7 Run X4: The Kit's Extra DRC Rules, Not Finished
=================================================

X4 ran ``make drc-extra`` in W10's clone at a9965db, on W10's GDS, the 2.0
GDS, with an output folder of its own, beside runs W11, B5 to B8, D7 to D9
and three CI runs. The deck ran in parts on one core each. After 5 h 45 min
of wall time one part, the first of the extra rule sets, was still running
at 100% of a core, and the command had given no verdict when these records
were written. The run was then stopped with the machine's other work, so
the extra rules have no result on the 2.0 layout. On the 1.3 GDS the same
rules took 5 h 31 min (X3), beside less other work, so the run must start
well over six hours before its result is needed.

8 Run K1: Crossing Waivers of the SPI-Side Reset
================================================

The waiver that covered ``rst_n`` into the SCLK flops gave the reason "the
SPI-side reset is the pin itself, released while SCLK is stopped", and the
waiver of every other ``rst_n`` endpoint gave "released through two-flop
reset synchronizers". The interface (sections 3.3 and 10.2) lets a
transfer run while ``rst_n`` rises, so the first reason is false, and the
second also covered three SCLK synchronizers and the chip-select
synchronizer, none of which has a reset synchronizer. The configuration now
gives each group the reason that holds:

* The SPI target, the read request registers, the write side of the host
  FIFO and the three SCLK synchronizers (``u_bridge.u_sync_answer``,
  ``u_bridge.u_write_fifo.u_sync_rd_ptr``, ``u_clkrst.u_sync_core_ready``),
  scheme other: on the first SCLK edge after the release only
  ``count[0]``, ``command_high`` and ``shift`` can leave their reset
  values, the synchronizers sample levels still at their reset value, and
  the target drops the command at count 2, so nothing is written,
  requested or driven.
* The chip-select synchronizer ``u_clkrst.u_sync_cs``, scheme reset: a
  release inside a ``clk_core`` period can catch only its first stage, and
  ``cs_seen``, which it feeds, is held by the synchronized core reset until
  after that edge.
* ``u_clkrst.u_sync_rst_core`` and ``u_clkrst.u_sync_rst_pix``, scheme
  reset, with the reason of two-flop reset synchronizers.

K1 ran ``signoff run --only crossings -j 4`` with its own output folder on
the 2.0 layout rebuilt in the working checkout (final DEF equal to W10's,
MD5 061c4a99...), with the configuration of commit 53974c9. It passed 19
of 19 items. In the functional and BIST modes 98 ``rst_n`` endpoints take
the SPI-side entry, 2 the chip-select entry and 4 the reset synchronizers'
entry; in the shift mode all 1,063 take the test-mode entry. The two
entries of scheme other are printed as not verified, as the command does
for that scheme.

9 Run B9: Function Checks with the Locked 70 us Reset
=====================================================

The locked testbench now holds ENGINE_RESET for 70 us in the ``k == 2``
case of ``soft_resets``, longer than two line periods, so that a start is
always held over its own token; the check is unchanged. ``tb/`` holds the
lock's copy, and ``signoff/pending`` is empty. B9 ran ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` with its own output folder in the
working checkout, with the testbench and pending list of commit 3c39e63 (9
min)::

   PASS  bench        17 of 17 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 157 s
           note: lines: 99.5% by the design's own bench alone, which is
           what binds at a release
           note: branches: 98.4% by the design's own bench alone, which is
           what binds at a release
   PASS  mutants      2 of 2 items passed, 520 s
           note: all: 93.3% by the design's own bench alone, which is what
           binds at a release
           note: control: 75.0% by the design's own bench alone, which is
           what binds at a release

With the access bench, which counts outside a release, the same run gave
lines 99.8% (1,723 of 1,726), branches 99.1% (663 of 669), 30 of 30
mutants and 17 of 20 control mutants; the three survivors are 93, 95 and
104 of 2.0's draw.

10 Run W12: Release 2.0
=======================

Run W12 is ``make signoff SIGNOFF_FLAGS=--release`` (``TOOL_THREADS=8``,
``SIGNOFF_JOBS=8``) from a clean checkout of commit 53974c9 with an empty
``build/``, in 48 minutes of wall time, beside run X5 and CI. Its final DEF equals
W10's byte for byte (MD5 061c4a99...), and its GDS equals the GDS of the
working checkout's build in every record but the time stamps of the library
and its cells. The command ended::

   SIGNOFF PASS adak_dle: 30 passed; not applicable: lock, frozen, rebuilt,
   levels

Every figure equals W10's: setup +0.170 ns (``irq``), hold +0.052 ns,
44,034 cells at synthesis, 68.2 mW, IR 0.53%, DRC 0 markers, LVS 25 of 25,
goals 7 of 7, faults 10 of 10, record 19 of 19. The checks that stood open
before pass at their release bars:

===============================  ============================================
Check                            W12 (design bench alone, as at a release)
===============================  ============================================
bench                            17 of 17, ``soft_resets`` at seed 7 among them
coverage                         lines 99.5% (1,717 of 1,726), branches 98.4%
                                 (658 of 669)
mutants                          28 of 30 (93.3%), control 15 of 20 (75.0%)
gatesim                          24 of 24, the twelve runs on the synthesized
                                 and the final netlist
===============================  ============================================

The survivors are 7 and 28 among all mutants and 93, 95, 100, 104 and 105
among the control mutants, where the access bench, which a release does not
count, kills 7, 28, 100 and 105 (run B9). The mutant figures equal those of
1.2 (W8) and 1.3 (W9). Mutants 93, 95 and 104 of 2.0's draw are the
mutants named 93, 95 and 106 in ``tests/formal/mutants.toml`` (the same
line and the same instance), whose proofs ``make mutant-proofs`` runs. The
lock was not applicable in the clone, which holds no lock to compare; in
the working checkout ``signoff lock`` passes, with 0 of 7 locked files
changed. Every own check passed on W12's layout. At a release of over
10,000 cells the drc check leaves out the kit's extra rules, which run X5
takes on the same layout.

11 Run X5: The Kit's Extra DRC Rules on 2.0
===========================================

X5 ran ``make drc-extra`` in the working checkout, on the 2.0 layout built
there (final DEF equal to W10's and W12's, MD5 061c4a99...), with an output
folder of its own. Its GDS equals W12's in every record but the time
stamps of the library and its cells. The deck ran in parts on one core
each, beside W12, B9 to B11 and two CI runs, and the longest part took
about 4 h 10 min. The command ended::

   PASS  drc          3 of 3 items passed, 15428 s
           note: not counted: 804 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4,
           Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It ran 863 rules and density and found 0 violations in 4 h 17 min. The 804
Pad.fR markers are those of every release, where each bond pad meets its
I/O cell, which the command notes and does not count. X4, the first try on
W10's GDS, had been stopped after 5 h 45 min without a verdict (section 7).

