.. ============================================================================
.. test_mode.rst  Scan and memory BIST for the tester
.. ============================================================================

=====================
Adak-DLE Test Modes
=====================

1 Modes and Pin Settings
========================

Adak-DLE is tested in two ways. Four scan chains cover the standard cells,
and a memory BIST started over SPI covers the 11 SRAM macros. Scan uses the
pins ``test_mode`` and ``scan_en``, and BIST runs in the functional pin
setting. The pin settings of the four modes are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 34 36

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Other pins
   * - func
     - 0
     - 0
     - ``clk_core`` 115 MHz or 103 MHz, ``clk_pix`` 33.3 MHz,
       ``spi_sclk`` up to 30 MHz
     - normal use
   * - bist
     - 0
     - 0
     - as func, all three running
     - BIST started and read over SPI
   * - shift
     - 1
     - 1
     - ``clk_core`` at 25 MHz only
     - ``rst_n`` high, ``spi_cs_n`` at either level
   * - capture
     - 1
     - 0
     - ``clk_core`` at 25 MHz only
     - ``rst_n`` high, or pulsed to test the reset paths

With ``test_mode`` at 1, the clock muxes beside the north pads feed the pixel
and SPI clock trees from the ``clk_core`` pad, so ``clk_pix`` and
``spi_sclk`` are ignored. The reset synchronizers pass ``rst_n`` straight
through, so ``rst_n`` acts directly on every register and must be high while
shifting. The chip-select term of the SPI reset is removed, the ``spi_io``
output enables are forced off so that the pads stay inputs, and every clock
gate is opened by its test enable.

2 Scan Chains
=============

The chains of release 1.2 are listed in the following table, with their
lengths in its final layout (run W8), which release 1.3 keeps. Release 1.1
had 1,918 to 1,921 flops a chain and 1.0 had 2,441 to 2,444. Scan flops are
swapped in after the floorplan and the chains are stitched in placement
order.

=====  =============  ============  =====================  =====  =======
Chain  Scan input     Scan output   Output mux             Flops  Lockups
=====  =============  ============  =====================  =====  =======
0      ``spi_io[0]``  ``lcd_r[0]``  ``g_scan_out[0]``      1,868  2
1      ``spi_io[1]``  ``lcd_r[1]``  ``g_scan_out[1]``      1,870  2
2      ``spi_io[2]``  ``lcd_r[2]``  ``g_scan_out[2]``      1,869  2
3      ``spi_io[3]``  ``lcd_r[3]``  ``g_scan_out[3]``      1,871  2
Total                                                      7,478  8
=====  =============  ============  =====================  =====  =======

Every flop of the design is a scan flop (``sg13g2_sdfrbpq_1``, and
``sg13g2_sdfrbpq_2`` for the ``irq`` register of release 2.0), and the
lockup latches are ``sg13g2_dllrq_1`` cells with their reset tied inactive.
Repair put buffers, delay cells and inverter pairs on some scan nets, and
each chain passes an even number of inverters, so no chain inverts its data.
The ECO stage of release 2.0 also repairs hold at every register input in
every mode, scan inputs included, where the input has at least 1 ns of setup
slack.

In release 2.0 the 32 spare flops of the integration notes are all scan flops
(``sg13g2_sdfrbpq_1``) on the chains. Each is clocked from the ``clk_core``
pad through the core clock tree, with ``D`` tied low and ``RESET_B`` tied
high, and the stitching puts it on a chain like any other flop. Scan
therefore loads and observes every spare flop, also one that a later change
in the metal layers puts to use. The scanout register ``start_held`` is an
ordinary flop of the 2.0 RTL and stands on a chain as well. The display
disable of release 2.0 adds four flops (``pix_finish``, ``finished`` and the
two stages of ``u_sync_finish``), so the 2.0 RTL has 7,483 registers at
synthesis, and with the 32 spare flops its chains hold 7,515 flops (run
R15), which the flush shifts through with 0 wrong bits. The chains of 2.0
are given in the following table.

=====  =====  =======
Chain  Flops  Lockups
=====  =====  =======
0      1,877  2
1      1,880  2
2      1,878  2
3      1,880  2
Total  7,515  8
=====  =====  =======

The longest chain sets the shift length of a pattern, 1,880 clocks or
75.2 us at 25 MHz, against 1,871 clocks or 74.8 us in release 1.2.

