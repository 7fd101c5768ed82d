.. ============================================================================
.. release_1_2.rst  Runs of release 1.2
.. ============================================================================

Release 1.2: Background Colour and Shared Registers
===================================================

Release 1.1 sent the live CLEAR_COLOR to the line buffers and the pixel
FIFO, so a write while the display ran gave one line two backgrounds,
against the Adak-DLE Interface Specification, section 8.4. Release 1.2
samples the colour at each line token, which adds one 24-bit register to
the scanout read side (commit 92e82d5). The scanout bench's color test fails
on the 1.1 RTL (244,248 wrong clear words on seed 1) and passes on 1.2.

Run R12: The Sampled Colour Alone
---------------------------------

R12 built the layout of commit c7a5a31 in a working tree with the 1.1 flow
and outline, and ran ``make signoff`` without the release bars. A first
attempt was stopped by the kernel's memory limit during the power check,
while two runs of the extra DRC rules ran beside it, so the command was run
again alone with them. It passed every check but two::

   FAIL  goals        4 of 5 items passed
         fail synth_cells: 44676 (at most 44600)
   FAIL  record       18 of 19 items passed
         fail excepted_endpoints: 3830, recorded as 3782 (within 0.02)
   SIGNOFF FAIL adak_dle (not signed off): 28 passed; failed: goals, record

The register and its enable add about 50 cells, but the synthesis mapped
the whole design again and gave 240 more than 1.1 (44,436). The record
check failed on the endpoints under timing exceptions, 48 more than the
3,782 recorded for 1.1, which is twice the new registers. The 15 exceptions
are the same, and the cause was not traced further. Every own check passed
on R12's layout. Its figures beside W7's are given in the following table.

===============================  ============  ============
Figure                           W7 (1.1)      R12
===============================  ============  ============
Synthesized cells                44,436        44,676
Cell area after layout (um2)     942,760       935,810
Worst setup slack                +0.519 ns     +0.343 ns (``irq``)
Worst hold slack                 +0.070 ns     +0.077 ns
Power, reference workload        63.6 mW       64.5 mW
Scan flops                       7,678         7,702
===============================  ============  ============

Step A10: Registers Held Once
-----------------------------

The synthesis keeps every register of the source under its name, so that
the equivalence check can pair them, and builds registers that always equal
another one or a constant. Step A10 removed 224 such bits in the RTL
(Adak-DLE Specification, section 2.3). Because a single edit moves the
flat synthesis by up to several hundred cells, the step was also measured
over four seeds of the synthesis (run U3, a copy of the synthesis script
with only the seed changed, which is not part of the flow), with the
results in the following table (synthesis report, which counts the 22
supply pads and 11 macros that the goal leaves out).

====  ==========  ==========  ======
Seed  Before A10  After A10   Change
====  ==========  ==========  ======
0     44,709      44,122      -587
1     44,713      44,100      -613
2     44,533      44,281      -252
3     44,587      44,002      -585
====  ==========  ==========  ======

Seed 0 is the flow's. The mean saving is 510 cells and 13,550 um2, and
every seed ends under the goal.

The locked testbench and the access bench passed on the step's RTL with
99.5% of lines and 98.5% of branches, every unit bench passed, and the
march test on the RTL found each stuck bit in its own macro alone. The
mutant check, with both benches, killed 29 of 30 and 16 of 20. The draw
moved with the RTL, and its new survivor 28 holds the list collar's fail
flag at 0. No bench of the sign-off check injects a fault into a macro, but
the unit bench mbist_tb does, and it fails with that mutant applied by hand
(``list bit 31 stuck at 1: fail 00000000000, expected 00000000001``).

Run S4: Step A10 Merge by Merge
-------------------------------

S4 built the flow's flat synthesis again at each commit of step A10, from
c7a5a31 (the RTL of R12) to 5bff555, one after the other in a clone of its
own with ``make synth`` on four threads. Every count equals the one that
the specification gives in section 2.3, and the netlist of 5bff555 equals
W8's byte for byte. The figures are given in the following table, as the
synthesis report counts them and as the goal counts them without the 22
supply pads and 11 macros. The area is the synthesis estimate with its wire
load.

=======  ===================================  =========  ======  ======  =========
Commit   Group                                Registers  Report  Goal    Area (um2)
=======  ===================================  =========  ======  ======  =========
c7a5a31  start, CLEAR_COLOR sampled           7,702      44,709  44,676  2,966,655
985a977  BIST pin and check registers         7,542      44,640  44,607  2,960,723
925a3db  coverage lane 0's ramp position      7,513      45,119  45,086  2,960,765
01d7c01  hit bounds of the decode             7,499      44,249  44,216  2,956,289
4fd3cc7  port B write enables                 7,493      44,328  44,295  2,955,328
8f5b00a  bit 0 of each blend factor's triple  7,485      44,081  44,048  2,953,489
d16b9f6  high bits of R + 8                   7,481      44,281  44,248  2,955,577
5bff555  setup multiplier's first operand     7,478      44,122  44,089  2,951,648
=======  ===================================  =========  ======  ======  =========

The registers fall by the bits of each group, 224 in all, and the area by
15,007 um2. The cell count rises at two merges that remove registers, by
479 and by 200, which is the spread of the synthesis that U3 measured over
four seeds.

