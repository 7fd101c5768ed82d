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

The own checks on the 1.1 layout, in the release runs W6 (commit 1a44fe5)
and W7 (commit 64dd032), which built the same layout, are listed in the
following table.

====================  ===========================================================  ======
Check                 Result in W6 and W7                                          Pass
====================  ===========================================================  ======
xprop-netlist         no unknown control output in 12,000 core cycles after a      yes
                      20 ns reset, final netlist
march-netlist         all 11 macros pass over SPI, each stuck bit fails its own    yes
                      macro alone on each port (20 runs), BIST_DONE after 10,256
                      core cycles
scan-shift            four chains of 1,918, 1,920, 1,919 and 1,921 flops flushed   yes
                      with spi_cs_n high, then low; 0 wrong bits; the 8 spare
                      scan flops left out of the count
check-floorplan-      square core 2,177.28 um and die 2,878.82 um, 51.2% over      yes
final                 the core less the keep-out, 328 spare cells tied, pads in
                      the order of section 7, chains with 20, 12, 8 and 16
                      inverters
tm2-spacing           243 wide TopMetal2 parts, 0 TM2.bR violations                yes
em                    VDD worst piece at 29.9% of its DC limit, VSS at 19.0%;      yes
                      pads 16.4 mA at most against 1,120 mA
cs-race               margin 1.073, 0.617 and 0.372 ns at slow, typical and fast   yes
====================  ===========================================================  ======

The chip-select margin at the fast corner fell from 0.582 ns at 1.0 to
0.372 ns with the changed host bridge and layout. The cause was not traced
further. It is still positive at every corner, which is the check's bar.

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

Each check was first run once by hand on a bad input and failed, as listed
in the following table. The inputs were made from the final layout and
netlist of W3 (or the identical ones of R10) and were not committed.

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
The bench was changed after release 1.2 to close this (section Reset
Values With the Clocks Stopped).

Faults of the Sign-off Run
--------------------------

These cases now run as ``[[fault]]`` entries of ``signoff/adak_dle.toml``,
so the ``faults`` check of every whole sign-off run plants them again. A
script in ``tests/faults/`` writes the damaged file over the built one in
the fault's copy of the project, and the own check then runs on it with its
input named relative to the checkout (``CHECK_NETLIST``, ``CHECK_DEF``,
``CHECK_GDS``), which keeps make from remaking the layout. The sign-off
command runs the same command on an undamaged copy first, and the fault
counts only if that run passes and the damaged one fails with the message
given. The faults are listed in the following table.

==================  =========================================  ==============================  ==============================================
Fault               Damaged input                              Command                         Message
==================  =========================================  ==============================  ==============================================
unreset_counter     final netlist, reset of ``h[0]`` of the    ``make xprop-netlist``          ``xprop: lcd_hsync is x at``
                    panel timing tied high
short_scan_chain    final netlist, one flop of chain 1 left    ``make scan-shift``             ``scan: chain 1 behaves as``
                    out, ten flops from the scan output
swapped_fail_flags  final netlist, status readers of fail      ``make march-netlist``,         ``march: fail flags 0x400, expected 0x200``
                    flags 9 and 10 swapped                     case ``stuck_9a`` only
tm2_gap             final GDS, a 6 um TopMetal2 line and a     ``make tm2-spacing``            ``4.000 um apart``
                    2 um line 4 um away over 100 um, placed
                    beyond the die
swapped_pads        final DEF, pads and bond pads of           ``check_pad_order.py`` alone    ``south side, pad 5 from the west: the
                    ``lcd_r[2]`` and ``lcd_r[3]`` swapped                                      specification has lcd_r[2], the layout
                                                                                               lcd_r[3]``
open_array_supply   final DEF without ``( * VDDARRAY! )``      ``make check-floorplan-final``  ``FAIL  every supply pin is on a supply net``
cs_race_margin      2.0 ns of margin asked                     ``make cs-race``, fast corner   ``FAIL  fast: chip select resets the transfer
                                                               only                            before the last SPI edge is taken``
==================  =========================================  ==============================  ==============================================

Run F1 (commit 3a926d0, ``signoff run signoff/adak_dle.toml --only faults
-j 4 --out build/signoff_faults``) caught all seven in 82 s, on the build
of W4's layout. Its summary line and three items of its ``report.json``
(name, status and text) are shown below::

    PASS  faults       7 of 7 items passed, 82 s
    short_scan_chain    pass  the command exited with 2 and printed 'scan: chain 1 behaves as'
    swapped_fail_flags  pass  the command exited with 2 and printed 'march: fail flags 0x400, expected 0x200'
    open_array_supply   pass  the command exited with 2 and printed 'FAIL  every supply pin is on a supply net'

The times of F1 are listed in the following table, in seconds. Each fault
also copies the project and its named built files, which took most of the
82 s.

==================  =====  ==============  ===============
Fault               Build  Damaged check   Undamaged check
==================  =====  ==============  ===============
unreset_counter     1      7               5
short_scan_chain    2      5               4
swapped_fail_flags  1      6               7
tm2_gap             2      12              10
swapped_pads        5      9               6
open_array_supply   0      6               14
cs_race_margin      1      3               3
==================  =====  ==============  ===============

