.. ============================================================================
.. eco_correlation.rst  Hold correlation of the ECO stage with sign-off
.. ============================================================================

ECO Hold Correlation (E3)
=========================

The ECO stage (``flow/eco.tcl``) delays every SRAM input whose hold slack,
in its own extraction and with the constraints of each mode, lies under its
margin. At release 1.0 the margin was 0.07 ns, yet sign-off's worst hold
(W4) was +0.034 ns at ``u_lb_0_1`` ``B_BIST_ADDR[5]``, fast corner, in every
mode. Run E3 compared the two timings on the release layout, found the
cause, and set a new margin. The ECO was not run again.

1 Method
========

The release layout of commit 0c49ff2 was timed in scratch sessions outside
the repository, with 4 threads. Sign-off's slack of each endpoint was taken
from the release run (``timing/MODE/fast_1p32V_m40C/sta.tsv``). An OpenROAD
session built like sign-off's (fast Liberty only, the release SPEF read
before and after the constraints, propagated clocks, on-chip variation)
reproduced those figures within 0.05 ps and gave the path split. The ECO
side re-timed the ECO's final database as ``flow/eco.tcl`` does: both
corners loaded, its own extraction with the platform's rules, and the
constraints read for each mode before extraction. Each hold path was split
into the clock term (launch arrival less capture arrival, net of clock
reconvergence pessimism), the data path delay, and the SRAM's or flop's
library hold time.

The 30 worst hold endpoints at the fast corner are the same in func, bist
and shift. Sign-off's slacks differ by at most 0.04 ps between the modes,
and the ECO's not at all, so only func is listed.

2 Endpoints
===========

The endpoints are listed in the following table. The difference is the
ECO's slack less sign-off's, so a positive figure means that the ECO is
optimistic. The clock, data and hold columns add up to it, each as the
share of that term in the difference. Lane endpoints are the scan inputs
(``SCD``) of flops, which the ECO does not repair.

===  =================================  =============  ========  ==========  ==========  =========  =========
No.  Endpoint                           Sign-off (ns)  ECO (ns)  Diff. (ps)  Clock (ps)  Data (ps)  Hold (ps)
===  =================================  =============  ========  ==========  ==========  =========  =========
1    u_lb_0_1 B_BIST_ADDR[5]            +0.0338        +0.0298   -4.0        -13.7       +2.9       +6.8
2    u_lb_1_2 B_DIN[27]                 +0.0465        +0.0886   +42.1       +25.7       +15.0      +1.5
3    u_lb_1_2 B_DIN[29]                 +0.0547        +0.0969   +42.2       +25.4       +15.4      +1.5
4    u_lb_0_2 B_DIN[27]                 +0.0595        +0.0988   +39.3       +24.2       +14.4      +0.5
5    lane 0 stage3_stencil[15] SCD      +0.0736        +0.1067   +33.1       +32.6       +0.3       +0.2
6    lane 0 stage2_stencil[15] SCD      +0.0752        +0.1083   +33.1       +31.9       +0.9       +0.3
7    lane 0 stage5_stencil[5] SCD       +0.0779        +0.1119   +34.0       +32.3       +1.3       +0.5
8    u_lb_0_1 A_BIST_ADDR[6]            +0.0790        +0.0760   -3.0        -13.0       +3.7       +6.3
9    u_lb_0_1 B_BIST_ADDR[6]            +0.0795        +0.0764   -3.1        -13.0       +3.7       +6.2
10   u_lb_0_3 B_BIST_ADDR[2]            +0.0800        +0.0704   -9.6        -21.6       +4.7       +7.4
11   u_lb_0_1 A_BIST_ADDR[4]            +0.0808        +0.0777   -3.1        -12.7       +3.5       +6.2
12   u_lb_0_1 B_BIST_ADDR[4]            +0.0825        +0.0789   -3.6        -12.7       +3.4       +5.7
13   lane 0 stage4_factor_dst[7] SCD    +0.0828        +0.1208   +38.0       +34.8       +2.3       +0.9
14   lane 0 stage2_stencil[10] SCD      +0.0834        +0.1141   +30.7       +29.3       +1.1       +0.3
15   lane 0 wr_data[25] SCD             +0.0840        +0.1116   +27.6       +26.1       +1.1       +0.4
16   lane 2 s3_column_cov[2] SCD        +0.0861        +0.0965   +10.4       +9.4        +0.5       +0.6
17   u_bmp_ram_0 A_BIST_DIN[33]         +0.0868        +0.0761   -10.7       -22.0       +8.6       +2.8
18   u_bmp_ram_0 A_BIST_DIN[32]         +0.0875        +0.0762   -11.3       -22.0       +8.2       +2.6
19   lane 0 stage2_stencil[11] SCD      +0.0878        +0.1171   +29.3       +28.0       +1.0       +0.3
20   lane 0 stage4_destination[24] SCD  +0.0889        +0.1189   +30.0       +27.1       +2.2       +0.6
21   u_bmp_ram_0 A_BIST_DIN[31]         +0.0894        +0.0771   -12.3       -22.0       +7.5       +2.2
22   u_lb_1_2 B_BIST_WEN                +0.0899        +0.0946   +4.7        -0.9        +4.0       +1.7
23   u_bmp_ram_0 A_BIST_DIN[30]         +0.0900        +0.0773   -12.7       -22.0       +7.3       +2.1
24   u_bmp_ram_0 A_BIST_DIN[29]         +0.0900        +0.0773   -12.7       -22.0       +7.3       +2.1
25   lane 0 stage4_destination[27] SCD  +0.0907        +0.1215   +30.8       +28.1       +2.0       +0.7
26   u_lb_0_1 B_BIST_ADDR[1]            +0.0909        +0.0876   -3.3        -12.7       +2.4       +6.9
27   u_lb_0_1 A_BIST_ADDR[1]            +0.0920        +0.0877   -4.3        -12.7       +1.7       +6.7
28   lane 1 s1_word[4] SCD              +0.0922        +0.1064   +14.2       +9.3        +5.0       -0.2
29   u_bmp_ram_0 A_BIST_ADDR[8]         +0.0923        +0.0782   -14.1       -22.0       +4.0       +3.9
30   u_list_ram A_BIST_ADDR[4]          +0.0924        +0.0899   -2.5        -25.2       +20.6      +2.1
===  =================================  =============  ========  ==========  ==========  =========  =========