Run B2: Line Bound on the 1.2 RTL
---------------------------------

B2 built the line-bound unit bench at 09b2963, whose RTL is that of 64715c3,
with the simulator's options of ``make unit`` on two threads, and ran it
with seed 1. It passed its seven cases, and its closing lines give the
terms L and K of the bound (Adak-DLE Specification, section 5.2)::

   line primitive hold: 30.00 cycles a line, L 30
   paint entry spacing: 3.49 cycles a point with a new entry, 2.00 without, K 4
   7 cases
   BENCH PASS

The figures equal those that the record of the area recovery gives for the 1.1
RTL (a line every 30 cycles, a paint entry every 3.5), so the changes of 1.2
left them as they were. The case of 300 lines on one row (``line_run``) took
9,026 cycles against a bound of 9,932.

Run R13: The 1.2 RTL
--------------------

R13 built the layout of commit 5bff555, the RTL frozen for 1.2, in a working
tree with the 1.1 flow and outline, and ran ``make signoff`` with
``--record``, which wrote its figures to ``runs/signoff.csv``. Every check
of the command passed, and so did every own check::

   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adak_dle: 29 passed; not applicable: lock, frozen, rebuilt,
         levels, record

Its figures beside W7's and R12's are given in the following table.

===============================  ============  ============  ============
Figure                           W7 (1.1)      R12           R13
===============================  ============  ============  ============
Synthesized cells                44,436        44,676        44,089
Registers                        7,678         7,702         7,478
Cell area after layout (um2)     942,760       935,810       918,350
Utilization, core less keep-out  51.2%         51.0%         50.7%
Worst setup slack, internal      +0.519 ns     +0.751 ns     +0.558 ns
Worst setup slack, ``irq``       +0.570 ns     +0.343 ns     +0.313 ns
Worst hold slack                 +0.070 ns     +0.077 ns     +0.054 ns
Power, reference workload        63.6 mW       64.5 mW       63.2 mW
Wire length                      3.927 m       3.908 m       3.805 m
===============================  ============  ============  ============

The worst internal setup path still runs from the issue stage into the
coverage share's product at the slow corner. The worst hold is now inside
the BIST sequencer at the fast corner, from ``ctl_read`` into the shared
two-port read register (+0.054 ns), where the collars' own registers
used to stand. The ``irq`` output leads setup, as at R12. The scan chains
hold 1,868 to 1,871 flops, and the chip-select race margins are 1.352,
0.791 and 0.477 ns at slow, typical and fast. Power splits into 14.0 mW of
clock tree, 27.7 mW of registers, 2.5 mW of combinational logic, 3.6 mW of
macros and 15.4 mW of pads.

Run W8: Release 1.2
-------------------

W8 cloned commit 64715c3 into an empty folder and ran ``make signoff`` with
the release bars, as W7 did for 1.1. It rebuilt the layout of R13 (final
DEF equal, GDS equal but for its time stamps), took 54 minutes, and its
report ends as follows::

   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=44089 die_area_um2=8.2876e+06 cell_area_um2=9.1835e+05
            power_mw=63.235 period_ns=9.708 setup_slack_ns=0.31306
            hold_slack_ns=0.053794 bench_line_cycles=2038
   SIGNOFF PASS adak_dle: 30 passed; not applicable: lock, frozen, rebuilt,
            levels

Every own check passed on the same layout and netlist, with R13's figures.
A release counts the locked testbench alone, so coverage is 99.47% of lines
and 98.49% of branches, and the mutant check kills 28 of 30 and 15 of 20
(record of the mutant survivors). The hand-off views and the pictures were
written from R13's layout, which is W8's. The kit's extra DRC rules were
not run on the 1.2 GDS.

Run R14: Sign-off After the Release
-----------------------------------

R14 cloned commit 3ef2de5 into an empty folder and ran ``make signoff``
without the release bars, to judge the checks that were added after the
release on the layout of 1.2: the BIST clock own check, the four-state
bench with its reset values, the faults ``bist_clock_margin`` and
``unreset_irq``, and the access bench's five runs. The RTL and the layout
scripts are those of 64715c3, and the final DEF equals W8's byte for byte.
It took 55 minutes, beside the extra DRC run X2, and its report ends as
follows::

   PASS  coverage     3 of 3 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 1865 s
   PASS  drc          3 of 3 items passed, 2647 s
   PASS  lvs          25 of 25 items passed, 2668 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 30 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=44089 die_area_um2=8.2876e+06 cell_area_um2=9.1835e+05
            power_mw=63.235 period_ns=9.708 setup_slack_ns=0.31306
            hold_slack_ns=0.053794 ...
   SIGNOFF PASS adak_dle: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every figure equals W8's. With both benches, coverage is 99.82% of lines
and 99.10% of branches, and the mutant check kills 30 of 30 and 17 of 20
(survivors 93, 95 and 106, as in M3); the command's notes give 93.3% and
75.0% for the locked testbench alone, which binds at a release. Every own
check passed on the same layout and netlist, among them the BIST clock
check (worst +0.703 ns setup at slow, +1.428 ns hold at fast) and the
chip-select race (1.353, 0.793 and 0.491 ns at slow, typical and fast).
