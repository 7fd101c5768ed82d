.. ============================================================================
.. delay_sim.rst  Final netlist simulated with layout delays
.. ============================================================================

Delay Simulation of the Final Netlist (D1)
==========================================

Every earlier netlist simulation of Adak-DLE was zero-delay. Run D1 wrote an
SDF file for each corner from the final layout of release 1.2 and ran the
post-ECO netlist with it, driven at the pins at full speed. The fast and
typical corners passed. The slow corner failed, because the hand-off SPEF of
that corner held 2.5 times the wire capacitance that sign-off extracts, and
with it the layout missed 103 MHz by 6.5 ns. The hand-off extraction was
then changed to sign-off's rules, and run D2 passed at all three corners
(section 7). Run D3 added a scan shift and a capture pulse, which need an SDF
of the test mode of their own (section 9). Run D4 added the reference
workload, with blending, bitmap texels and antialiased coverage, compared
pixel for pixel with the reference model (section 10). Run D5 added a case
of release 1.3, a short engine reset across a line token, which fails on the
1.2 views and passes on the 1.3 views at every corner (section 11).

1 Method
========

The final database, DEF, GDS and netlist of release 1.2 (the layout of R13
and W8) were copied into the build folder at the flow's own paths rather
than rebuilt. ``make handoff`` then ran with ``-o`` on the final DEF and
GDS, so that the layout was not remade, and with 4 threads. Each corner's
session of ``flow/write_views.tcl`` now also writes
``build/handoff/adak_dle_<corner>.sdf`` after the timing model, from that
corner's Liberty and its own extracted SPEF. The netlist, Liberty, SPEF and
LEF files that it wrote again are byte for byte those of the release.

``make delay-sim`` runs ``scripts/delay_sim.py`` on the logic netlist
``build/handoff/adak_dle.v`` with the kit's cell, pad and SRAM models, their
specify blocks in force. The simulator reads the SDF itself and evaluates the
models' timing checks, and ``tools/README.rst`` describes what it does and
what it leaves out. Slow and typical runs take the maximum delays of their
file, and fast runs the minimum. The bench ``tests/delay_sim_tb.sv`` drives
``clk_core`` at 9.708 ns, ``clk_pix`` at 30.03 ns and a quad-SPI host at
33.33 ns, starts the clocks after 200 ns so that no check fires on the
unknown start, and fails on an unknown output, a wrong result, SPI read data
later than 18.3 ns after its SCLK edge, or a panel output that changes more
than 16.5 ns after the rising edge of ``lcd_pclk`` at its pin. The host sends
data 13 ns after each SCLK edge at the slow corner, 6.5 ns at typical and on
the edge itself at the fast corner.

The bench runs four cases:

* ``clean`` runs the BIST over SPI as in the Adak-DLE Test Modes, section
  4.1. Every fail flag must be 0, and BIST_DONE must rise 10,240 to 80,000
  core cycles after the START write.
* ``stuck_2a`` and ``stuck_9b`` do the same with ``A_DOUT[63]`` of bitmap
  bank 1 held at 1, or ``B_DOUT[7]`` of line buffer 1 lane 2 held at 0. That
  macro's flag alone must be set.
* ``display`` writes six list words (an opaque rectangle from x = 16 to 47 on
  lines 0 to 3) and six bitmap words and reads them back, writes
  CLEAR_COLOR, enables the display and samples lines 523, 524, 0 and 1 at
  each rising edge of ``lcd_pclk``. Sync and ``lcd_de`` widths and spacing,
  and every pixel of lines 0 and 1, must match, and UNDERRUN and HOST_ERR
  must stay 0.

Any timing check violation fails the run, except three kinds that occur by
design: every check of a synchronizer's first stage, setup and hold of the
head register of each dual-clock FIFO, which loads the next slot every cycle
and is used only after the synchronized pointer has passed it, and recovery
and removal of the reset synchronizers. The script also makes two changes to
what it simulates. It leaves out the checks on the scan data and enable pins
and those of the lockup latches, because the kit's flop models check them at
any level of ``SCE`` while functional timing has none there (a first typical
run failed on the scan input of ``u_fetch.paint_table[0][4]``, fed by a lockup
latch). It also gives the macros' BIST clock pins the access time of their
functional clock, since the kit's Liberty has no arc from them to the read
data and the model would otherwise read 1 ns after the clock.

2 SDF Files
===========

The script compares a few arcs of the three files before it runs, and fails
if a faster corner is not faster on every one. The figures, rise values in
ns, are given in the following table.

==========================================  =====  =====  =====
Arc                                         slow   typ    fast
==========================================  =====  =====  =====
``u_pad_clk_core`` pad to core              0.186  0.126  0.083
``clock_lead_5``, a core clock buffer       0.279  0.160  0.094
``u_list_ram`` ``A_CLK`` to ``A_DOUT[0]``   7.325  4.369  2.684
``u_lb_0_0`` ``B_CLK`` to ``B_DOUT[0]``     5.435  3.137  1.963
``u_mbist.check_2p_d1`` clock to output     0.375  0.228  0.149
==========================================  =====  =====  =====

All 51,879 cells of each file were found in the netlist. Of 141,103 wire
delays, 44 found no net, 38 of them those to the bond pads, which the logic
netlist leaves out.

3 Results
=========

``make delay-sim DELAY_CORNERS="slow typ fast"`` with the hand-off SDF gave
the results in the following table. Violations are those that fail the run,
and the next column counts those that occur by design. The delay ranges are
measured at the pins from the launching edge.