Every own check was also run once by hand on the same build, with its
input named as in the faults, and the results are listed in the following
table. The electromigration check failed there, because the current files
in ``build/signoff/adak_dle/ir`` come from the last whole sign-off run,
made on ``build/release/adak_dle.def`` at 18:10, while the final DEF was
written again by the ECO at 20:13. It is judged again by the next whole
run, which writes both.

=====================  ==========================================================  ===========
Check                  Result                                                      Seconds
=====================  ==========================================================  ===========
xprop-netlist          PASS, no unknown control output                             5
march-netlist          PASS, 20 runs, each stuck bit fails its own macro alone     34
scan-shift             PASS, four chains, 0 wrong bits                             4
check-floorplan-final  PASS, floorplan check and pad order                         13
tm2-spacing            PASS, 245 wide TopMetal2 parts, 0 violations                10
cs-race                PASS, margin 3.588, 2.077 and 1.245 ns at slow, typical     8
                       and fast, hand-off parasitics held as built
em                     FAIL, 8,942 VDD and 8,902 VSS current pieces lie on no      69
                       supply shape of the final DEF, worst piece 32.9% of its
                       limit
=====================  ==========================================================  ===========

Two cases differ from the hand runs. The chip-select fault asks 2.0 ns
instead of 1.0 ns, because the fast corner now gives 1.245 ns (slow
3.588 ns, typical 2.077 ns) where W3 gave 0.582 ns. Note that these figures
come from the hand-off parasitics of 17:51, which are older than the final
database of 20:13 that the check reads beside them. The fault holds them
with ``make -o``, because their rule would rebuild the layout in the copy,
and the figures should be taken again once the hand-off views are rebuilt.
The march fault runs the one case that shows the swap. The time-out and the
missing netlist of the hand runs are not planted, since a check that stops
on them has not judged the design, and the sign-off command counts such a
stop as no catch.

The electromigration check is not planted. It reads the current files that
the IR check of the sign-off run writes into its own run folder, and a
fault's copy holds only the report of a run folder. The project cannot
write those files itself without repeating the IR check, so an undamaged
copy has nothing to pass on, and the case stays a hand run.

BIST Clock Check
================

``make bist-clock`` joined the own checks after release 1.2. It takes each
BIST read path of the macros again from the arrival of the macro's BIST
clock pin, which the kit's Liberty does not time (record delay_sim, section
8). On the 1.2 layout its worst figures are +0.703 ns setup at slow (the
display-list macro) and +1.428 ns hold at fast. Its fault, in the following
table, asks 1.0 ns.

==================  =========================================  ==============================  ==============================================
Fault               Damaged input                              Command                         Message
==================  =========================================  ==============================  ==============================================
bist_clock_margin   1.0 ns of margin asked                     ``make bist-clock``             ``FAIL  slow: a BIST read misses the margin``
==================  =========================================  ==============================  ==============================================

Run F2 (``signoff run signoff/adak_dle.toml --only faults --out
build/so_faults``, on the 1.2 layout rebuilt from the routed database)
caught all eight faults in 35 s::

    PASS  faults       8 of 8 items passed, 35 s
    bist_clock_margin  pass  the command exited with 2 and printed 'FAIL  slow: a BIST read misses the margin'

By hand, the script also failed on a report cut after two of the 19 macro
ports (``FAIL  fast: 2 macro ports in ..., 19 expected``).

Reset Values With the Clocks Stopped
====================================

The four-state check used to watch the control outputs from the release of
the reset on, so it missed a register without a reset whose next value
comes from registers that are reset: one clock edge makes it known. With
the reset of the ``irq`` register tied off, the check passed.

The interface asserts every reset without a clock edge (Adak-DLE Interface
Specification, section 10.2) and gives the pins' values while ``rst_n`` is
low (section 2). The bench (``tests/xprop_tb.sv``) now starts with both
clocks held low, asserts ``rst_n`` 5 ns in, and 10 ns later compares every
output with those values: ``irq``, ``lcd_de`` and the colours at 0, the syncs
at 1, ``lcd_pclk`` equal to ``clk_pix`` and ``spi_io`` released. It does the
same after 20 ns more with both clocks running, then releases the reset and
goes on as before. An unreset register in a path to a pin now stays unknown
at the first comparison.

The case is planted as a fault of its own, in the following table.

==================  =========================================  ==============================  ==============================================
Fault               Damaged input                              Command                         Message
==================  =========================================  ==============================  ==============================================
unreset_irq         final netlist, reset of the ``irq``        ``make xprop-netlist``          ``xprop: irq with the clocks stopped is x at``
                    register tied high
==================  =========================================  ==============================  ==============================================

On the 1.2 layout (final DEF equal to W8's) the RTL and the final netlist
both pass. With the damaged netlist the check fails at 15 ns; the bench of
before passes the same netlist. The ``unreset_counter`` fault still fails
with its message, at core cycle 328 after the release. Run F3
(``signoff run signoff/adak_dle.toml --only faults --out build/so_faults``)
caught all nine faults in 30 s::

    PASS  faults       9 of 9 items passed, 30 s

The check still cannot see an unreset register that reaches no pin within
the 12,000 sampled core cycles, or one whose unknown value is masked by a
reset register at every output it reaches.
