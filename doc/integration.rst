.. ============================================================================
.. integration.rst  Notes for integrating Adak-DLE on a board
.. ============================================================================

===============================
Adak-DLE Integration Notes
===============================

1 Package and Supplies
======================

Adak-DLE comes in a QFN-56 package with 14 pads on each side. Every pad,
with its package pin, cell, side, supply and bond-pad centre, is listed in
the Adak-DLE Pad List, which is written from the final layout, and the order
of each side is given in the Adak-DLE Specification, section 7. The supplies are given in the following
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
with every pad in place. Each side carries at least one IOVDD and one IOVSS
pad, and the core pads are spread as the pad list gives: VDD on the north,
west and south sides, VSS on the north, west and east sides. Each supply pad
should get its own decoupling capacitor beside its package pin, and the VDD
and VSS pins of one side should share a low-inductance return.

On the reference workload with ``clk_core`` at 103 MHz the design draws
63.2 mW at the typical corner, 15.4 mW of it in the pads (run W8 of release
1.2; 63.6 mW at 1.1, 79.1 mW at 1.0). The static IR analysis of the same run
puts 39.8 mA through the six VDD pads and as much through the six VSS pads,
6.64 mA a pad on average and at most 12.6 mA (VDD) and 16.3 mA (VSS). The
pads' own current is not in these figures.

2 Clocks
========

Three clocks enter on their own pads on the north side and are mutually
asynchronous. The board must supply them as in the following table.

============  ================  ===========================================
Pad           Frequency         Use
============  ================  ===========================================
``clk_core``  115 MHz           engine, registers, BIST, scanout read side
``clk_pix``   at most 33.3 MHz  panel timing, forwarded on ``lcd_pclk``
``spi_sclk``  at most 30 MHz    quad-SPI host port, runs only during a transfer
============  ================  ===========================================

Release 2.0 is specified with ``clk_core`` at 115 MHz and also runs at the
103 MHz of release 1.3, so a 2.0 part can take the place of a 1.3 part on its
board. The times that follow from core cycles, such as the BIST run time and
the first transfer after a reset, are given for both frequencies in the
Adak-DLE Interface Specification, sections 9 and 10.2.

``clk_core`` and ``clk_pix`` must run whenever the display is enabled, after
a disable until STATUS.DISPLAY_ACTIVE is 0, and during BIST. A disable
completes only with ``clk_pix`` running, since the pixel side finishes its
line first; a host that stops ``clk_pix`` sooner writes SCANOUT_RESET
first (Adak-DLE Interface Specification, sections 8.2 and 10.5). In test mode only ``clk_core`` is used, at 25 MHz for scan shift
and capture.

Two groups of clock pins inside the core are driven ahead of the register tree
by branches of their own. The functional clock pins of the SRAM macros lead
the register tree by 0.5 ns, at 115 MHz as at 103 MHz. The macro inputs hold
for up to 1.01 ns after their clock at the slow corner, while a register
launches 0.35 to 0.4 ns after its own, so the lead lets the launching
register's clock-to-output cover most of the hold and leaves little for hold
repair. The hold does not depend on the period, and the read budget of the
list and bitmap macros at 8.696 ns still leaves 0.82 to 0.85 ns with the lead
(Adak-DLE Specification, sections 9.2 and 9.3). Each BIST clock pin aims at
the arrival of its port's functional clock pin.

The ``irq`` register is clocked early as well. Its output has 20% of the
period outside the chip, and its pad takes 4.51 ns into 10 pF at the slow
corner, which leaves 2.15 ns at 8.696 ns from the ``clk_core`` pin to the
``irq`` pad across about 3.3 mm of core (Adak-DLE Specification, section
9.7). The register, a scan flop of twice the drive (``sg13g2_sdfrbpq_2``),
takes its clock from the clock pad's net through ``sg13g2_buf_16`` repeaters
every 450 um on wires of twice the width and spacing, aimed 1.2 ns ahead of
the mean of the core registers. As built it arrives at 1.444 ns at the slow
corner against a mean of 1.916 ns, 0.47 ns ahead, since the tree nets near
the pad are too far from it, and the output meets its budget with +0.170 ns
(run R15). Sign-off lists it as a register clocked apart for pin timing.

3 Reset and Power-Up
====================