======  ========  ======  ===========  ==========  =========  ============  ============  ========
Corner  Case      Result  BIST cycles  Violations  By design  SPI out (ns)  Panel (ns)    Time (s)
======  ========  ======  ===========  ==========  =========  ============  ============  ========
slow    clean     FAIL    10,256       7,679       2          4.10-7.80     -             16
slow    stuck_2a  FAIL    10,256       7,679       2          4.10-7.80     -             20
slow    stuck_9b  FAIL    10,256       7,679       2          4.10-7.80     -             15
slow    display   FAIL    -            115         15         4.10-7.80     2.49-4.01     9
typ     clean     pass    10,256       0           0          2.48-4.65     -             16
typ     stuck_2a  pass    10,256       0           0          2.48-4.65     -             15
typ     stuck_9b  pass    10,256       0           0          2.48-4.65     -             19
typ     display   pass    -            0           2          2.48-4.65     1.37-2.34     10
fast    clean     pass    10,256       0           0          1.49-2.99     -             15
fast    stuck_2a  pass    10,256       0           0          1.49-2.99     -             13
fast    stuck_9b  pass    10,256       0           0          1.49-2.99     -             14
fast    display   pass    -            0           3          1.49-2.99     0.80-1.43     10
======  ========  ======  ===========  ==========  =========  ============  ============  ========

The 12 runs took 65 s, three at a time on one simulation thread each. At
typical and fast every macro passed clean and each stuck bit set its own flag
alone. BIST_DONE rose 10,256 core cycles after the START write in every run,
as in the zero-delay march test. The displayed lines matched pixel for pixel.

4 Slow Corner
=============

At the slow corner the BIST reported flags ``0x7f5`` in all three cases,
clean included, and the bench ended as follows::

   delay: FAULT at 107718.700 ns: fail flags 0x7f5, expected 0x000
   delay: FAULT at 107718.700 ns: STATUS.BIST_FAIL is 1, expected 0

The 7,679 violations are all setup violations in the BIST collars, 4,608 at
``u_collar_lb_1_0.b_dout_q``, 2,046 at the fail flag of ``u_collar_bmp_0``,
1,023 at that of ``u_collar_list`` and 2 at ``u_collar_lb_0_0.b_dout_q``. In
the display case, 99 setup violations at the inputs of ``u_lb_1_3``, 2 at
those of ``u_lb_1_1``, 13 in the blend stages of the lanes and one in the
pixel FIFO's storage led to unknown green bits on the panel from 73.8 us on.

A timing session of the layout tool on the final database, with the slow
Liberty, the same SPEF and the constraints of each mode, confirms the
failures. Its worst endpoint is the fail flag of ``u_collar_lb_1_2``. The two
parasitic files are compared in the following table.

=========================================  =============  =================
Figure                                     Hand-off SPEF  Sign-off SPEF
=========================================  =============  =================
Extraction rules                           kit's maximum  platform's, x1.12
Total wire capacitance                     1,419 pF       573 pF
``net15749`` (1,028 um)                    0.403 pF       0.161 pF
Worst setup slack, func and bist           -6.495 ns      +0.313 ns
Total negative setup slack                 -751 ns        0
Slack at ``u_collar_lb_1_0.b_dout_q[3]``   -1.059 ns      +3.441 ns
=========================================  =============  =================

The sign-off figure matches W8 (+0.313 ns), so the session times like
sign-off, and the difference lies in the parasitics alone. An SDF written in
the same way from the sign-off SPEF passed all four slow cases, with no
violation beyond the 30 by design in the display case. The results before and
after the change of parasitics are given in the following table.

========  =================================  =================================
Case      Hand-off SPEF                      Sign-off SPEF
========  =================================  =================================
clean     FAIL, flags 0x7f5, 7,679 checks    pass, 0 checks
stuck_2a  FAIL, flags 0x7f5, 7,679 checks    pass, flag 2 alone
stuck_9b  FAIL, flags 0x7f5, 7,679 checks    pass, flag 9 alone
display   FAIL, unknown pixels, 115 checks   pass, SPI out 2.89-6.40 ns
========  =================================  =================================

The hand-off views had taken the kit's open-source rule sets, which the kit
itself offers only as an untried choice, while its own flow configuration
and the platform take the rules made with a reference extractor, as sign-off
does. The views were changed to those rules (section 7).

5 Bad Inputs
============

``tests/faults/late_driver.py`` writes a copy of an SDF in which the cell
that drives one pin takes a fixed delay on every arc. The fast corner, which
passes, was run with the copies in the following table.

===================================  ========  ======  ==========================================
Cell made late                       Case      Result  Seen
===================================  ========  ======  ==========================================
``clock_lead_26``, BIST clock of     clean     FAIL    256 setup violations at the inputs of
``u_lb_1_2``, 1.0 ns for 0.055 ns                      ``u_lb_1_2``, STATUS.BIST_FAIL unknown at
                                                       the first poll
``clock_lead_26``, 4.0 ns            clean     pass    no violation, every flag 0
``_72614_``, ahead of                clean     FAIL    no violation, STATUS.BIST_FAIL unknown at
``u_collar_lb_1_2.b_dout_q[7]``,                       the first poll
8.0 ns
``clock_lead_27_r6``, functional     display   pass    no violation, every pixel right
clock of ``u_lb_1_2``, 4.0 ns
===================================  ========  ======  ==========================================

At 1.0 ns the BIST clock of the macro arrives while its inputs change, and
the checks fire. At 4.0 ns it rises 5.2 ns after the core clock edge, after
the collar's address has settled (2.3 ns), so the macro serves each march
operation one cycle early and with consistent inputs. The collar then
compares read data that the model holds through each following write, and
March C- passes. A late SRAM clock of this size is therefore found by neither
the BIST nor the timing checks. The late functional clock passed for a like
reason, and because the opaque rectangle of the display case never reads a
destination colour.

