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
     - ``clk_core`` 103 MHz, ``clk_pix`` 33.3 MHz, ``spi_sclk`` up to
       30 MHz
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

The chains are listed in the following table. Scan flops and the chains are
inserted by synthesis and stitched in placement order.

=====  =============  ============  ================
Chain  Scan input     Scan output   Output mux
=====  =============  ============  ================
0      ``spi_io[0]``  ``lcd_r[0]``  ``u_scan_mux_0``
1      ``spi_io[1]``  ``lcd_r[1]``  ``u_scan_mux_1``
2      ``spi_io[2]``  ``lcd_r[2]``  ``u_scan_mux_2``
3      ``spi_io[3]``  ``lcd_r[3]``  ``u_scan_mux_3``
=====  =============  ============  ================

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
exceptions of functional mode.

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
macro passes when its fail flag is 0 after BIST_DONE has risen. The netlist
simulation of the march test runs these transfers and reports the result of
each macro. A second run injects a stuck bit on port A and on port B of one
macro and expects a fail for that macro alone.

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

5 Panel During Test
===================

During BIST the panel is blank: ``lcd_de`` and the colour outputs are 0, the
syncs are inactive and ``lcd_pclk`` keeps running. UNDERRUN is not set. When
BIST ends with the display enabled, the display starts a new frame as after
an enable.

In shift and capture mode ``lcd_r[3:0]`` carry the scan outputs, the other
panel outputs follow their registers and ``lcd_pclk`` carries the 25 MHz test
clock. A panel must therefore not be connected on the tester.