The chip has no power-on reset. ``rst_n`` must be held low from power-up
until VDD and IOVDD are both within their ranges and ``clk_core`` and
``clk_pix`` are running, and then for at least its minimum low time. The
design places no order on the two supplies, and the outputs are undefined
until both are up and the reset has been applied.

``rst_n`` resets the whole chip and may be asserted at any time. Its minimum
low time, 20 ns, is given in the Adak-DLE Interface Specification, section
10.2. After power-up ``spi_cs_n`` must be high at least once before the first transfer,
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
the final layout, which is the routed database after the ECO stage
(``build/flow/results/ihp-sg13g2/adak_dle/eco/6_final.odb``), the database
that sign-off reads. ``make handoff`` writes them under ``build/handoff/``.
They are listed in the following table, each with the corner and mode that
it was written for.

=====================  ===========================  ===========  ==========
View                   File                         Corner       Mode
=====================  ===========================  ===========  ==========
GDS, seal ring, fill   ``adak_dle.gds``             all          all
Abstract (LEF)         ``adak_dle.lef``             all          all
Liberty                ``adak_dle_slow.lib``        slow         func
Liberty                ``adak_dle_typ.lib``         typical      func
Liberty                ``adak_dle_fast.lib``        fast         func
Netlist, logic only    ``adak_dle.v``               all          all
Netlist, physical      ``adak_dle_physical.v``      all          all
SPEF                   ``adak_dle_slow.spef``       slow         all
SPEF                   ``adak_dle_typ.spef``        typical      all
SPEF                   ``adak_dle_fast.spef``       fast         all
SDF                    ``adak_dle_slow.sdf``        slow         func
SDF                    ``adak_dle_typ.sdf``         typical      func
SDF                    ``adak_dle_fast.sdf``        fast         func
SDF                    ``adak_dle_slow_shift.sdf``  slow         shift
SDF                    ``adak_dle_typ_shift.sdf``   typical      shift
SDF                    ``adak_dle_fast_shift.sdf``  fast         shift
SDC                    ``adak_dle_func.sdc``        all          func
SDC                    ``adak_dle_bist.sdc``        all          bist
SDC                    ``adak_dle_shift.sdc``       all          shift
=====================  ===========================  ===========  ==========

The slow, typical and fast corners are 1.08 V and 125 C, 1.2 V and 25 C,
and 1.32 V and -40 C. Each timing model is written in a session that has
loaded only its own corner's Liberty, so that no other corner's delays
enter it. The models time the functional mode, and the board's driving cell
is left out of them, since it would otherwise be counted into every arc from
an input. The logic netlist holds the scan chains, lockup latches, tree,
repair and hold buffers, and leaves out fill, tap and antenna cells, bond
pads and pad fillers, which the physical netlist keeps. Each SDC is the
constraint set with its mode chosen and its clocks propagated in its first
lines, with ``clk_core`` at 8.696 ns in func and bist.

The SPEF files are extracted with the platform's rules, which the kit made
with a reference extractor and which sign-off uses. Those rules hold the
nominal corner, so the slow and fast files scale every capacitance by 1.12 and
0.88 through their capacitance unit, as sign-off does. The nets from the I/O
cells' pad pins to the bond pads are left out of the SPEF, as sign-off leaves
them out, so a port's load is that of the pad cell's Liberty and the board.
The kit's other rule sets, generated with open-source tools, read about 2.4
times the wire capacitance, and the 1.2 layout did not meet 103 MHz with them
(run D1). The fill is added to the GDS alone and is in neither the DEF
(``build/flow/final/adak_dle.def``) nor the SPEF.

Each functional SDF is written in the same session as its corner's timing
model, from that corner's Liberty and SPEF, and ``make delay-sim`` runs the
BIST and a short display case on the logic netlist with it. The models'
timing checks are in force there. On the 1.2 layout it passed at all three
corners (run D2), and the clock-to-output of ``irq`` read 4.56, 2.73 and
1.85 ns at slow, typical and fast in the timing models of that layout at
their smallest load and slew. The early ``irq`` clock of release 2.0
(section 2) shortens that arc.

The functional constraints hold ``scan_en`` and ``test_mode`` constant, so
the functional SDF gives the ``scan_en`` pad and its buffer tree no delay,
and it must not be used to simulate scan patterns. The shift SDF files are
written from the shift constraints on the same SPEF, with ``scan_en`` free,
and ``make delay-sim`` runs a scan shift and a capture pulse with them (run
D3). The ``test_mode`` tree carries no delay in either file, because
``test_mode`` is constant through a test session.