On the 19 SRAM endpoints the difference runs from -14.1 to +42.1 ps (mean
+0.9 ps), and on the flops' scan inputs from +9.4 to +38.0 ps.

3 Variants of the ECO's Timing
==============================

The ECO's session was then run with its parasitics and corners changed one
at a time. The derates are the same in both sessions, because both read
``set_timing_derate -early 0.95`` and ``-late 1.05`` from ``flow/constraints/adak_dle.sdc``
(sign-off's ``effective.sdc`` shows them unchanged). The slacks of four
endpoints in each variant are given in the following table, in ns.

==============================================  ========  ========  ========  ========
Session                                         lb_0_1    lb_1_2    lb_1_2    lb_0_2
                                                ADDR[5]   DIN[27]   DIN[29]   DIN[27]
==============================================  ========  ========  ========  ========
ECO as in the release, both corners             +0.0298   +0.0886   +0.0969   +0.0988
ECO, fast corner alone                          +0.0298   +0.0886   +0.0969   +0.0988
ECO, sign-off's nominal SPEF at fast            +0.0436   +0.0669   +0.0760   +0.0773
ECO, sign-off's SPEF per corner, both corners   +0.0338   +0.0464   +0.0545   +0.0595
ECO, sign-off's SPEF, fast corner alone         +0.0338   +0.0464   +0.0545   +0.0595
Sign-off (W4)                                   +0.0338   +0.0465   +0.0547   +0.0595
==============================================  ========  ========  ========  ========

With sign-off's SPEF read by ``read_spef -corner`` for each corner, the
ECO's session gives sign-off's slack within 0.3 ps on all 30 endpoints in
all three modes. Loading one corner or two changes nothing for these paths,
because no divided or generated clock lies on them. The whole difference
is therefore in the parasitics.

4 Cause
=======

Two effects met at ``B_BIST_ADDR[5]``.

The first is the ECO's own edit. On the routed database before the ECO,
this pin read +0.0701 ns in the ECO's timing, just over the margin, so it
was not selected. Its sibling ``A_BIST_ADDR[5]``, driven by the same
register ``u_collar_lb_0_1.addr_q[5]``, was, and its delay cell took that
load off the shared net. The data path to ``B_BIST_ADDR[5]`` became 15.8 ps
faster, and the sharper edge raised the SRAM's hold requirement from 0.3105
to 0.3351 ns, so the pin fell to +0.0298 ns. The stage reports this after
its edits but does not act on it::

   [INFO FLW-0960] after the ECO, mode func
   u_core.u_linebuf.u_lb_0_1.u_macro/B_BIST_ADDR[5] (RM_IHPSG13_2P_256x32_c2_bm_bist)    1.94    1.97    0.03 (MET)

On this pin the ECO was 4 ps pessimistic, so the miss of the margin comes
from the edit and not from the extraction.

The second is the extraction. Sign-off extracts once with OpenRCX and the
kit's rules and scales the capacitance for each corner (``*C_UNIT 0.88 PF``
in the fast SPEF, 1.12 in the slow one). The ECO extracts with the same
rules file through the router's own extractor and times both corners on the
one nominal result. Reading the nominal SPEF at the fast corner closes about
half of the gap on the lane 2 ``B_DIN`` paths (+42 to +20 ps), and the rest
lies in the extractors themselves, mostly on clock nets: the ECO also puts
the bond pad's metal on the ``clk_core`` port net (0.772 ns to the pad pin,
against 0.091 ns at sign-off), which the reconvergence credit removes only
in part. The ECO is optimistic where a lane's gated tree launches into an
early SRAM branch (``u_lb_1_2`` and ``u_lb_0_2`` ``B_DIN``), and pessimistic
on the BIST pins, whose launch and capture both come from the BIST gate.
The library hold times differ by 7 ps at most, through the slews, so the
SRAM's hold tables are not a cause.