6 Not Checked
=============

The following were not run or not checked:

* Any comparison of either set of extraction rules with a field solver or
  silicon. The rules of the views and of sign-off are the kit's choice.
* The shift and capture modes, and scan through the chains, with delays
  (run later, in D3, section 9).
* Blending, bitmaps and the reference workload on the panel, more than two
  active lines, and the vertical sync pulse (run later, in D4, section 10).
* Other stuck bits than the two cases, other phases between the three
  clocks, and SPI clock duty cycles other than 50%.
* The enable delay of the ``spi_io`` pads, which the kit's pad model does not
  time, so the bidirectional pads turn on and off at no delay.
* On-chip variation and crosstalk, which sign-off applies and the SDF does
  not hold.

The BIST clock arcs of the macros rest on the assumption that their access
time equals that of the functional clock. The SRAM models are the kit's
behavioural ones, so the macro figures are estimates.

7 Views with Sign-Off's Rules (D2)
==================================

``flow/write_views.tcl`` now extracts with the platform's rules, those of
sign-off, and scales every capacitance by 1.12 at the slow corner and 0.88 at
the fast one through the SPEF's unit, as sign-off does. It also leaves the
34 port nets out of the SPEF. With the Liberty loaded, the extraction put
1.62 pF on each of them (1.23 pF at the I/O cell's pad pin and 0.40 pF at
the bond pad), which sign-off does not annotate and which alone made the
``irq`` output miss its budget by 2.1 ns in the slow view. The layout was
not changed. ``make handoff`` wrote the views again from it, and a timing
session of the layout tool read them against the constraints of the
functional mode. The figures are given in the following table.

=========================================  ===========  ==========  ==========
Figure                                     D1 views     D2 views    Sign-off
=========================================  ===========  ==========  ==========
Wire capacitance, nominal                  1,272 pF     524 pF      512 pF
Wire capacitance, slow                     1,419 pF     587 pF      573 pF
Worst setup slack, slow, func              -6.495 ns    +0.379 ns   +0.313 ns
Worst hold slack, fast, func               not taken    +0.031 ns   +0.054 ns
=========================================  ===========  ==========  ==========

The remaining difference of 2.3% in capacitance is that of the layout tool's
extractor against the one of sign-off with the same rules. The chip-select
race check, which reads the hand-off SPEF, gave margins of 1.353, 0.793 and
0.491 ns at slow, typical and fast (0.477 ns at fast with the old views).

``make delay-sim DELAY_CORNERS="slow typ fast"`` on the new SDF files passed
all twelve runs in 55 s, with the results in the following table.

======  ==========================  ==========  ============  ============
Corner  Cases                       Violations  SPI out (ns)  Panel (ns)
======  ==========================  ==========  ============  ============
slow    clean, stuck_2a, stuck_9b,  0           2.865-6.360   2.407-3.121
        display
typ     the same                    0           1.774-3.834   1.265-1.913
fast    the same                    0           1.106-2.543   0.701-1.198
======  ==========================  ==========  ============  ============

Each stuck bit set its own macro's flag alone, BIST_DONE rose 10,256 core
cycles after the START write in every BIST case, and the displayed lines
matched pixel for pixel.

8 BIST Clock of the Macros
==========================

Because the kit's SRAM Liberty has no arc from a BIST clock pin to the read
data, sign-off times each BIST read from the macro's functional clock pin.
The BIST clock reaches the macro from the BIST domain's clock gate, up to
1.57 ns later than the functional clock at the slow corner (line buffer 1
lane 1).
``make bist-clock`` (``scripts/report_bist_clock.tcl`` and
``scripts/report_bist_clock.py``) therefore reads each read path's slack in
the bist mode and both clock pins' arrivals, and takes the slack again from
the BIST clock: setup loses the difference of the late arrivals and hold
gains or loses that of the early ones. The worst figures on the 1.2 layout
with the D2 views are given in the following table.

======  =================================  ===================  ==============
Corner  Worst read, as timed by sign-off   From the BIST clock  Worst hold
======  =================================  ===================  ==============
slow    +1.454 ns (bitmap bank 1)          +0.703 ns (list)     +4.154 ns
fast    +6.506 ns (bitmap bank 1)          +6.157 ns (list)     +1.428 ns
======  =================================  ===================  ==============

Clock reconvergence pessimism is not removed from the difference, so the
figures are slightly pessimistic. The check is one of the own checks of
``make signoff``. It fails with 1.0 ns asked (slow, 0.703 ns) and on a
report cut short (two macro ports of 19 read), and the first case is a
fault of every whole sign-off run.

9 Scan Shift and Capture (D3)
=============================

9.1 Method
----------

Run D3 added two cases to ``make delay-sim``, ``shift`` and ``capture``,
both on ``tests/scan_delay_tb.sv`` with the pin settings of the Adak-DLE
Test Modes, section 1: ``test_mode`` at 1, ``rst_n`` high, the test clock
on ``clk_core`` at 40 ns, and ``clk_pix`` and ``spi_sclk`` stopped. The scan
inputs and ``scan_en`` change 8 ns after the rising edge at the pin at the
slow corner, 4 ns at typical and on the edge itself at fast, within the
external delay of the shift constraints. The scan outputs are strobed 32 ns
after the edge, and a scan output that changes later than that fails the
run. ``spi_io`` is driven weakly, so a pad that drives it shows as a
difference. The clock starts after 200 ns, and eight idle clocks clear the
clock gate and lockup latches before the pattern.