In release 1.3 the spare flops (24 plain ``sg13g2_dfrbpq_1`` and 8
``sg13g2_sdfrbpq_1``) stood outside the chains with every input tied low, and
one plain spare flop (``spare_dfrbpq_1_10``) was put to use as
``start_held``. It was clocked by a leaf of the core clock tree and reset with
the core, but it was on no chain, so a scan pattern could neither load nor
observe it, and the faults of its own input and output logic were covered
only by the functional tests. Its output reached a scan flop
(``underrun_set``) through an OR gate, and its inputs came from scan flops.

The chains are balanced, so the longest is at most 2% longer than the
shortest. A chain gets a lockup latch, transparent while the launching clock
is low, wherever it passes from one clock tree or gated branch to another. No
chain ends at the first stage of a synchronizer, because that stage must keep
a short, lightly loaded net to its second stage and never drive the long net
to the output mux. The SRAM macros are not in the chains, and their contents
are lost in test mode.

Shift and capture are both timed at 25 MHz with 8 ns of external delay on
the scan inputs and outputs. Capture is timed for setup and hold on every
path, including those between the clock trees, without the crossing
exceptions of functional mode. Because capture uses the test clock, scan does
not test the logic at the 115 MHz of the functional modes. Those paths rest
on static timing, as those of 103 MHz did, and only BIST runs at the
functional clock.

3 Running Scan
==============

A pattern is applied as follows:

1. Set ``test_mode`` to 1 and hold it for the whole session. Hold ``rst_n``
   high.
2. Set ``scan_en`` to 1 and clock ``clk_core`` once for each flop of the
   longest chain. The tester drives ``spi_io[3:0]`` and compares
   ``lcd_r[3:0]`` on every cycle.
3. Set ``scan_en`` to 0 and apply one capture clock.
4. Set ``scan_en`` to 1 and shift the result out while the next pattern is
   shifted in.

Inputs change and outputs are compared relative to the rising edge of
``clk_core`` at the pin. A scan shift simulation through every chain, with
``spi_cs_n`` held high and held low, checks the chains before release.

4 Memory BIST
=============

4.1 Running BIST over SPI
-------------------------

BIST runs March C- on every macro at the core clock and reports a pass or
fail for each one. It is run with the functional pin setting and all three
clocks running, because stopping the scanout completes a handshake with the
pixel side. The registers and the bit of each macro are defined in the
Adak-DLE Interface Specification, section 9. The host runs it with the
transfers in the following table.

====  =======  ========  ==========  ================================
Step  Command  Address   Data        Purpose
====  =======  ========  ==========  ================================
1     0x02     0x02000C  0x00000004  enable the BIST_DONE interrupt
2     0x02     0x020014  0x00000001  start BIST
3     0x0B     0x020008  read        poll STATUS until BIST_DONE is 1
4     0x0B     0x020018  read        read the fail flags
====  =======  ========  ==========  ================================

Step 1 is needed only when the host waits for ``irq`` instead of polling. A
macro passes when its fail flag is 0 after BIST_DONE has risen.

4.2 Entry and Exit
------------------

The start write stops the engine and the scanout. BIST then waits until the
host write FIFO is empty and no macro is enabled, waits one more cycle,
raises every ``*_BIST_EN`` and waits one cycle before the first march
operation. Exit mirrors the entry. No macro is therefore accessed in the cycle
before or after a ``*_BIST_EN`` edge. While BIST runs, host accesses to the
list and bitmap memories are refused with HOST_ERR, and register accesses are
served.

A passing run leaves every memory word at zero, so the host reloads the
display list and the bitmaps afterwards.

4.3 Netlist Simulation
----------------------

The BIST is run on the post-ECO netlist of the final layout by the march
check of every whole sign-off run (run M1 at 1.0, W5 at 1.1, W8 at 1.2), with
the transfers of section 4.1, the display disabled. The simulation is
zero-delay. The kit's cell models run without their specify blocks, the
SRAMs use the kit's functional models, and no SDF is read, so no cell, wire
or clock tree carries a delay. The run checks the BIST logic, its wiring to
each macro and the result path over SPI, and leaves the timing at 115 MHz
to static timing in the bist mode. The BIST was also run once on the 1.2
netlist with the SDF of each corner and the cell models' timing checks, a
clean run and two stuck bits at 103 MHz (run D2), and all passed. The
macros' Liberty times BIST reads from the functional clock pin, so an own
check takes them again from the BIST clock pins, with the core period of the
constraints (worst slack +0.703 ns at 9.708 ns on the 1.2 layout, run D2). In
release 2.0 each BIST clock pin aims at the arrival of its port's functional
clock pin (Adak-DLE Specification, section 6.1).

