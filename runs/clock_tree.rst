.. ============================================================================
.. clock_tree.rst  Clock trees and the early SRAM branch
.. ============================================================================

Clock Trees and SRAM Branch
===========================

The first clock-tree runs built one tree from each clock source. With
about 10,500 clk_core sinks behind the test clock muxes and five clock
gates, the builder gave 5.2 to 5.7 ns of insertion and 45 to 65 levels
(run C1), and hold repair after the tree stopped at -6.95 ns. Hooking the
SRAM branches at the sinks instead (C2) left a 1 pF net on the pad with a
2.7 ns slew.

The fix was to build separate trees below the clock pad, the two test
clock muxes and the five clock gates (about 1 to 1.5 ns each), and then to
hook each gate, mux input and SRAM clock pin to an earlier net of its tree
with one buffer, in two correcting rounds. The SRAM clocks are aimed 0.5 ns
ahead of the mean register arrival, because the SRAM inputs need 0.85 to
1.0 ns of hold at the slow corner against a register clock-to-output of
0.35 to 0.4 ns, and the SRAM read paths have over 1 ns of setup to spare.
The runs are summarized in the following table; figures are the flow's own
after the tree and after global routing, and the sign-off timer's after
detailed routing (``signoff run --only slack,electrical``).

=====  ====================================  ===============  ==========  ================
Run    Change                                Tree WNS / hold  GRT WNS     Sign-off setup /
                                             (ns)             (ns)        hold (ns)
=====  ====================================  ===============  ==========  ================
C1     SRAM latency by skew target           -2.60 / -6.95    stopped     not run
C2     branches hooked at the sinks          -1.49 / n/a      stopped     not run
R5     separate trees, first full pass       -0.022 / +0.095  overflow 1  +0.142 / +0.028
R7     one branch per macro                  -0.126 / +0.100  +0.143      +0.095 / -0.105
R8     test mux inputs aimed 0.3 ns later    -0.110 / +0.100  +0.161      +0.137 / +0.023
R9     RTL at cd80a57, rerun from synthesis  +0.035 / +0.100  +0.261      +0.220 / -0.003
=====  ====================================  ===============  ==========  ================

R9 reached the GDS with 26,828 router violations cleared to 0 and no
antenna violation. The SRAM lead came out at 0.21 to 1.26 ns against the
0.5 ns aim, and hold repair at a 0.1 ns margin covers the rest. The one
hold miss of R9 (3 ps) is a test-mode path into a synchronizer's first
stage: the flow repairs hold only in its own mode, so test-mode hold is
left to a repair pass of its own.

The SPI inputs, which missed setup by 1.885 ns with ideal clocks (a 10 ns
transition from the buf_4 driver into the 10 pF on the bidirectional pads),
met it once the clock tree gave the SPI clock its real latency: +0.68 ns in
the flow after the tree and +0.245 ns by the sign-off timer in R8.