``shift`` sends each chain a lone 1 in 1,887 zeros, a lone 0 in 1,887 ones,
59 random 32-bit words and then random bits, 7,542 clocks with the idle
ones, and compares every bit at ``lcd_r[3:0]`` once the chain has filled.
The lone
bits sit at the chain's own index, so no two chains carry the same data,
and the clock at which the lone 1 leaves gives the length of each chain. A
stuck, inverted, dropped or added flop, or two chains crossed, changes the
bits at the output.

``capture`` shifts 1,871 random bits into every chain, lowers ``scan_en``
after the last shift edge, gives one clock with ``scan_en`` low, raises it
and shifts the response out. The script first runs the same case on the
same netlist without SDF, specify blocks or timing checks (corner ``zero``),
and every corner's response must equal that one bit for bit. The 96 bits
that are unknown without delays are counted and not compared. They are the
port A capture registers of line buffer 1 lanes 0, 1 and 2, whose macros
read words that were never written.

Both cases read the test mode's SDF whole (section 9.2), so the checks on
the scan data and enable pins and those of the lockup latches stay in. None
of the exceptions of section 1 applies in the test mode. Every clock tree
runs from the ``clk_core`` pad there, so the synchronizers and FIFO head
registers are timed like any other flop, and ``rst_n`` is held high past
the bypassed reset synchronizers. Any violation fails the run.

9.2 Test-Mode SDF
-----------------

The first run of the two cases read the functional SDF. Shift passed at
every corner, and capture passed at slow and typical. At fast, 2,813 of the
7,382 compared bits differed from the netlist without delays, in every unit
of the core, with no timing check violation. The same fast run with
``scan_en`` and the scan data moved to 8 ns after the edge matched the
netlist without delays in every bit. One flop of the scanout FIFO
(``u_fifo.rd_data[50]``) showed the cause::

   probe 75360.000 clkpin 1 sepin 0 sepad 0 CLK 0 SCE 1 D 1 SCD 0 Q 0
   probe 75360.037 clkpin 1 sepin 0 sepad 0 CLK 0 SCE 0 D 1 SCD 0 Q 0
   probe 75360.687 clkpin 1 sepin 0 sepad 0 CLK 1 SCE 0 D 1 SCD 0 Q 0
   probe 75360.864 clkpin 1 sepin 0 sepad 0 CLK 1 SCE 0 D 1 SCD 0 Q 1

``scan_en`` reached the flop 37 ps after the pin, 0.65 ns ahead of its
clock, so the flop took its functional input on the last shift edge, and
the capture edge, with ``scan_en`` back at 1, shifted. The check did not
fire, because the change came well before the clock. The functional SDF is
written with ``scan_en`` and ``test_mode`` held by case analysis, and the
timing tool writes arcs from constant pins as zero, so the ``scan_en`` pad
and its 1,069 buffers carried no delay (``(IOPATH pad p2c (0.000::0.000))``).

``flow/write_shift_sdf.tcl`` now writes ``adak_dle_<corner>_shift.sdf`` for
each corner from the shift constraints, where ``scan_en`` is free, on that
corner's SPEF, and ``make handoff`` lists them. Every other arc compared in
section 2 is the same in both files. The script refuses a test-mode SDF
whose ``scan_en`` pad has no delay. The figures before and after are given
in the following table.

======================================================  ==============  =============
Figure (fast corner)                                    Functional SDF  Test-mode SDF
======================================================  ==============  =============
``scan_en`` pad to core, rise and fall                  0 and 0 ns      0.056 and
                                                                        0.251 ns
``scan_en`` at ``rd_data[50]``, falling, after the pin  0.037 ns        1.737 ns
Clock at ``rd_data[50]``, after the pin                 0.687 ns        0.687 ns
Capture, inputs on the edge                             FAIL, 2,813     pass
                                                        bits
Capture, inputs 8 ns after the edge                     pass            not run
======================================================  ==============  =============

9.3 Results
-----------

