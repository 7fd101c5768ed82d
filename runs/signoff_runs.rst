.. ============================================================================
.. signoff_runs.rst  Whole sign-off runs of the routed layout
.. ============================================================================

Sign-off Runs
=============

Two whole runs of the sign-off command were made on routed layouts. The
first (W1) read layout R9, whose RTL predated the freeze, and was stopped in
its DRC step after 85 minutes, when the layout had been rebuilt from the
frozen RTL. The second (W2) read layout F1, built from commit f954b85, and
is the run behind the README's figures. The groups of both runs are
compared in the following table.

============  =====================================  =====================================
Check         W1, layout R9                          W2, layout F1
============  =====================================  =====================================
structure     fail: latch u_core.u_spi.armed         pass
crossings     fail: raw rst_n past the reset         pass, 17 of 17
              synchronizers (1,048 flops), latch
equiv         fail: 3 registers (stale layout)       pass
constrained   fail: latch with no clock              pass
slack         fail: hold -3.1 ps, shift, fast        fail: hold -18.9 ps, 2 endpoints into
                                                     an SRAM's B_DIN, fast corner
electrical    fail: spi_io 10.29 pF                  fail: spi_io 10.29 pF; one SRAM's
                                                     clock pins 0.657 ns slew (0.595)
lvs           pass, 26 of 26                         pass, 26 of 26
ir            pass (VDD 0.52%)                       pass (VDD 0.52%, VSS 0.37%)
gatesim       pass, 24 of 24                         pass, 24 of 24
drc           stopped                                fail: 43 markers where a TopMetal1
                                                     strap meets a macro grid edge
                                                     (TV1.a 8, TV1.b 34, M5.b 1);
                                                     density passes
============  =====================================  =====================================

The latch and the stale registers of W1 came from the layout's RTL (a chip
select latch replaced at cd80a57). The crossing failure was real in the
frozen RTL as well: synthesis had built the reset synchronizers' test
bypass as a mux with a consensus term, which carried the raw reset to
1,048 flops in functional mode. A kit mux cell in its place (1780d85)
passed all 17 crossing items.

The 10.29 pF on each ``spi_io`` port is the 10 pF board load that the
locked limits put on every port plus the pad's own pin. It is past the end
of the bidirectional pad's delay tables (10 pF) and far past the 1.2 pF
limit of the ``sg13g2_buf_4`` that the limits name as the board driver of
every input. No bidirectional pad of the kit is characterized beyond
10 pF, so the item stays open against the limits as they are written.

After W2 two of its failures were closed on the routed database. The ECO
stage (E1, 4a9d13b) adds two buf_8 cells on the long clock branches of two
line-buffer SRAMs and 14 delay cells on one SRAM's B_DIN bits; a sign-off
run of slack, electrical and routing on E1 then gives the lines below. The
macro check failed in W2 because the bond pad had no timing view or model;
with the project's own views (1a3bd24) it passes 29 of 29.

::

   FAIL  electrical   19 of 28 items passed
         fail capacitance/{func,bist,shift}/{slow,typ,fast}: 8 pins over;
              worst spi_io[0] 1.029e+04 fF (at most 1200)
   PASS  slack        60 of 60 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.19499 hold_slack_ns=0.055586

The DRC markers of W2 all lie at x = 2,421.6 to 2,422.7 um, where a
TopMetal1 strap of the core grid runs along the east edge of the line-buffer
macros and the macro grid's Metal5-to-TopMetal1 connections place clipped
TopVia1 arrays beside the core grid's own. The earlier outline (R9) put no
strap there and had no such marker. The fix is to set the TopMetal1 strap
offset so that no strap straddles a macro edge, which needs a new layout
and a new DRC run; it is listed as open.

Short excerpts of W2's reports follow.

::

   PASS  crossings    17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed      (VDD 0.52%, VSS 0.37%)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (30 of 30, control 16 of 20)
   FAIL  slack        57 of 60 items passed
         fail hold/func/fast_1p32V_m40C: -0.018897 ns, u_core.g_lane[2].u_blend.
              wr_data[0] to u_core.u_linebuf.u_lb_1_2.u_macro/B_DIN[0];
              2 of 20864 endpoints miss
   FAIL  drc          3 of 6 items passed
         fail rule/M5.b: 1 at (2422.24, 945.32)
         fail rule/TV1.a: 8 at (2421.75, 1307.78) and 7 more
         fail rule/TV1.b: 34 at (2422.17, 408.02) and 33 more
         note: the kit's extra rules were not run: decks.extra_rules is false

Run W3: ``make signoff`` from a Clean Checkout
==============================================

W3 cloned commit a7a0fd6 into an empty folder and ran ``make signoff``
there: synthesis, the layout to a routed database, the ECO stage, the final
DEF and GDS with seal ring and fill, then the whole sign-off command and the
project's own checks on that layout and its netlist. It took 65 minutes,
the layout about 5 on eight threads and the sign-off command 56 on seven,
most of them in DRC and LVS, which ran side by side. Its synthesized netlist, final
DEF and final netlist were byte for byte those of R10, built in the working
tree from the same sources.

