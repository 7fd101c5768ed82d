.. ============================================================================
.. unit_synthesis.rst  Synthesis of the frozen RTL unit by unit
.. ============================================================================

Synthesis by Unit
=================

Run U1 synthesized the frozen RTL of release 1.0 (commit 164b199, whose RTL
is that of 1780d85) with every module kept, so that cells, registers and
logic depth can be given for each instance under ``dle_core``. It was made
by ``make synth-units``, which writes the netlist and reports to
``build/units/`` and prints the tables of ``scripts/unit_report.py``. The
synthesis settings are those of the flow (slow corner, eight threads, the
register keep policy) with only the hierarchy kept. The flow's flat netlist
was rebuilt by the same call and is byte for byte the one it was before.

1 Cells by Unit
---------------

The counts are standard cells without pads and macros, and the area is
their area in um2. They are given in the following table.

==========================  ======  =========  =========
Unit                        Cells   Registers  Area
==========================  ======  =========  =========
u_fetch                     20,510  4,166      354,787
  u_setup                   8,938   1,769      154,776
  u_queue                   3,939   787        66,924
  u_issue                   3,217   576        53,164
  u_decode                  2,548   577        45,580
  own logic                 1,868   457        34,343
g_lane[0..3].u_blend        3,062   473        48,007
                            to      each       to
                            3,101              48,165
g_lane[0..3].u_cov          851     145        13,933
                            to      each       to
                            1,561              20,837
u_share                     3,498   335        47,334
u_scanout                   2,918   697        54,559
u_bitmap                    2,652   437        41,217
u_mbist (11 collars)        2,206   486        39,167
u_bridge                    1,503   417        29,901
u_linebuf (8 wrappers)      1,373   256        21,751
u_regs                      734     164        13,035
u_memarb                    592     104        9,370
u_spi                       339     66         5,684
dle_core own logic          272     0          2,072
SRAM wrappers (3)           190     160        8,077
clocks, resets, pads, tie   27      9          781
**total**                   54,102  9,769      890,687
==========================  ======  =========  =========

The four blend lanes hold 12,337 cells together and the four coverage
lanes 4,951. The fetch unit is 75 cells below the 20,585 of the
specification, section 2, and a blend lane is within 30 cells of its 3,090.
The RTL of the fetch unit has not changed since that figure was taken, and
a build at medium effort gives the same 20,510, so the settings of the
earlier run, which are not recorded, are the likely cause. The lanes differ
among themselves because each instance is built in place and the lane index
reaches it as a constant (coverage lane 0 has 851 cells, lane 3 1,561, with
the same registers). Keeping the hierarchy costs 1,629 cells against the
flat netlist of the flow (52,473), since no logic is shared across a unit's
ports.

2 Register Groups
-----------------

A group is one register of the source, with its rows where it is an array.
Of the 847 groups, the largest in the whole design are listed in the
following table.

==========================================  ===========  ====
Group                                       Rows x bits  Bits
==========================================  ===========  ====
u_core.u_fetch.u_queue.entry                6 x 127      762
u_core.u_scanout.u_fifo.storage             4 x 72       288
u_core.u_fetch.paint_table                  4 x 63       252
u_core.u_bridge.u_write_fifo.storage        4 x 54       216
u_core.u_fetch.u_issue.older_held           162          162
u_core.u_fetch.u_issue.younger_held         162          162
u_core.u_fetch.u_decode.setup_sums          138          138
u_core.u_fetch.buffer                       4 x 33       132
u_core.u_bitmap.g_texel.texel_argb          4 x 32       128
u_core.u_bitmap.window                      128          128
u_core.u_fetch.u_issue.group_cov            104          104
u_core.u_fetch.u_setup.u_divider.unit.work  3 x 32       96
u_core.u_bitmap.job_position                84           84
u_core.u_bitmap.job_color                   72           72
u_core.u_scanout.u_fifo.rd_data             72           72
u_core.u_scanout.u_read.fifo_wr_data        72           72
u_core.u_bmp_ram_0.dout_q                   64           64
u_core.u_bmp_ram_1.dout_q                   64           64
u_core.u_fetch.u_decode.paint               63           63
u_core.u_fetch.u_decode.prim                63           63
==========================================  ===========  ====

