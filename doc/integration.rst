.. ============================================================================
.. integration.rst  Notes for integrating Adak-DLE on a board
.. ============================================================================

===============================
Adak-DLE Integration Notes
===============================

1 Package and Supplies
======================

Adak-DLE comes in a QFN-56 package with 14 pads on each side. The signal
pads, their order and the supply pads of each side are listed in the
Adak-DLE Specification, section 7. The supplies are given in the following
table.

=========  =====  ================  =======================================
Supply     Pads   Voltage           Notes
=========  =====  ================  =======================================
VDD        6      1.2 V             core logic and SRAM arrays
VSS        6      0 V               core ground
IOVDD      5      3.3 V             pad ring drivers and receivers
IOVSS      5      0 V               pad ring ground
=========  =====  ================  =======================================

Every supply pad must be bonded and decoupled on the board, because the core
grid is fed from all of them and its static drop is held to 3% per rail only
with every pad in place.

2 Clocks
========

Three clocks enter on their own pads on the north side and are mutually
asynchronous. The board must supply them as in the following table.

============  ==========  ===========================================
Pad           Frequency   Use
============  ==========  ===========================================
``clk_core``  103 MHz     engine, registers, BIST, scanout read side
``clk_pix``   33.3 MHz    panel timing, forwarded on ``lcd_pclk``
``spi_sclk``  30 MHz max  quad-SPI host port, runs only during a transfer
============  ==========  ===========================================

``clk_core`` and ``clk_pix`` must run whenever the display is enabled and
during BIST. In test mode only ``clk_core`` is used, at 25 MHz for scan shift
and capture.

3 Reset and Power-Up
====================

``rst_n`` resets the whole chip and may be asserted at any time. Its minimum
low time is given in the Adak-DLE Interface Specification, section 10. After
power-up ``spi_cs_n`` must be high at least once before the first transfer,
because the SPI target ignores a transfer that was already running when
``rst_n`` rose. A transfer that starts while the core is still in reset is
ignored and must be repeated.

4 Host Port
===========

The host port is quad SPI in mode 0, with the command, address and data
phases all on four lines. The commands, dummy cycles and pin timing are
specified in the Adak-DLE Interface Specification, section 3. The board
timing assumed for sign-off is an input delay of at most 13 ns and an output
delay of at most 15 ns against ``spi_sclk`` at the pins, with 5 pF on every
``spi_io`` line (the host's pin and trace) and a host edge of at most 1.0 ns
at each ``spi_io`` pin. ``spi_sclk`` and ``spi_cs_n`` are timed as driven
by a ``sg13g2_buf_4``.

5 Panel Port
============

The panel is driven over 18-bit RGB with ``lcd_hsync``, ``lcd_vsync``,
``lcd_de`` and the forwarded pixel clock ``lcd_pclk``. Data and syncs change
after the rising edge of ``lcd_pclk`` and are valid at the panel's next rising
edge with an output delay of up to 13.5 ns at the pins and 10 pF loads.
The panel pads follow the connector's order counterclockwise from the
southwest corner, so the board routes them without crossings.

6 Test Access
=============

Scan, BIST and the pin settings of each test mode are described in the
Adak-DLE Test-Mode Note. ``test_mode`` and ``scan_en`` must be tied low on a
board that does not use them.

7 Hand-Off Views
================

The repository builds the views that a chip-level integration needs from
the final layout. ``make handoff`` writes them under ``build/handoff/``, and
the layout files that they come from stay under ``build/flow/``. They are
listed in the following table.

=================  ==========================================  ==============
View               File                                        Make target
=================  ==========================================  ==============
GDS                ``build/handoff/adak_dle.gds``              ``handoff``
Abstract           ``build/handoff/adak_dle.lef``              ``handoff``
Liberty, slow      ``build/handoff/adak_dle_slow.lib``         ``handoff``
Liberty, typical   ``build/handoff/adak_dle_typ.lib``          ``handoff``
Liberty, fast      ``build/handoff/adak_dle_fast.lib``         ``handoff``
Netlist            ``build/handoff/adak_dle.v``                ``handoff``
SPEF, slow         ``build/handoff/adak_dle_slow.spef``        ``handoff``
SPEF, typical      ``build/handoff/adak_dle_typ.spef``         ``handoff``
SPEF, fast         ``build/handoff/adak_dle_fast.spef``        ``handoff``
SDC                ``build/handoff/adak_dle.sdc``              ``handoff``
DEF                ``build/flow/final/adak_dle.def``           ``final``
=================  ==========================================  ==============

Each timing model is written in a session that has loaded only its own
corner's Liberty, so that no other corner's delays enter it. The models
time the functional mode, and the board's driving cell is left out of them,
since it would otherwise be counted into every arc from an input. The
routed netlist holds the scan chains, tree and repair buffers, filler and
tap cells. The SDC holds every mode, chosen by ``SIGNOFF_MODE`` as the sign-off
configuration does.

The platform's RC rules hold a single corner, so the SPEF files are
extracted with the kit's maximum, nominal and minimum rules for the slow,
typical and fast corners. The fill is added to the GDS alone and is in
neither the DEF nor the SPEF.

The open items of the layout and sign-off are listed in the README, with the
figures that each rests on.
