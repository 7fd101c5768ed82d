.. ============================================================================
.. closure.rst  Closure of the W2 failures at their causes
.. ============================================================================

Closure of the W2 Failures
==========================

Sign-off run W2 on layout F1 failed three classes that the ECO of E1 had
closed only on the routed database: DRC at a power-grid seam, the clock-pin
slew of two line-buffer SRAMs, and fast-corner hold into one SRAM's
``B_DIN``. Each was fixed in the script where it arose, and the layout was
rebuilt from synthesis (R10, in the working tree of 7f0c279 with the flow
changes of b465b77) and then from a clean checkout by ``make signoff``
(W3). The figures before and after are given in the following table.

==========================  ==========================  ===============================
Item                        W2 (layout F1)              After
==========================  ==========================  ===============================
DRC at the grid seam        TV1.a 8, TV1.b 34, M5.b 1   see W3 in signoff_runs
Router's own markers        36 TopVia1 cuts, 1 Metal5   0 (R10, last router iteration)
SRAM clock-pin slew         0.657 ns (limit 0.595 ns)   electrical passes before the
                                                        ECO (R10); worst 0.232 ns at
                                                        global route
Hold, fast corner           -0.0189 ns, 2 endpoints     +0.0432 ns before the ECO,
                                                        +0.0393 ns after it (R10)
Setup, slow corner          +0.195 ns                   +0.145 ns (R10)
==========================  ==========================  ===============================

1 DRC at the Grid Seam
======================

W2's DRC report placed all 43 markers at x = 2,421.6 to 2,422.7 um::

   fail rule/M5.b: 1 at (2422.24, 945.32)
   fail rule/TV1.a: 8 at (2421.75, 1307.78) and 7 more
   fail rule/TV1.b: 34 at (2422.17, 408.02) and 33 more

The GDS of E1 showed the cause. A TopMetal1 strap of the core grid ran from
x = 2,417.4 to 2,423.4 um, across the east edge of the line-buffer macros
at 2,418.83 um. The macro grid extends its Metal5 straps to any TopMetal1
strap that crosses them and puts TopVia1 arrays there, so its arrays, cut
at the strap's edge, stood beside the via stacks that the core grid drops
from the same strap to the Metal1 rails just outside the macro. The fixed
offset of 20 um had happened to clear every macro edge of the earlier
outline (R9).

``flow/pdn.tcl`` now finds the macros by query and derives the offsets:
the TopMetal1 offset from every macro's east and west edges, the TopMetal2
offset from the north and south edges of the turned list macro, whose grid
reaches TopMetal2. Of all offsets in 0.1 um steps it takes the one whose
nearest strap side stands farthest from any edge, and it stops the flow if
that is under 2 um. On this outline it gave::

   [INFO FLW-0923] TopMetal1 strap offset 24.1 um, 2.66 um clear of 22 macro edges
   [INFO FLW-0923] TopMetal2 strap offset 5.6 um, 13.64 um clear of 2 macro edges

The nearest strap to the edge at 2,418.83 um now runs from 2,421.5 to
2,427.5 um, read back from the database after the grid was built.

2 SRAM Clock-Pin Slew
=====================

The early SRAM branches of ``flow/post_cts.tcl`` tap the tree net whose
arrival best fits a clock 0.5 ns ahead of the registers. Those nets lie near
the root, often over a millimetre from the macro, and the single branch
buffer beside the tap drove the whole wire: 0.657 ns of slew at the clock
pins of two line-buffer SRAMs in W2, against their 0.595 ns limit. E1 had
split two of these wires by hand.

A branch to a macro now gets repeaters (``sg13g2_buf_8``) spaced evenly on
the line to its pins whenever it is longer than 450 um, and the tap choice
counts one branch delay a stage, scaled by what the instance's last branch
measured, over three correcting rounds. Clock gates and test muxes keep a
single buffer: repeaters there made their branches up to 0.33 ns later, and
the gated trees below them fell further behind the pad's tree. The mean
clock arrivals after the tree in the two trials (C3 with every branch
repeated, R10 with the gates' branches left single) are given in the
following table, at the slow corner with placement parasitics.

===================  ===========  ===========
Registers behind     C3 (ns)      R10 (ns)
===================  ===========  ===========
the pad's tree       2.209        2.209
lane 0 gate          2.476        2.263
lane 1 gate          2.972        2.698
lane 2 gate          2.412        2.198
lane 3 gate          2.559        2.283
BIST gate            3.042        2.818
===================  ===========  ===========

Lane 1's gated tree stays 0.49 ns behind the pad's: its branch already taps
the earliest tree net within reach, and its own tree is 1.7 ns deep. Setup
and hold close with that skew (section 3). At global
route the SRAM clock pins read at most 0.232 ns of slew at the slow corner,
and the sign-off electrical check passed on the routed layout before the
ECO.

3 Hold into the SRAM Inputs
===========================

W2's one hold miss was at the fast corner in the functional mode::

   fail hold/func/fast_1p32V_m40C: -0.018897 ns, u_core.g_lane[2].u_blend.
        wr_data[0] to u_core.u_linebuf.u_lb_1_2.u_macro/B_DIN[0];
        2 of 20864 endpoints miss

The flow repairs hold after the tree and again at global route, at both
corners, with a margin of 0.1 ns. That endpoint's SRAM clock came over one
of the long single-buffer branches of section 2, whose wire the global-route
estimate reads short and whose slew sets the SRAM's hold requirement (0.98 ns
at a 0.107 ns clock slew and 1.00 ns at 0.192 ns, slow corner, rising further
beyond). Sign-off thus saw the clock later and the requirement higher than
the repair had. With the repeated branches the same kind of endpoint reads
+0.0465 ns at sign-off before the ECO (lane 2 ``wr_data[27]`` to
``u_lb_1_2`` ``B_DIN``), and the worst hold of the routed layout is
+0.0432 ns, at a BIST address pin of ``u_lb_0_1``. The 0.1 ns margin of the
repair was kept.

The ECO stage stays as the last stage of the layout. It now times each
sign-off mode with the constraints read after extraction, repairs SRAM
clock pins over 0.45 ns of slew and SRAM inputs under 0.07 ns of hold in its
own extraction, and in R10 found no clock pin and 24 BIST inputs of
``u_lb_0_1`` and the bitmap banks, which it delayed. Its extraction reads
hold on these pins 5 to 30 ps above sign-off, so the worst hold after it,
+0.0393 ns at ``u_lb_0_1`` ``B_BIST_ADDR[5]``, is a pin that it did not
touch.

4 What Was Not Changed
======================

The RTL, the outline, the floorplan and the repair margins are those of W2.
The global route of R10 ended with an overflow of 4 tracks (3 on Metal2,
1 on Metal4, the tightest area at (878, 1382) um beside the list macro),
which the detailed router cleared: its last iteration reported no
violation.