Every check of the command passed except three items of DRC, which failed
because the rows that signoff/pending still held for the grid seam no longer
matched any marker. The deck itself found nothing::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed        (VDD 0.563%, VSS 0.411%)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        (30 of 30, control 16 of 20)
   FAIL  drc          3 of 6 items passed
         fail pending/rule/TV1.a: nothing fails under the pending row
              adak_dle:drc:rule/TV1.a: remove the row
         (the same for TV1.b and M5.b)
         note: the kit's extra rules were not run: decks.extra_rules is false
              in a design of over 10,000 cells
   PASS  lvs          26 of 26 items passed
   PASS  goals        2 of 2 items passed
   figures: synth_cells=52507 die_area_um2=8.8182e+06 cell_area_um2=1.1445e+06
            power_mw=79.144 setup_slack_ns=0.14491 hold_slack_ns=0.033826
   SIGNOFF FAIL adak_dle (not signed off): 27 passed; failed: drc

The rows were removed, so that a run of the same layout ends with nothing
pending. The worst setup is the ``irq`` output at the slow corner
(+0.145 ns) and the worst hold a BIST address pin of ``u_lb_0_1`` at the
fast corner (+0.034 ns), both in every mode that times them. The own checks
passed on the same layout; their figures are in the record of the own
checks. The kit's extra DRC rules (``decks.extra_rules``) were not run, as
the command leaves them out at this size.

Run W4: Release 1.0
===================

W4 cloned commit 0c49ff2, which differs from a7a0fd6 by the empty pending
list, the 20-case march test, the pad-order check and documents, and ran
``make signoff`` there with the release bars (``signoff run --release``).
It rebuilt the same layout as W3, byte for byte in the final DEF, and took
60 minutes. Its report ends as follows::

   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=52507 die_area_um2=8.8182e+06 cell_area_um2=1.1445e+06
            power_mw=79.144 period_ns=9.708 setup_slack_ns=0.14491
            hold_slack_ns=0.033826
   SIGNOFF PASS adak_dle: 29 passed; not applicable: lock, frozen, rebuilt,
            levels, faults

The lock check does not apply in a clone that has no locked files beside
it; the same configuration's lock comparison passes in the working tree
(``signoff lock``: LOCK PASS). The figures equal W3's, which the record check
held within 2% of ``runs/signoff.csv``. The own checks passed on the same
layout and netlist, among them the 20-case march test (every macro passes
clean, each stuck bit fails its own macro alone, BIST_DONE after 10,256
core cycles) and the pad-order check (56 pads in the order of the
specification, section 7). The kit's extra DRC rules were not run, as the
command leaves them out at this size. ``make handoff`` then wrote the
hand-off views from W4's final database.

Runs W5 to W7: Release 1.1
==========================

The 1.1 layout was first built in the working tree as R11, on the outline
derived again at the 1.1 freeze (Adak-DLE Specification, section 8.1), and
its figures were written to ``runs/signoff.csv`` with ``--record`` (checks
bench, placement, exceptions, slack, power, size, routing, constrained and
sdc). Each release run then cloned the named commit into an empty folder
and ran ``make signoff`` with the release bars, as W4 did.

W5 (commit a5986b9) rebuilt the same layout, with a final DEF equal to
R11's and a GDS that differs only in its time stamps, and was stopped after
its crossings check failed::

   FAIL  crossings    14 of 17 items passed
         fail unlisted/func: 14 crossings with no [[crossing]] entry:
              u_core.u_bridge.request_offset[9] (clk_spi) to
              u_core.u_bridge.stage_offset[9] (clk_core), ...
         fail qualified/u_core.u_bridge.request_addr: matches no crossing

The host bridge of 1.1 holds the read address as a region and an offset in
place of ``request_addr``, with the same toggle qualification, and the
crossing list still named the old register. The entry now names the new
ones, and ``--only crossings`` passed 17 of 17 on R11.

W6 (commit 1a44fe5) passed every check of the command but one, and every
own check. The faults check ran the chip-select fault's command on a clean
copy first, and it failed there, because the fast hand-off SPEF that the
command reads was written only later, by the own checks::

   ERROR faults       6 of 7 items passed
         error cs_race_margin: the command fails without the fault
   SIGNOFF FAIL adak_dle (not signed off): 29 passed; failed: faults

The signoff target of the Makefile now writes the hand-off SPEFs before the
command runs. With them in place, ``--only faults`` passed 7 of 7 in W6's
folder. W6 took 66 minutes. Its figures were those of R11 to the last digit:

   figures: synth_cells=44436 die_area_um2=8.2876e+06 cell_area_um2=9.4276e+05
            power_mw=63.633 setup_slack_ns=0.51936 hold_slack_ns=0.069971
            bench_line_cycles=2038 wire_length_um=3.9271e+06

