.. ============================================================================
.. area_recovery.rst  Area recovery of release 1.1
.. ============================================================================

Area Recovery
=============

Release 1.0 synthesized to 52,540 cells flat (52,507 as sign-off counts
them), 1.7 times the planned 31,000. Release 1.1 had to reach 44,600 or
fewer without removing any function, with the busiest line of the reference
workload at 2,934 cycles or fewer. The plan (Adak-DLE Specification, section
2.1) came from run U1 and was reviewed before the RTL changed (Adak-DLE
Design Review, section 2). Each step was built alone on the frozen RTL, then
merged, and every figure below is the flow's flat synthesis
(``synth_results.txt``) with the locked testbench passing all 17 items.

1 Merges
--------

The groups of changes were merged on main in the order of the following
table.

==========================================================  ======  =========  ==========  ============
Merged                                                      Cells   Registers  Area (um2)  Busiest line
==========================================================  ======  =========  ==========  ============
Release 1.0, frozen RTL (c8e5875)                           52,540  9,769      3,125,687   2,032
Blend lanes' common state (A4), coverage lanes' common      50,587  9,230      3,086,732   2,032
group fields (42b5abe)
Fetch: A1 at four entries, A2, A7, repeated registers       47,166  8,574      3,026,027   2,043
(f35e770)
Bitmap unit, scanout, host path, register read (f2449ac)    46,531  8,144      3,001,225   2,043
A9 and setup fields narrowed, product whole (7bddb0e)       44,469  7,678      2,963,665   2,038
==========================================================  ======  =========  ==========  ============

The area column is the synthesis estimate with its wire load, larger than
the placed cell area. The late-rectangles case of the testbench stayed at
2,923 cycles in every row.

2 Steps Measured Alone
----------------------

The steps of the fetch unit were first built in turn on the frozen RTL, two
queue entries and two paint entries included, as given in the following
table.

=====================================================  ======  =========  ============
Step on the frozen RTL                                 Cells   Registers  Busiest line
=====================================================  ======  =========  ============
A1, span queue of two entries                          49,889  9,213      2,201
A2, one divider, 2 quotient bits a cycle               49,183  9,095      2,211
A3, open spans in fixed places with an age flag        48,939  9,096      2,211
A6, paint table of two entries                         48,401  8,960      2,211
A7, one open span                                      47,153  8,797      2,220
Repeated fetch registers dropped                       45,628  8,702      2,220
=====================================================  ======  =========  ============

The queue depth and the paint table were then chosen on that RTL from the
figures in the following table. The dense line is the fetch unit testbench's
line of overlapping 3-pixel points (``+test=workload``), whose deadline check
failed with two entries. The paint spacing comes from the line-bound bench.

=======  ======  ======  ============  ==========  =============
Entries  Paints  Cells   Busiest line  Dense line  Paint spacing
=======  ======  ======  ============  ==========  =============
2        2       45,628  2,220         3,994       7.0
3        2       47,543  -             3,168       -
4        2       48,126  2,043         2,822       7.0
3        4       48,203  2,043         3,168       3.5
4        4       48,823  2,043         2,822       3.5
5        4       49,043  2,043         2,818       3.5
=======  ======  ======  ============  ==========  =============

Four queue entries and four paint entries were taken: they keep short spans
and paint changes at the rate of 1.0 (2,806 cycles on the dense line), for
about 3,200 cells more than two and two.

The divider first took one quotient bit a cycle, which holds each line for
53 cycles. The testbench's render runs draw lists of about 90 lines on one
row and underran with it, so the divider takes two bits a cycle (10 cycles a
job, a line every 30 cycles, against 18 at 1.0). The shared setup product was
also built split over stages 2 and 3. That moved the setup unit's worst path
by 0.05 ns for 155 cells, so the split was taken out again.

Joining registers equal from reset (A5) was measured at -1,582 cells. The
equivalence check of the joined netlist against the RTL ended undecided
twice, after 900 s in the flow's own setting and after 1,444 s with the
reset named (405 registers without a partner), so A5 was not taken.

3 Checks
--------

After each merge the locked testbench, every unit bench and lint passed. The
setup unit was also run beside the frozen one in a scratch testbench outside
the repository, comparing every fill output, line result and divider job
over 14 seeds, with no difference. The line-bound bench (section 5.2 of the
specification) passes with L at 30 and K at 4.

A synthesis of equal function moves by a few hundred cells with small edits
(sharing the coverage offset cost 928 cells, loading the bitmap window every
cycle 535), so each step was also judged by its registers and area.

4 What Was Not Met or Not Checked
---------------------------------

The new survivors of the mutant run and the weaknesses found on the way
are listed in the README. The equivalence of the 1.1 netlist is shown by the
flow's check of the placed netlist and by sign-off, not by this record.

5 Power
-------

Sign-off's power check on the reference workload, at the typical corner with
the activity of the testbench's workload run, splits the power as in the
following table (W4 for 1.0, the release runs W6 and W7 for 1.1).

=============  ========  ========  ======
Part           1.0 (mW)  1.1 (mW)  Change
=============  ========  ========  ======
Clock tree     21.2      14.1      -33%
Registers      36.2      27.8      -23%
Combinational  2.7       2.6       -4%
Macros         3.6       3.6       0%
Pads           15.4      15.4      0%
Total          79.1      63.6      -20%
=============  ========  ========  ======

Nearly all of the saving is in the registers and the clock tree that drives
them, since 2,091 fewer flops (9,769 to 7,678) switch their clock pins every
cycle. The figures rest on a zero-delay activity, so glitch power is left
out, as the check notes.

6 Trial Layouts
---------------

Two layouts were routed on the 1.0 outline to judge the RTL before the
freeze, both with the spare cells and the ECO stage, and timed by sign-off
(``--only slack,electrical,clocks``). Both passed every item of the three
checks, as given in the following table.

======  ==========  =========  ==========  =============  ===============
Run     RTL         Setup      Hold        Cell area      Route markers
======  ==========  =========  ==========  =============  ===============
T2      f2449ac     +0.312 ns  +0.078 ns   982,450 um2    0 after the ECO
T3      7bddb0e     +0.199 ns  +0.090 ns   935,138 um2    0 after the ECO
======  ==========  =========  ==========  =============  ===============

The first ECO of T2 ended its detailed route with one Metal2 short, which
stopped extraction in the final report. The ECO stage now routes again until
no marker is left (flow/eco.tcl), and T2 and T3 were clean after one round.
T3's cell area sets the 1.1 outline (Adak-DLE Specification, section 8.1).