The fetch unit's groups below those of the table above are
``u_issue.op_paint`` (63), ``u_setup.u_divider.unit.den`` (3 x 15),
``u_setup.j4_num`` (32), ``u_decode.u_point.product`` (28),
``u_decode.u_point.outer`` (27) and ``u_setup.s2_dy_square``,
``s3_reach``, ``s4_reach`` and ``s5_reach`` (27 each).

The largest groups of blend lane 0 are given in the following table. The
other lanes have the same groups.

=========================  ====
Group                      Bits
=========================  ====
last1_data                 32
last2_data                 32
stage4_destination         32
wr_data                    32
stage4_source              27
stage5_kept                27
stage2_stencil             25
stage3_stencil             25
stage4_stencil             25
stage2_color               24
stage3_color               24
stage5_source              24
stage3_factor_src          18
stage4_factor_dst          18
stage2_alpha_product       16
=========================  ====

3 Fan-in Cones
--------------

A cone counts the cells between a group's data pins and the registers,
macros and ports before them. Cones overlap, so they do not add up. The
largest are listed in the following table.

=====================================  ====  ==========
Group                                  Bits  Cone cells
=====================================  ====  ==========
u_core.u_fetch.u_queue.entry           762   3,616
u_core.u_fetch.u_issue.older_held      162   2,127
u_core.u_fetch.u_issue.younger_held    162   1,897
u_core.u_bitmap.g_texel.texel_argb     128   1,791
u_core.u_fetch.paint_table             252   1,234
u_core.u_share.s1_product              34    1,224
u_core.u_fetch.u_decode.setup_sums     138   1,163
u_core.u_share.s3_ramp_product         19    1,093
u_core.u_fetch.u_decode.paint          63    1,027
u_core.u_fetch.u_decode.prim           63    978
u_core.u_fetch.buffer                  132   921
u_core.g_lane[*].u_blend.stage5_kept   27    880 to 891
u_core.u_fetch.u_queue.occupied        6     881
u_core.u_fetch.u_queue.count           4     858
=====================================  ====  ==========

4 Registers Kept by Policy
--------------------------

The flow keeps every register of the source, also those that are constant,
or equal or complementary to another, from reset on. A flat build that
lets synthesis drop or join them (``SYNTH_REGISTER_POLICY=free``, used for
this figure only) is compared with the flow's netlist in the following
table. Cells and area are standard cells only.

==========  ========  ========  ========
Figure      Keep      Free      Change
==========  ========  ========  ========
Cells       52,473    50,891    -1,582
Registers   9,769     9,421     -348
Area (um2)  881,079   847,019   -34,060
==========  ========  ========  ========

The free build's register record names 355 bits that exist only because of
the keep policy: 299 equal to another bit, 19 complementary to another and
37 constant. Both builds drop the bits that nothing reads (50 free, 57
kept). The largest shares are ``u_fetch.u_decode.setup_sums`` (30 bits),
``u_share.s1_ramp`` (18), ``u_fetch.u_setup.r1_high_margin`` (15),
``u_share.s1_reach`` (14), ``u_share.s1_slope`` (13), ``u_fetch.u_setup.s2_xa``
and ``s3_xa`` (12 each), and the ``addr_q`` of every BIST collar (10 in each
bitmap collar, 8 in each line-buffer collar).

5 Observations
--------------

The fetch unit holds 38% of the cells and 43% of the registers. Its setup
stage alone (8,938 cells, 1,769 registers) is larger than any other unit.

Several groups are arrays of a few rows in flip-flops, which a register
file or a small memory could hold: the span queue (6 x 127), the paint
table (4 x 63), the fetch buffer (4 x 33) and the two dual-clock FIFOs
(4 x 72 in scanout, 4 x 54 in the host bridge). Together they are 1,650
bits, and the span queue also has the largest cone (3,616 cells).

The 63-bit paint state is held four times in the paint table and once each
in ``u_decode.paint`` and ``u_issue.op_paint``, and ``prim`` (63) is held in
the decoder as well. The issue stage keeps two hazard histories of 162 bits
each (``older_held``, ``younger_held``), whose cones are the second and
third largest.

In each blend lane the 32-bit word is registered four times
(``last1_data``, ``last2_data``, ``stage4_destination``, ``wr_data``) for
forwarding and write-back, and the 25-bit stencil and 24-bit colour are
carried through three and two stages. The 8-bit addresses of each
line-buffer collar and the 10-bit addresses of each bitmap collar are
equal to the list collar's address from reset, and are joined to it when
the keep policy is off.

6 What Was Not Checked
----------------------