The open items of the layout and sign-off are listed in the README, with the
figures that each rests on.

8 Spare Cells
=============

The core contains 328 spare cells for changes in the metal layers alone,
296 gates and 32 scan flip-flops, named ``spare_<cell>_<n>`` (for example
``spare_nand2_1_17``). They are added by ``flow/spare_cells.tcl`` right after
global placement and before the scan chains are stitched, and the detailed
placement legalizes them with the logic. Their kinds in release 2.0 are given
in the following table.

====================  =====  ===========================================
Cell                  Count  Use
====================  =====  ===========================================
``sg13g2_inv_2``      40     inversion
``sg13g2_inv_4``      16     inversion, stronger drive
``sg13g2_buf_2``      24     buffering, delay
``sg13g2_buf_4``      16     buffering of longer nets
``sg13g2_nand2_1``    40     two-input logic
``sg13g2_nor2_1``     40     two-input logic
``sg13g2_and2_1``     24     two-input logic
``sg13g2_or2_1``      24     two-input logic
``sg13g2_xor2_1``     16     comparison, parity
``sg13g2_mux2_1``     24     selection
``sg13g2_a21oi_1``    16     AND-OR with inversion
``sg13g2_o21ai_1``    16     OR-AND with inversion
``sg13g2_sdfrbpq_1``  32     register with asynchronous reset, on a chain
====================  =====  ===========================================

The spares are shared out in proportion to the logic. The core is divided into
8 by 8 bins (272.16 um square on the 1.1 outline), the placed standard cells
of each bin are counted by their centres, and each bin gets its share of the
328 spares, rounded by largest remainder. Bins without logic, under the macros
or the keep-out, get none. When the spares were first placed, on the 1.0
outline, 57 of the 64 bins held between 1 and 11 spares, and 56 bins hold
spares in the layout of releases 1.2 and 1.3 (section 9). The kinds are spread
evenly along one sequence before it is cut into the bins' shares, so every bin
holds a mix. Within a bin the spares stand on every fourth of the cells
nearest the bin's centre of logic, which is the mean of its cell centres. The
figures of each run are written to ``spare_cells.rpt`` among the flow's
reports.

Every spare gate input is tied low by an ``sg13g2_tielo`` cell named
``spare_tie_<n>``, which serves at most 8 pins of one bin, and every gate
output is left open. The spare flops take their clock from the net of the
``clk_core`` pad (``u_pad_clk_core.data_in``), which the clock tree builder
then buffers with the other core registers. Their ``D`` is tied low and
their ``RESET_B`` tied high by tie cells of their own, and the stitching
connects their scan input and scan enable and carries their output to the
next flop of the chain, so scan loads and observes them (Adak-DLE Test
Modes, section 2). Gates and flip-flops never share a tie cell. The gates,
their tie cells and tie nets carry dont_touch, so that repair leaves them
alone. The flip-flops and their tie cells carry none, because the clock tree
builder stops on a flip-flop under dont_touch.

To use a gate in a change, its dont_touch is cleared, its inputs are moved
from the tie net to the new logic and its output is connected. A spare flop
put to use keeps its clock and its place on its chain. Its ``D`` moves from
the tie net to the new logic, its ``RESET_B`` to a reset where the change
needs one, and its output, which already drives the next scan input, drives
the new logic as well.

When the spares were first placed, on the 1.0 outline, they and their 119
tie cells took 5,436 um2, which counts in the utilization and raised it by
0.1 points. The floorplan check counts the spare flops among the chained
scan flops. It fails where a spare gate has an input that is not tied low or
an output on a net, and where a spare flop is not clocked from the
``clk_core`` pad or has its ``D`` not tied low or its ``RESET_B`` not tied
high.

Release 1.3 placed the same 296 gates with 24 plain ``sg13g2_dfrbpq_1`` and
8 ``sg13g2_sdfrbpq_1`` flops. Every input of those flops was tied low, the
clock included, so none joined a scan chain or the clock tree and none drove
a functional net. The metal-layer change of release 1.3 used 11 of the 328
spares, ten gates and one plain flop (section 9). In release 2.0 that change
is part of the RTL, and on its new masks all 328 spares are free again.