The layout and its views were built by ``make handoff`` at commit 5cb748d,
in a build folder of its own, and the test-mode SDF files were added from
the same database and SPEF. The chain lengths and every functional figure
below equal those of W8 and D2.
``make delay-sim DELAY_CORNERS="slow typ fast"``, with that netlist and
both sets of SDF files, ran all six cases at the three corners, 19 runs in
209 s, three at a time on one simulation thread each. The same command was
run again at commit f607557 on a layout built there (final DEF equal to
W8's, test-mode SDF files equal byte for byte), with the same results in
221 s. Every run passed. The four functional cases gave the figures of D2
(section 7) again, with no violation. The scan cases gave the results in
the following table, where the scan output delay is measured at the pin
from the rising edge of ``clk_core``.

======  =======  ======  ======  ========  =====  ==========  =============  ========
Corner  Case     Result  Clocks  Compared  Wrong  Violations  Scan out (ns)  Time (s)
======  =======  ======  ======  ========  =====  ==========  =============  ========
zero    capture  pass    3,751   -         -      -           -              2
slow    shift    pass    7,542   22,658    0      0           8.495-10.318   68
slow    capture  pass    3,751   7,382     0      0           8.495-10.318   62
typ     shift    pass    7,542   22,658    0      0           5.027-6.269    62
typ     capture  pass    3,751   7,382     0      0           5.027-6.269    67
fast    shift    pass    7,542   22,658    0      0           3.307-4.129    62
fast    capture  pass    3,751   7,382     0      0           3.307-4.129    55
======  =======  ======  ======  ========  =====  ==========  =============  ========

The lone 1 left every chain after exactly its length in the scan report
(1,868, 1,870, 1,869 and 1,871 clocks), the same lengths as the zero-delay
flush.

9.4 Bad Inputs
--------------

The fast corner, where hold is tightest, was run with the bad inputs in the
following table. The late clock is the leaf buffer
``clkbuf_leaf_202_u_pad_clk_core_data_in`` (0.075 ns), written by
``tests/faults/late_driver.py`` into a copy of the test-mode SDF. It drives
six flops, among them ``u_fetch.u_decode.scissor_h[11]``, 900 flops from the
output of chain 2, whose scan input comes from a flop on another leaf. The
dropped flop is written by ``tests/faults/bypass_scan_flop.py``.

==================================  ========  ======  ===================================
Input                               Case      Result  Seen
==================================  ========  ======  ===================================
Leaf buffer at 0.2 or 0.3 ns        shift     pass    no violation, every bit right
Leaf buffer at 0.4 ns               shift     FAIL    952 wrong bits at ``lcd_r[2]``, lone
                                                      1 after 1,866 clocks, 1,425 setup
                                                      violations at ``scissor_h[11]``
Leaf buffer at 0.4 ns               capture   FAIL    1,080 bits differ, 1,317 violations
Leaf buffer at 1.0 ns               shift     FAIL    944 wrong bits, lone 1 after 1,865
                                                      clocks, 2 setup violations at
                                                      ``u_setup.s1_valid``
Flop left out of chain 1            shift     FAIL    981 wrong bits at ``lcd_r[1]``, lone
                                                      1 after 1,869 clocks, no violation
Functional SDF as the test-mode     capture   FAIL    refused before the run, the
SDF                                                   ``scan_en`` pad has no delay
==================================  ========  ======  ===================================

At 0.4 ns the scan data of ``scissor_h[11]`` changes inside the setup
window of its late clock, and the check fires 1,425 times. Two more flops on
that leaf take their neighbour's new bit without a check, and the chain
loses three bits. At 1.0 ns the data of four flops changes well before the
late clock, so they take their neighbour's new bit with only two checks
firing elsewhere, and the comparison at the output is what shows it. The first shift runs, before these,
failed at bit 0 of chain 0 at every corner because the bench changed the
first bit on the edge that was to take it. The bench now drives it one
clock earlier, at the input delay.

9.5 Not Checked
---------------

* One capture pattern, from one seed, with ``rst_n`` held high. No reset
  pulse in capture and no transition fault pattern (two pulses at speed).
* The 96 bits that are unknown without delays.
* Wrong connections in capture. The capture reference is the same netlist,
  so a logic fault shows in the shift case alone.
* The ``test_mode`` tree, which carries no delay in either SDF, and entry
  into and exit from the test mode.
* The outputs other than ``lcd_r[3:0]`` in the test mode, and the enable
  delay of the ``spi_io`` pads (section 6).
* On-chip variation and crosstalk, which the SDF does not hold. The margin
  of ``scan_en`` at the flops was not compared with the shift mode's static
  timing.

10 Reference Workload (D4)
==========================

10.1 Method
-----------

Run D4 added the case ``workload`` to ``make delay-sim``. It runs on
``tests/delay_sim_tb.sv`` with the functional SDF copy and the exceptions of
section 1, which are unchanged. The bench builds the list and glyph set of
the Adak-DLE Reference Workload with the testbench's own list builder and
takes the expected pixels from the reference model, both compiled with it.
It writes the 320 glyph words and the 1,024 list words over SPI in bursts of
256 words and reads back the last 8 list words and the first 8 glyph words.
It then sets IRQ_ENABLE to UNDERRUN alone, CLEAR_COLOR to 0 and the panel
timing below, reads the timing registers back, clears LINE_CYCLES and
STATUS and enables the display. From the enable until line 7 has been shown,
the host writes bitmap memory from byte 8,192 in bursts of 128 words, with
chip select high for 40 ns between bursts, as the workload's measurement
does.

The panel pins are recorded at every rising edge of ``lcd_pclk`` from the
enable on. The pixel side starts at h = 0 of line V_TOTAL - 2, two lines
before the first rise of ``lcd_de``, so every recorded clock has a known
position. At every clock ``lcd_de``, ``lcd_hsync`` and ``lcd_vsync`` must
match the programmed timing, the colour pins must be 0 outside the active
area, and every pixel of lines 0 to 7 must equal the model's line. Before the
start the pins must rest. The run fails on any difference, on ``irq`` other
than 0 at any clock, on STATUS with UNDERRUN or HOST_ERR set or
DISPLAY_ACTIVE clear, on a LINE_CYCLES maximum above 3,260 or below the
1,959 groups of line 6, and on a wrong word in the last streamed burst. The
SPI and panel delay checks of section 1 apply as in every functional case.

The compared lines hold L4 glyph texels on every line (two glyph rows on
lines 0 and 1, three on lines 2 to 5 and all four on lines 6 and 7), the
five rectangles blended at COLOR_A 128 from line 3 on, the antialiased lines
and points from line 4 on, and the full-screen background. The model counts
2,400 pixel writes on line 0 and 6,584 in 1,959 groups on line 6, the
busiest line of the workload, and the bench confirms from the model that it
is the busiest of the lines compared. Lines 5 and 7 carry 5,555 and 6,384
writes.

The panel timing is set to the shortest that the interface allows, to keep
the run short. The values are given in the following table.

==========  ==============  ========================
Register    Reset value     Workload case
==========  ==============  ========================
H_TOTAL     1,056           803
H_SYNC      840 to 968      801 to 803
V_TOTAL     525             483
V_SYNC      493 to 496      482 to 483
==========  ==============  ========================

A line then lasts 24.11 us, or 2,484 core cycles, against 31.71 us and
3,266 cycles at the reset values. The engine's time for a line is therefore
below the 3,260 cycles of the line deadline, which the interface guarantees
only for an H_TOTAL of 1,056 or more. The workload still fits, because its
longest line takes 2,037 cycles. The horizontal blanking is 3 pixel clocks
instead of 256, so the first word of each line must reach the pixel FIFO
within the 8-clock lead of the line token, the case for which that lead was
sized. The vertical sync is one line long and falls between the start of the
display and line 0, so both of its edges are checked, which the display case
does not do. The order of tokens, engine starts and scanout reads of lines 0
to 7 does not depend on V_TOTAL. The reset timing itself stays covered by the
display case.

10.2 Results
------------

``make delay-sim DELAY_CORNERS="slow typ fast"`` at commit a57d9c9 ran all
seven cases at the three corners, 22 runs in 314 s, three at a time on one
simulation thread each. The netlist and both sets of SDF files were those of
a copy of a build folder that holds the release layout and its hand-off
views. They were not compared byte for byte with those of D3, but the six
cases of D3 gave every figure of D2 and D3 again. Every run passed. The
workload case gave the results in the following table.

======  ======  ========  =====  ===========  ======  ==========  =========  ===========  ========
Corner  Result  Compared  Wrong  Line cycles  Bursts  Violations  By design  Panel (ns)   Time (s)
======  ======  ========  =====  ===========  ======  ==========  =========  ===========  ========
slow    pass    6,400     0      2,037        8       0           454        2.328-3.268  82
typ     pass    6,400     0      2,037        8       0           192        1.251-2.005  79
fast    pass    6,400     0      2,037        8       0           165        0.698-1.263  95
======  ======  ========  =====  ===========  ======  ==========  =========  ===========  ========

Each run simulates about 684 us, of which 242 us run from the enable to the
end of line 7. The SPI read data came 2.865 to 6.360 ns after the launching
edge at slow and 1.106 to 2.543 ns at fast, as in the other cases. Each run
recorded 8,066 or 8,067 pixel clocks with no wrong sync, data enable or
pixel. LINE_CYCLES read ``0x07f5061f`` at every corner, a maximum of 2,037
cycles. That equals a run of the same bench on the same netlist without
delays, made by hand (6 s), and is one cycle below the 2,038 of the
testbench's workload run in W8 at the reset timing. The violations by design
are all of the kinds of section 1. At the slow corner 368 are setup checks
of the head register of the host write FIFO, which the stream keeps busy,
and 86 are first stages of synchronizers. Lines from the slow run are as
follows::

   delay: busiest line 6 of lines 0 to 7, 6584 pixel writes in 1959 groups
   delay: LINE_CYCLES 0x07f5061f, longest line 2037 core cycles
   delay: 8067 pixel clocks recorded, 24 before the display started, 0 with wrong syncs or lcd_de
   delay: 6400 pixels of lines 0 to 7 compared with the model, 0 wrong

With the workload, a whole ``make delay-sim`` at three corners takes about
5.3 minutes of wall time with one build thread a run, against 3.5 to 3.7
minutes in D3.

The same command was run again at commit 44758ef on the layout built at
f607557 (final DEF equal to W8's, the views of D3), with one build thread
a run. All 22 runs passed with the figures above, in 343 s.

10.3 Bad Inputs
---------------

The fast corner was run with the bad inputs in the following table. The
late clock is the leaf inverter ``clkbuf_leaf_13__00779_`` (0.030 ns), written
by ``tests/faults/late_driver.py`` into a copy of the functional SDF. It
clocks eight bits of ``u_core.g_lane[1].u_blend.stage4_destination``, the
line-buffer word that blend lane 1 reads back as the destination colour of
the blend. The wrong pixel was planted in a scratch copy of the bench, which
flipped bit 6 of the expected pixel 400 of line 6.

==================================  ======  ==============================================
Input                               Result  Seen
==================================  ======  ==============================================
Expected pixel 400 of line 6 wrong  FAIL    one wrong pixel, no violation
Leaf inverter at 0.3 ns             pass    no violation, every pixel right
Leaf inverter at 1.0 ns             FAIL    660 setup violations at
                                            ``stage4_destination[12]``, 1,020 wrong
                                            pixels, unknown green bits at the pins
                                            from 420.8 us
Leaf inverter at 4.0 ns             FAIL    no violation, 1,078 wrong pixels
Leaf inverter at 4.0 ns, case       pass    no violation, every pixel right
``display``
==================================  ======  ==============================================

The runs ended as follows::

   delay: FAULT at 684421.460 ns: line 6 pixel 400 is 0x178ad, the model gives 0x178ed
   delay: 6400 pixels of lines 0 to 7 compared with the model, 1 wrong

   violation $setup at 400156711 in delay_sim_tb.dut.u_core.g_lane[1].u_blend.stage4_destination[12]$_DFF_P_
   delay: 6400 pixels of lines 0 to 7 compared with the model, 1020 wrong
   fast workload: 660 timing check violations beyond those expected by design

   delay: FAULT at 684421.460 ns: line 0 pixel 1 is 0x1eb22, the model gives 0x1e822
   delay: 6400 pixels of lines 0 to 7 compared with the model, 1078 wrong

At 4.0 ns the late edge comes 2 ns after the line buffer's read access time
at the fast corner (1.96 ns), so the flops must take the word of the next
read in place of their own. No check fires, and only the comparison with
the model shows the fault, in pixels of lane 1 alone (x = 1, 5, 9 and on).
This cause follows from the delays and the lane of the wrong pixels, and no
waveform was inspected. The display case passes with the same SDF, as in
section 5, because its opaque rectangle never reads a destination colour.
The bad inputs were run before commit a57d9c9, on a bench that differed from
it only in the position that a fault before the display start prints.

10.4 Not Checked
----------------

* Lines 8 and 9 of the busy band, later lines, and a whole frame. Line 8
  (4,885 writes) is drawn during the run but not compared.
* The workload at the reset panel timing, and the margin of the line
  deadline there. At 803 pixel clocks a line leaves the engine 2,484 cycles.
* One phase between the three clocks, one host stream, and CLEAR_COLOR at
  its reset value of 0, which the opaque background hides.
* The glyph set read back after the display, which the compared pixels of
  the glyph rows cover only in part.
* The items of section 6 that still apply, among them on-chip variation and
  crosstalk, which the SDF does not hold, and the enable delay of the
  ``spi_io`` pads.

11 Engine Reset across a Line Token (D5)
========================================

11.1 Method
-----------

Release 1.3 holds a line start while CTRL.ENGINE_RESET is 1, so a short
engine reset between a line token and the start no longer loses the line
(Adak-DLE Interface Specification, section 10.4). Run D5 checks that change
on the final netlist of each release with the delays of each corner. Release
1.2 keeps its bench and script, so the case is added by two patches of the
revision, one to ``tests/delay_sim_tb.sv`` and one to
``scripts/delay_sim.py``, which make applies to the copied sources in
``build/eco/src``.

The case ``engine_reset`` writes a banded list of 56 words (one opaque band
per line over a translucent rectangle) and reads it back, sets IRQ_ENABLE to
UNDERRUN alone, CLEAR_COLOR to 0x102030 and the shortest panel timing of the
workload case (section 10.1), and enables the display. The panel pins are
recorded from the enable on, and the bench counts pixel clocks at the pins
from the first pixel of line 0. The token of line v is taken to leave on the
rising edge of ``lcd_pclk`` at which the panel takes pixel 791, because the
same ``clk_pix`` edge loads pixel 792 into the output registers and toggles
the token. Three engine resets are made over SPI, as in the following table.
Each is set by a CTRL write (0x3) that starts at pixel 700 of line v, and
cleared by a CTRL write (0x1) whose last SCLK edge comes the given time
after the token. The start of line v + 2, which that token orders, then
falls inside the reset.

=====  ======  ===============  =========================  ============
Reset  Line v  Line held (v+2)  Set ahead of token (ns)    Cleared after
                                                           token (ns)
=====  ======  ===============  =========================  ============
0      2       4                2,211.8                    400.0
1      5       7                2,211.8                    800.0
2      8       10               2,211.8                    1,200.0
=====  ======  ===============  =========================  ============

The bench fails where a reset is set less than 30 core cycles ahead of its
token or cleared more than 1 ns from its intended time. After line 11 it
reads STATUS, which must show DISPLAY_ACTIVE with UNDERRUN and HOST_ERR
clear, and ``irq`` must have been low at every recorded clock. The syncs and
``lcd_de`` are checked at every recorded clock and every pixel of lines 0
to 11 against the reference model, as in the workload case. For each held
line the bench prints its wrong pixels and how many of them show
CLEAR_COLOR. The reference model draws 761 of the 800 pixels of each held
line in colours other than CLEAR_COLOR, as a scratch copy of the bench
printed, and the bench fails if that count is 0 for any held line. The SPI and panel delay checks and the exceptions of
section 1 apply as in every functional case.

11.2 Results
------------

The runs were made at commit 338a3f6 with 3 runs at a time on one
simulation thread each. The views were copies of the hand-off netlist and
functional SDF files of the release 1.2 layout and of the revised 1.3
layout, taken from a build folder that holds both. The sources were copied
and patched by ``make eco-src`` with ``scripts`` added to the copied trees,
and the script was the patched copy, run through make for the tool
settings::

   python3 build/eco/src/scripts/delay_sim.py --jobs 3 --netlist build/eco/handoff/adak_dle.v \
     --sdf-dir build/eco/handoff --checks build/eco/checks \
     --corner slow --corner typ --corner fast --case engine_reset

and the same with ``build/handoff`` and ``--checks build/checks`` for the
1.2 views. The results are given in the following table. Every run
simulated 375.7 us, 338.1 us of it from the enable to the end of line 11.

=======  ======  ======  ========  =====  ================  ==========  =========  ===========  ========
Release  Corner  Result  Compared  Wrong  Held lines wrong  Violations  By design  Panel (ns)   Time (s)
=======  ======  ======  ========  =====  ================  ==========  =========  ===========  ========
1.2      slow    FAIL    9,600     2,283  761, 761, 761     0           71         2.328-3.268  29
1.2      typ     FAIL    9,600     2,283  761, 761, 761     0           48         1.251-2.005  27
1.2      fast    FAIL    9,600     2,283  761, 761, 761     0           22         0.701-1.263  29
1.3      slow    pass    9,600     0      0, 0, 0           0           71         2.328-3.268  37
1.3      typ     pass    9,600     0      0, 0, 0           0           47         1.251-2.005  29
1.3      fast    pass    9,600     0      0, 0, 0           0           22         0.701-1.263  29
=======  ======  ======  ========  =====  ================  ==========  =========  ===========  ========

The three runs of each release took 48 s (1.3) and 39 s (1.2) of wall time.
Every run read both SDF files with all 51,879 cells matched, and found no
wrong sync or data enable. STATUS read ``0x000d0040`` in all six runs, so
UNDERRUN stayed 0 on both releases. On 1.2 every wrong pixel lies on a held
line and shows CLEAR_COLOR, and the other 39 pixels of each held line are
CLEAR_COLOR in the model as well. The violations by design are first stages
of synchronizers and head registers of the host write FIFO. Lines from the
slow runs are as follows::

   1.2  delay: line 4 after engine reset 0: 800 pixels compared with the model, 761 wrong, 761 of them CLEAR_COLOR
   1.2  delay: 9600 pixels of lines 0 to 11 compared with the model, 2283 wrong
   1.3  delay: line 4 after engine reset 0: 800 pixels compared with the model, 0 wrong, 0 of them CLEAR_COLOR
   1.3  delay: 9600 pixels of lines 0 to 11 compared with the model, 0 wrong

A copy of the bench with probes on the line start of the scanout's read
side was run without delays on both netlists. On 1.2 the start of each held
line went out at its token, while the reset was 1, and the engine dropped
it. On 1.3 ``start_held`` rose at the token and the start went out at pixel
3, 16 and 29 of the next line, within one pixel clock of the clearing
write's last SCLK edge.

11.3 Bad Inputs
---------------

The 1.2 views above are the input that the case exists to reject. The
bench's own bounds were run without delays on the 1.3 netlist, in scratch
copies of the bench, and the script's checks were run on a replayed slow
log with one line taken out. The results are given in the following table.

========================================  ======  ==========================================
Input                                     Result  Seen
========================================  ======  ==========================================
Set written from pixel 770, not 700       FAIL    set 109.7 ns ahead of each token, and the
                                                  clearing writes 203.9 ns late
Clearing write 50 ns late                 FAIL    cleared 450, 850 and 1,250 ns after the
                                                  tokens
List cut to its DISPLAY word              FAIL    the model draws lines 4, 7 and 10 as
                                                  CLEAR_COLOR
Log without the line of held line 10      FAIL    3 engine resets and 2 held lines reported
Log without the pixel count               FAIL    no pixel count
Log without the line of engine reset 1    FAIL    2 engine resets and 3 held lines reported
Replayed log whole                        pass    as the slow 1.3 run
========================================  ======  ==========================================

11.4 Not Checked
----------------

* One banded list, one phase between the three clocks, and release times of
  400, 800 and 1,200 ns only. Releases near T' - 3 of section 10.4, and a
  reset that rises in the cycle in which the engine takes a start, were not
  made at the pins.
* The reset panel timing, and a held line that the engine does not finish
  by its own token.
* ENGINE_RESET together with SCANOUT_RESET or a change of DISPLAY_EN.
* The 1.3 views were not rebuilt from this tree. The runs used make lines
  for a target ``eco-delay-sim`` that the revision's make file does not yet
  hold, and ``make eco-src`` fails on the script patch until ``scripts``
  joins the copied trees there.
* The items of section 6 that still apply, among them on-chip variation and
  crosstalk, which the SDF does not hold.

12 Release 2.0 at 8.696 ns (D6)
===============================

Run D6 is ``make delay-sim DELAY_CORNERS="slow typ fast"`` in the build of
run W10 (commit a9965db), on the final netlist and the hand-off SDF of each
corner written there, with every case of the script. The benches take the
release's core clock of 8.696 ns by default, and every functional case
reported that period. The scan cases clock ``clk_core`` at the 40 ns test
period. All 25 runs passed in 537 s of wall time, three at a time. The
tables below are the script's own summary, cut to the columns that decide.

.. code-block:: text

   Corner  Case         Result  BIST cycles Violations By design   SPI out (ns)
   slow    clean        pass          10256          0         0    2.473-6.508
   slow    stuck_2a     pass          10256          0         0    2.473-6.508
   slow    stuck_9b     pass          10256          0         0    2.473-6.508
   slow    display      pass              -          0        15    2.473-6.508
   slow    workload     pass              -          0       475    2.473-6.508
   slow    engine_reset pass              -          0        73    2.473-6.508
   typ     (all six)    pass          10256          0    0 to 236  1.539-3.932
   fast    (all six)    pass          10256          0    0 to 130  0.997-2.616

   Corner  Result  Pixels  Wrong Line cycles
   slow    pass      6400      0        2033
   typ     pass      6400      0        2033
   fast    pass      6400      0        2033

   Corner  Case     Result  Cycles Compared  Wrong Violations
   slow    shift    pass      7601    22857      0          0
   slow    capture  pass      3769     6967      0          0
   typ     shift    pass      7601    22857      0          0
   typ     capture  pass      3769     6967      0          0
   fast    shift    pass      7601    22857      0          0
   fast    capture  pass      3769     6967      0          0

The BIST (March C- on all 11 macros, clean and with a stuck bit in bitmap
bank 1 and in line buffer 1 lane 2) finished in 10,256 core cycles at every
corner, as at 9.708 ns, and the stuck bits were reported on their own
macros. The workload's lines 0 to 7 matched the reference model at every
pixel, with a longest line of 2,033 core cycles; the engine-reset case held
its three lines and drew them as the model gives. Every shift flushed all
four chains, the 32 spare flops included, with 0 wrong bits, and the capture
pulse compared 6,967 bits with 0 wrong. The violations by design are of the
kinds of section 1 (synchronizer first stages and the head register of the
host write FIFO). The workload at the reset panel timing and at-speed scan
patterns were not simulated, as for 1.2.