The cone counts come from the kept-hierarchy netlist, whose logic differs
from the flat netlist at each port. The cause of the 75-cell gap to the
earlier fetch figure was not found. No timing of the unit netlist was
examined, and no layout was made from it.

7 The 1.1 RTL by Unit (U2)
--------------------------

The same target on the RTL frozen for 1.1 (commit 7bddb0e) gives 46,811
cells and 7,678 registers with the hierarchy kept (44,469 flat). The units
that changed most are compared with U1 in the following table.

======================  ======  ======  =========  =========
Unit                    U1      U2      Registers  Registers
                        cells   cells   U1         U2
======================  ======  ======  =========  =========
u_fetch                 20,510  15,294  4,166      3,044
blend lane, each        3,080   2,880   473        360
coverage lanes and      8,449   8,188   915        721
share
u_scanout               2,918   2,441   697        544
u_bitmap                2,652   2,583   437        337
u_bridge and u_memarb   2,095   1,594   521        376
======================  ======  ======  =========  =========

8 The 1.2 RTL by Unit (U4)
--------------------------

Run U4 repeated ``make synth-units TOOL_THREADS=4`` at commit 09b2963, whose
RTL and synthesis script and settings are those of the release commit
64715c3. The target first built the flow's flat netlist, which equals W8's
byte for byte (44,122 cells in the synthesis report, 44,089 without the 22
supply pads and 11 macros), then the build with every module kept and the
flat build without the keep policy, in 2 minutes in all. With the hierarchy
kept the design has 46,454 standard cells, 7,478 registers and 0.73 mm2,
against 46,811 cells, 7,678 registers and 0.74 mm2 in U2. The units are
given in the following table.

==========================  ======  =========  =========
Unit                        Cells   Registers  Area
==========================  ======  =========  =========
u_fetch                     15,060  3,023      258,632
  u_setup                   6,468   1,127      105,358
  u_queue                   2,703   525        45,726
  u_decode                  2,444   525        42,568
  u_issue                   1,630   389        30,761
  own logic                 1,815   457        34,220
g_lane[0..3].u_blend        2,848   358        41,324
                            to      each       to
                            2,872              41,609
g_lane[0..3].u_cov          724     72 to 96   9,675
                            to                 to
                            1,521              18,435
u_share                     3,571   332        47,765
u_blend_share               143     107        5,730
u_bitmap                    2,534   337        35,998
u_scanout                   2,529   562        45,870
  u_fifo                    1,386   386        28,271
u_mbist (11 collars)        1,914   326        30,790
u_linebuf (8 wrappers)      1,418   256        22,185
u_bridge                    1,313   362        26,214
  u_write_fifo              894     256        18,226
u_regs                      649     132        11,030
u_memarb                    279     14         3,169
u_spi                       335     66         5,655
dle_core own logic          277     0          2,297
SRAM wrappers (3)           190     160        8,060
clocks, resets, gates       29      9          793
**total**                   46,454  7,478      729,917
==========================  ======  =========  =========

The four blend lanes hold 11,430 cells and the four coverage lanes 4,783.
Coverage lane 0 has 24 registers fewer than the others, because since step
A10 it takes its ramp position and the low bits of 48S from the coverage
share. The lanes also differ in cells because each is built with its index
as a constant, as in U1. The flat netlist shares logic across unit ports
and counts 2,365 cells (5.1%) fewer than the sum of the units.

The seven rounding products of a blend lane were sized from the fan-in cones
of its pipeline registers, which the report script gave with ``--cones 400``
on the same build. In lane 0 the alpha product feeds ``stage2_alpha_product``
(345 cells), the three source terms ``stage4_source`` (742) and the three
destination terms with the forwarding select ``stage5_kept`` (860). These
cones, 1,947 cells at most since they may share cells, and the lane's 358
registers are up to 80% of its 2,862 cells.

The registers that the keep policy alone holds are now few. The flat builds
with and without it compare as in the following table.

==========  =========  =========  ======
Figure      Keep       Free       Change
==========  =========  =========  ======
Cells       44,122     43,496     -626
Registers   7,478      7,462      -16
Area (um2)  2,951,648  2,948,793  -2,855
==========  =========  =========  ======

The free build names 17 bits that are equal, complementary or constant (355
in U1) and 22 that nothing reads. The cell counts include the 33 supply pads and macros here, and the area is the
synthesis estimate with its wire load. No timing of the unit netlist was
examined, and the cones overlap where a register feeds two groups.