The worst setup path runs from ``u_issue.group_offset`` into the coverage
share's product at the slow corner (+0.519 ns in func and bist), ahead of the
``irq`` output (+0.570 ns). The worst hold is the first stage of a host-FIFO
pointer synchronizer at the fast corner in shift (+0.070 ns), and the worst
SRAM input is ``B_MEN`` of ``u_lb_1_2`` (+0.091 ns). IR drop is 0.47% on VDD
and 0.30% on VSS. The mutant check kills 29 of 30 and 15 of 20 (runs
record of the mutant survivors).

W7 (commit 64dd032) is the release run of 1.1. It rebuilt the same layout
(final DEF equal to R11's and W6's), took 65 minutes, and its report ends as
follows::

   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=44436 die_area_um2=8.2876e+06 cell_area_um2=9.4276e+05
            power_mw=63.633 period_ns=9.708 setup_slack_ns=0.51936
            hold_slack_ns=0.069971 bench_line_cycles=2038
   SIGNOFF PASS adak_dle: 30 passed; not applicable: lock, frozen, rebuilt,
            levels

The goals held synthesized cells at 44,600 or fewer, the busiest line at
2,934 cycles or fewer and the die at the 1.1 outline, beside the locked
goals. The faults check planted the seven bad inputs of the own checks and
saw each caught. Every own check passed on the same layout and netlist, with
the figures of W6 (record of the own checks). The kit's extra DRC rules were
left out of W7, as the release bars do at this size, and were run alone on
the same GDS (next section).

Run X1: The Kit's Extra DRC Rules
=================================

The extra rules of the kit's deck, which the release bars leave out at this
size, were run alone on the 1.1 release GDS, that of W7, with the variant
``-D drc_rules=extra`` of the configuration (``--only drc``, an output folder
of its own; ``make drc-extra`` runs the same on the working tree's GDS).
The command splits the extra rules into six parts on one core each and
runs the main deck's front-end, back-end, well and density parts beside
them. A first run on R11's GDS, which equals W7's but for its time stamps,
was stopped by the end of its working session after 3 hours, with parts 0
and 4 unfinished. The run was then repeated on W7's own GDS, with the
results in the following table.

=============================  ==================  =========  ==========
Part                           Rules               Time       Markers
=============================  ==================  =========  ==========
extra 1, 2, 3                  back-end layers     25-42 min  0
extra 5                        remaining layers    37 min     0
extra 4                        LU.c, LU.c1         3 h 41     0
extra 0                        front-end layers    5 h 03     0
main deck, front and wells     as at a release     under 1 h  0
main deck, back end            as at a release     under 1 h  804 Pad.fR
density                        as at a release     under 1 h  0
=============================  ==================  =========  ==========

The 804 Pad.fR markers lie where each bond pad meets its I/O cell. The
command notes them and does not count them, as it does at every release
(W7 reported the same count).

Part 0 holds the front-end rules (NWell, PWell block, nBuLay, Activ, thick
gate oxide, GatPoly, their fillers, pSD and the like), which the command
runs flat on one core. It ended after 5 hours, and the run's report reads
as follows::

   PASS  drc          3 of 3 items passed, 18771 s
         note: not counted: 804 markers inside black boxes, where a bond pad
               meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
               Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules and density, and found 0 violations, so the 1.1
release GDS meets the kit's extra rules. The 1.2 GDS was run with them
later (run X2).
While part 0 ran, the kit's own DRC runner was also started by hand on the
same GDS in its deep mode, for information only. Its front-end and latch-up
tables ended within 16 minutes each with 0 markers, and it was stopped once
the command had given its verdict.

Run X2: The Kit's Extra DRC Rules on 1.2
========================================

The extra rules were run in the same way on the 1.2 release GDS. A clean
checkout of commit 64715c3 ran ``make drc-extra`` into an empty build
folder, which rebuilt the layout of W8 (final DEF equal byte for byte) and
then ran ``signoff run signoff/adak_dle.toml -D drc_rules=extra --only drc``
with an output folder of its own. Its DRC started at 13:02 and shared the
machine with run R14, the mutant proofs and the delay simulations. Its
parts gave the results in the following table.

=============================  ==================  =========  ==========
Part                           Rules               Time       Markers
=============================  ==================  =========  ==========
extra 1, 2, 3                  back-end layers     16-30 min  0
extra 5                        remaining layers    26 min     0
extra 4                        LU.c, LU.c1         3 h 19     0
extra 0                        front-end layers    4 h 39     0
main deck, front and wells     as at a release     under 1 h  0
main deck, back end            as at a release     under 1 h  804 Pad.fR
density                        as at a release     under 1 h  0
=============================  ==================  =========  ==========

The 804 Pad.fR markers are those of X1 and of every release, where each
bond pad meets its I/O cell, and the command notes them and does not count
them. The run's report reads as follows::

   PASS  drc          3 of 3 items passed, 17288 s
         note: not counted: 804 markers inside black boxes, where a bond pad
               meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
               Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules and density and found 0 violations, so the 1.2
release GDS meets the kit's extra rules as well. The whole run took 4 hours
48 minutes.