The error over every SRAM input within 0.5 ns of hold at sign-off (the
worse of its two corners, against the ECO's worst over both corners) is
given in the following table.

======  ==========  ============  ============  ============  ==============
Mode    Inputs      Least (ps)    Median (ps)   Most (ps)     Over +40 ps
======  ==========  ============  ============  ============  ==============
func    1,151       -86.5         -1.9          +60.8         90
bist    1,151       -86.5         -1.9          +60.8         90
shift   1,151       -86.5         -1.9          +60.8         90
======  ==========  ============  ============  ============  ==============

The most optimistic inputs are all on ``u_lb_1_2`` (``A_ADDR[2]``
+60.8 ps, ``B_DIN[23]`` +60.7 ps), whose clock comes over a lane 2 branch.

5 Margin
========

The margin is raised from 0.07 to 0.11 ns. It covers the largest measured
optimism of the ECO at an SRAM input (61 ps) and the largest shift that a
delay cell on a sibling load caused (40 ps), and leaves 9 ps. An input that
the ECO passes at 0.11 ns should therefore keep positive hold at sign-off.
Sign-off's figures could not be read inside the ECO, because sign-off times
the layout that the ECO writes.

The effect on the release's routed database, in the ECO's own timing, is
given in the following table.

=================================================  ============  ============
Item                                               0.07 ns       0.11 ns
=================================================  ============  ============
SRAM inputs under the margin (delay cells)         24            87
Worst slow-corner setup at those inputs (W4)       -             +4.45 ns
Worst hold after the ECO, own timing               +0.030 ns     not run
Worst hold at sign-off                             +0.034 ns     not run
=================================================  ============  ============

A delay cell costs well under 1 ns at the slow corner, so the 4.45 ns of
setup slack at these inputs is not at risk.

6 What Was Not Checked
======================

The ECO was not run with the new margin, as the release layout stays as it
is, so the gain is an estimate until the next layout is signed off. The
slow corner was not split, since its worst hold is +0.163 ns. The
extraction difference was not traced to single layers or to the via
resistances. The ECO still selects its pins once and does not time again
between its edits and the routing, so a sibling shift larger than 40 ps
would still escape it. The flops' scan inputs, where the ECO reads up to
38 ps over sign-off, are repaired by the flow's own margin of 0.1 ns and
were not studied further.

7 Outcome on the 1.1 Layout
===========================

The 1.1 layout (R11, rebuilt by the release runs W6 and W7) ran the ECO with
the 0.11 ns margin. The ECO delayed the 98 SRAM inputs that it read under
that margin, and its route left no marker after one round. Sign-off then
read the worst SRAM input at +0.091 ns at the fast corner (``B_MEN`` of
``u_lb_1_2``), 19 ps under the ECO's margin and within the 61 ps of
optimism that this record measured, and no SRAM input under 0.05 ns. The
design's worst hold, +0.070 ns, is on a synchronizer flop, which the flow's
own repair handles.
