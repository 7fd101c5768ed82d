.. ============================================================================
.. own_checks.rst  The project's own checks on the final layout
.. ============================================================================

Own Checks on the Final Layout
==============================

``make signoff`` runs the project's own checks after the sign-off command,
on the same final layout and on its netlist after the ECO. Their results in
run W3 (commit a7a0fd6) are listed in the following table. The release run
W4 (commit 0c49ff2) gave the same figures on the same layout, with the
20-case march test (record march_test) and the pad-order check added, both
passing.

====================  ===========================================================  ======
Check                 Result in W3                                                 Pass
====================  ===========================================================  ======
xprop-netlist         no unknown control output in 12,000 core cycles after a      yes
                      20 ns reset, final netlist
march-netlist         all 11 macros pass over SPI; stuck bits on port A and B of   yes
                      line buffer 1 lane 2 fail that macro alone (M1: every
                      macro and port, 20 runs)
scan-shift            four chains of 2,441, 2,443, 2,441 and 2,444 flops flushed   yes
                      with spi_cs_n high, then low; 0 wrong bits
check-floorplan-      square core 2,268.00 um and die 2,969.54 um, 51.1% over      yes
final                 the core less the keep-out, keep-out and blockages held,
                      pads, macros, routing layers and chains as planned
tm2-spacing           245 wide TopMetal2 parts, 0 TM2.bR violations                yes
em                    VDD worst piece at 31.9% of its DC limit, VSS at 28.6%;      yes
                      pads 21.2 mA at most against 1,120 mA
cs-race               chip-select reset later than the last SCLK edge into the     yes
                      host FIFO plus hold: margin 1.619, 0.944 and 0.582 ns at
                      slow, typical and fast
====================  ===========================================================  ======

The floorplan check now walks scan chains through the inverter pairs that
repair put on scan nets, and holds each chain to an even number of
inverters (14, 10, 16 and 20 in W3). The pad-order part of the check
(record pad_order_check) joined it after W3. The electromigration check
reads the current files of W3's IR analysis, whose power comes from the
workload run of the bench with no cell delays, so glitch current is left
out. The pad limit of 1,120 mA is the metal limit of the pad's 70 um
TopMetal2 port from the technology LEF; bond wire and clamp ratings are not
in the kit's documents and were not judged.

Seen to Fail
============

Each check was run once on a bad input and failed, as listed in the
following table. The inputs were made from the final layout and netlist of
W3 (or the identical ones of R10) and were not committed.

================  ===============================================  =========================================================
Check             Bad input                                        Result
================  ===============================================  =========================================================
xprop-netlist     final netlist with the reset of the horizontal   FAIL, lcd_hsync, irq, lcd_vsync and lcd_de unknown from
                  counter's bit 0 tied off                         core cycle 333
scan-shift        final netlist with one flop of chain 1 left      FAIL, chain 1 behaves as 2,442 flops (expected 2,443),
                  out of the scan path                             3,529 wrong bits
tm2-spacing       a GDS with a 6 um TopMetal2 line and a           FAIL, 1 TM2.bR violation, 4.000 um apart; the pair at
                  neighbour 4 um away over 100 um                  5 um beside it passes
em                W3's current files with every current times 4    FAIL, 231 pieces over their limits, worst 127.5% on VDD
cs-race           W3's layout with a margin of 1.0 ns asked        FAIL at typical (0.944 ns) and fast (0.582 ns)
march-netlist     swapped fail flags 9 and 10, a 1 s time-out,     FAIL in each (record march_test)
                  a missing netlist
pad order         lcd_r[2] and lcd_r[3] swapped in the DEF         FAIL, south side, pad 5 (record pad_order_check)
floorplan         a DEF without the SRAMs' VDDARRAY! connection    FAIL, supply pins off their net (at 3124e0a)          
================  ===============================================  =========================================================

One weakness was found on the way. The four-state check watches the
control outputs from the release of the reset on, and a register whose next
value comes from registers that are reset is known after one clock, whether
it is reset or not. With the reset of the ``irq`` register tied off, the
check still passed, so it shows an unreset register only where the register
feeds back on itself or stays unknown for a cycle at a sampled output.