Beside a run without a fault, each further run forces one data output bit
of one macro model to a constant, on port A of every macro and on port B of
every line-buffer macro. March C- reads every word as all zeros and as all
ones, so an output bit stuck at either value must fail its macro. The stuck
bits and the results, the same in M1, W5 and W8, are given in the following table, where "fail
alone" means that the fail flag of that macro was the only one set.

====  ====================  =====  ==============  ==========  ==============  ==========
Flag  Macro                 Clean  Port A stuck    Result      Port B stuck    Result
====  ====================  =====  ==============  ==========  ==============  ==========
0     display list          pass   A_DOUT[5] = 1   fail alone  -               -
1     bitmap bank 0         pass   A_DOUT[40] = 0  fail alone  -               -
2     bitmap bank 1         pass   A_DOUT[63] = 1  fail alone  -               -
3     line buffer 0 lane 0  pass   A_DOUT[0] = 0   fail alone  B_DOUT[31] = 1  fail alone
4     line buffer 0 lane 1  pass   A_DOUT[9] = 1   fail alone  B_DOUT[22] = 0  fail alone
5     line buffer 0 lane 2  pass   A_DOUT[18] = 0  fail alone  B_DOUT[16] = 1  fail alone
6     line buffer 0 lane 3  pass   A_DOUT[27] = 1  fail alone  B_DOUT[3] = 0   fail alone
7     line buffer 1 lane 0  pass   A_DOUT[31] = 0  fail alone  B_DOUT[12] = 1  fail alone
8     line buffer 1 lane 1  pass   A_DOUT[24] = 1  fail alone  B_DOUT[0] = 0   fail alone
9     line buffer 1 lane 2  pass   A_DOUT[13] = 1  fail alone  B_DOUT[7] = 0   fail alone
10    line buffer 1 lane 3  pass   A_DOUT[2] = 0   fail alone  B_DOUT[25] = 1  fail alone
====  ====================  =====  ==============  ==========  ==============  ==========

In every run of M1 (1.0) and of the march check of W5 (1.1) and W8 (1.2),
BIST_DONE rose
10,256 core cycles (99.6 us at 9.708 ns) after the
last SCLK edge of the START write. The march takes 10,240 of them, as an
RTL run showed, and the rest carry the write into the core and the entry
and exit.

5 Pad States
============

The state of every signal pad in each mode is given in the following table.
Inputs that a mode ignores may be held at either level.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pads
     - func
     - bist
     - shift and capture
   * - ``clk_core``
     - core clock, 115 MHz or 103 MHz
     - core clock, as func
     - test clock, 25 MHz, for every tree
   * - ``clk_pix``
     - pixel clock, 33.3 MHz
     - pixel clock, must run
     - ignored
   * - ``spi_sclk``
     - SPI clock
     - SPI clock
     - ignored
   * - ``spi_cs_n``
     - chip select
     - chip select
     - ignored; the chip-select reset is removed
   * - ``spi_io[3:0]``
     - SPI data, driven by the chip only in a READ
     - SPI data, as func
     - inputs, scan data in; the output enables are held off
   * - ``rst_n``
     - reset, through the synchronizers
     - reset, as func
     - held high in shift; acts directly on every register
   * - ``test_mode``
     - 0
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1 in shift, 0 in capture
   * - ``irq``
     - interrupt
     - interrupt, at BIST_DONE if enabled
     - follows its register
   * - ``lcd_r[3:0]``
     - panel red
     - 0
     - scan data out of chains 0 to 3
   * - ``lcd_r[5:4]``, ``lcd_g[5:0]``, ``lcd_b[5:0]``
     - panel colour
     - 0
     - follow their registers
   * - ``lcd_hsync``, ``lcd_vsync``
     - panel syncs
     - inactive
     - follow their registers
   * - ``lcd_de``
     - data enable
     - 0
     - follows its register
   * - ``lcd_pclk``
     - forwarded pixel clock
     - forwarded pixel clock, running
     - the test clock

During BIST UNDERRUN is not set. When BIST ends with the display enabled,
the display starts a new frame as after an enable. Because the panel outputs
toggle in shift and capture, a panel must not be connected on the tester.
