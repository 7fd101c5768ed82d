.. ============================================================================
.. own_checks.rst  The project's own checks on layout F1
.. ============================================================================

Own Checks on the Final Layout
==============================

The project's own checks were run on layout F1 (commit f954b85) and on the
current power figures of sign-off run W2. Their results are listed in the
following table.

====================  ===========================================================  ======
Check                 Result                                                       Pass
====================  ===========================================================  ======
xprop-netlist         no unknown control output in 12,000 core cycles after a      yes
                      20 ns reset, synthesized netlist
march-netlist         all 11 macros pass over SPI; a stuck bit on port A and on    yes
                      port B of line buffer 1, lane 2 fails that macro alone
scan-shift            four chains of 2,441, 2,443, 2,441 and 2,444 flops flushed   yes
                      with spi_cs_n high, then low; 0 wrong bits
check_floorplan       placed design: square core 2,268.00 um, 50.2% over the       yes
                      core less the keep-out, keep-out and blockages held,
                      pins, macros and chains as planned
cs-race               chip-select reset assertion later than the last SCLK edge    yes
                      into the host FIFO plus hold: margin 0.849, 0.474 and
                      0.277 ns at slow, typical and fast
tm2-spacing           244 wide TopMetal2 parts, 0 TM2.bR violations                yes
em                    VDD worst piece at 32.9% of its DC limit, VSS at 27.7%;      yes
                      pads 16.2 and 20.8 mA at most against 1,120 mA
====================  ===========================================================  ======

The floorplan check traces scan chains through the placed DEF only. On the
routed DEF it stops at the hold buffers that repair put into the chains
and reports short chains, so the chains of the routed layout are measured
by the scan flush simulation instead. The electromigration check reads the
current files of W2, whose power comes from the workload run of the bench
with no cell delays, so glitch current is left out. The pad limit of
1,120 mA is the metal limit of the pad's 70 um TopMetal2 port from the
technology LEF; bond wire and clamp ratings are not in the kit's documents
and were not judged.