9 Release 1.3 Revision
======================

This section records the spares that release 1.3 used. Release 1.3 changes
release 1.2 in the metal and via layers alone (Adak-DLE Specification, section
2.4). Its masks are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Every
other layer, the front-end layers, Via4, Metal5, the top metals and the fill
on each of them, equals release 1.2, which the comparison of the two GDS files
outside the masks (``make mask-xor``) and the sign-off's frozen check of the
DEF show. The pads, pins, die and every cell's place and size are unchanged,
so a package, board or probe card made for 1.2 serves 1.3.

The revision was built from the 1.2 final database by ``make eco-layout``,
and its hand-off views, written as for 1.2 from the revised layout, by
``make eco-handoff`` under ``build/eco/handoff/``. They are the same files
as in section 7. These targets and the mask comparison are not in the
current tree. They stand at commit a7620ad, from which release 1.3 is
rebuilt. The spares used are given in the following table, with the
distance of each to the mean of the pins that it joins.

====================  ===================  =====  ========  =========================
Spare                 Cell                 Bin    Distance  Function
====================  ===================  =====  ========  =========================
spare_or2_1_10        sg13g2_or2_1         4,4    139 um    reset or token next
spare_nor2_1_18       sg13g2_nor2_1        4,4    127 um    start free
spare_and2_1_10       sg13g2_and2_1        4,4    134 um    start issue
spare_nand2_1_18      sg13g2_nand2_1       4,4    135 um    pending and running
spare_or2_1_16        sg13g2_or2_1         3,5    361 um    hold unless waiting
spare_and2_1_16       sg13g2_and2_1        3,5    363 um    start hold
spare_mux2_1_10       sg13g2_mux2_1        4,4    125 um    engine claim after start
spare_dfrbpq_1_10     sg13g2_dfrbpq_1      4,4    136 um    ``start_held``
spare_a21oi_1_7       sg13g2_a21oi_1       5,4    239 um    ``start_held`` next, low
spare_nor2_1_16       sg13g2_nor2_1        3,4    292 um    ``start_held`` next
spare_or2_1_11        sg13g2_or2_1         5,4    381 um    UNDERRUN held back
====================  ===================  =====  ========  =========================

The flip-flop was clocked by ``clknet_leaf_653_u_pad_clk_core_data_in``, a
leaf of the core clock tree that had 6 sinks, and reset through ``net13319``.
Bins are counted from the southwest corner of the core, column first, as in
section 8. The spares left after the revision are given by kind in the
following table, written by ``scripts/spare_table.py`` from the revised DEF
of release 1.3.

====================  ======  ====  ====
Cell                  Placed  Used  Left
====================  ======  ====  ====
``sg13g2_inv_2``      40      0     40
``sg13g2_inv_4``      16      0     16
``sg13g2_buf_2``      24      0     24
``sg13g2_buf_4``      16      0     16
``sg13g2_nand2_1``    40      1     39
``sg13g2_nor2_1``     40      2     38
``sg13g2_and2_1``     24      2     22
``sg13g2_or2_1``      24      3     21
``sg13g2_xor2_1``     16      0     16
``sg13g2_mux2_1``     24      1     23
``sg13g2_a21oi_1``    16      1     15
``sg13g2_o21ai_1``    16      0     16
``sg13g2_dfrbpq_1``   24      1     23
``sg13g2_sdfrbpq_1``  8       0     8
Total                 328     11    317
====================  ======  ====  ====

The spares left in each bin are given in the following table, written by the
same script, with the north row of bins first and the west column on the
left. Bin 0,0 lies under the keep-out.

========  ===  ===  ===  ===  ===  ===  ===  ===
Row       0    1    2    3    4    5    6    7
========  ===  ===  ===  ===  ===  ===  ===  ===
7         3    0    0    0    0    0    0    2
6         11   6    7    6    6    4    8    13
5         12   8    10   8    9    12   12   11
4         1    7    8    6    3    7    10   7
3         0    6    3    3    4    3    2    7
2         8    7    3    3    4    3    3    6
1         2    9    2    2    2    3    2    4
0         0    4    4    4    4    4    4    5
========  ===  ===  ===  ===  ===  ===  ===  ===

In release 1.3 the bins around the scanout (columns 3 to 5, rows 3 to 5)
kept 3 to 12 spares each for a further change there.

