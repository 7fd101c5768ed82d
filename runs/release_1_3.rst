.. ============================================================================
.. release_1_3.rst  Runs of release 1.3, the metal-only revision
.. ============================================================================

Release 1.3 Runs
================

Release 1.3 changes the line start after an engine reset (Adak-DLE Interface
Specification, section 10.4) in the metal and via layers of release 1.2
alone. The RTL change and its tests are patches in ``eco/``, and the layout
change is ``eco/spare_eco.tcl`` on the 1.2 final database, run by ``make
eco-layout``. The runs that decided it are recorded below.

1 Change and Review
-------------------

The first patch held the start while ENGINE_RESET was 1 and added the
register ``start_held``. Its review (Adak-DLE Design Review, section 4) found
that the held start could go out in the cycle in which one CTRL write clears
the bit and stops the scanout, and then be taken by the engine ahead of the
abandon (LS-1), and that a start released in the cycle before a token is
taken in the token's own cycle and not counted as owed (LS-2). The final
patch issues no start while the scanout is told to stop or in the cycle
before a token. The interface text was corrected for the findings LS-3 and
LS-6 before the patch was final.

2 Tests
-------

Each test of the change was run on the 1.2 RTL and on the final patch. The
results are given in the following table (seed 1 unless stated).

=============================  =================================================  ======
Test                           On the 1.2 RTL
1.3
=============================  =================================================  ======
scanout ``engine_sweep``       fails: pixel 31a4b at h 0 v 5, expected 32a7e
passes
scanout ``engine_token``       fails: pixel 31a4b at h 0 v 15
passes
scanout ``engine_take``        fails: line 20 taken in cycle T+2, expected
T+4    passes
scanout ``engine_clear``       fails: line 5 taken in cycle T+2, expected
T+4     passes
scanout ``engine_scanout``     fails: pending line 5 taken after the stop
passes
scanout ``engine_enable``      fails: pending line 5 taken after the stop
passes
scanout ``engine_late``        fails: line 5 taken in cycle T+2, expected
T+2302  passes
scanout ``engine_edge``        fails: line 5 taken in cycle T+2, expected
T+2700  passes
scanout ``engine_stop``        fails: line 5 taken after the stop, cases 0
to 6   passes
top bench ``soft_resets``      fails: line 34, 761 pixels differ from the
model   passes
access bench ``engine_reset``  fails: 25 rows CLEAR_COLOR, expected drawn
passes
delay simulation, 3 corners    fails: 2,283 of 9,600 pixels CLEAR_COLOR (D5)
passes
=============================  =================================================  ======

``engine_stop`` and the cases of ``engine_edge`` that release the bit in
cycle T' - 2 also fail on the first patch, which the review found faulty.
The other cases of ``engine_edge`` pass there. ``make eco-unit-base`` runs
the patched scanout bench on the 1.2 RTL and fails if a test of the change
passes, and ``make eco-unit`` runs every scanout test on the patch. Seeds 2
and 3 of every scanout test, and seeds 2 to 7 of ``engine_edge`` and
``engine_stop``, passed as well.

Existing checks were changed where they held the 1.0 to 1.2 outcome. The
scanout bench's stand-in engine keeps a line that came due while the bit was
1 as not started. The top bench's case of a line that comes due during a long
engine reset now holds the bit for 70 us, over two tokens, since a reset of
40 us over one token now releases the held start. The access bench's
``engine_reset`` run expects CLEAR_COLOR only where the bit was surely 1 from
before the start token to the show token, and a drawn line where the bit
surely held the start and cleared half a line before the show token. That
half line is the bench's own allowance, not a figure of the specification.

3 Run E4: The Change on Spare Cells
-----------------------------------

E4 developed ``eco/spare_eco.tcl`` on the 1.2 final database of this
machine, whose final DEF equals W8's. The script finds the nets that the
change joins from the registers of the scanout. The start logic is
rewritten as three terms, and the sense of the stop gate is checked from its
cell and pins before it is used::

   engine reset     u_core.u_regs.engine_reset
   start pending    u_core.u_scanout.u_read.start_pending
   start blocked    _00920_          (support: clear flags and display_buf)
   engine owes      _02296_
   lost clear       _00912_          (scanout stopped or token taken)
   token next       _08332_          (XOR of the token synchronizer and token_seen)
   stop             _00954_          (nand3b of scanout_reset, display_en, bist)
   start hold       _17816_
   run, no token    _00911_
   reset or BIST    _01873_

Each spare is the free one of its kind nearest the mean of the pins that it
joins, and spares whose tie nets run above Metal3 are passed over. The
spares used are given in the following table.

==================  ===============  =====  ========
Spare               Cell             Bin    Distance
==================  ===============  =====  ========
spare_or2_1_10      sg13g2_or2_1     4,4    139 um
spare_nor2_1_18     sg13g2_nor2_1    4,4    127 um
spare_and2_1_10     sg13g2_and2_1    4,4    134 um
spare_nand2_1_18    sg13g2_nand2_1   4,4    135 um
spare_or2_1_16      sg13g2_or2_1     3,5    361 um
spare_and2_1_16     sg13g2_and2_1    3,5    363 um
spare_mux2_1_10     sg13g2_mux2_1    4,4    125 um
spare_dfrbpq_1_10   sg13g2_dfrbpq_1  4,4    136 um
spare_a21oi_1_7     sg13g2_a21oi_1   5,4    239 um
spare_nor2_1_16     sg13g2_nor2_1    3,4    292 um
spare_or2_1_11      sg13g2_or2_1     5,4    381 um
==================  ===============  =====  ========

The change routes 23 nets anew (the 11 new nets, 8 tie nets that lose spare
inputs and the 4 nets of the 1.2 logic that lose a pin) and branches 7 nets
that only gain a pin, which keep their wires. To make way the router moves
13 neighbouring nets, so sign-off counts 43 nets rerouted.

The masks took four layouts to settle, each judged on the difference of the
DEF against 1.2:

* The first mapping, routed with the flow's settings, changed 26 nets on
  every layer from Metal1 to Metal5, 9 masks.
* A detailed route with Metal3 as its top layer dropped every wire above
  Metal3 from 16,558 nets of the design. It was not kept.
* Moving the rerouted nets' global guides below Metal4 changed nothing: the
  detailed router did not follow them.
* The router's own net-layer command, through the hook
  ``tools/eco_layers.tcl``, kept the new wires on Metal1 to Metal3, but the
  nets that lost a pin lost their Metal4 and Metal5 wires with it. The
  mapping was then changed so that no net with wires above Metal3 loses a
  pin, and nets that only gain a pin keep their wires.

In the final layout only Metal1 to Metal4 and Via1 to Via3 differ from 1.2.
Metal4 and Via3 change on 5 nets: the neighbours ``_06687_``, ``_06700_``,
``_24015_`` and ``render_lost``, which the router moved aside, and the stop
net ``_00954_``, whose kept wire lost one Via3 where its branch joins. The
13 neighbours are ``_00847_``, ``_06162_``, ``_06687_``, ``_06700_``,
``_06732_``, ``_24015_``, ``_24140_``, ``_35592_``, ``net14381``,
``u_core.g_lane[0].u_blend.stage3_color[23]``, ``render_lost``,
``seq_state[0]`` and ``u_core.u_scanout.u_timing.v[3]``. The nets routed
anew are ``_01873_``, ``_02296_``, ``_17816_``, ``start_pending``,
``spare_tie_53_net``, ``spare_tie_55_net``, ``spare_tie_56_net``,
``spare_tie_57_net``, ``spare_tie_58_net``, ``spare_tie_59_net``,
``spare_tie_81_net``, ``spare_tie_82_net``, ``eco_reset_or_token``,
``eco_start_free``, ``eco_start_issue``, ``eco_pending_running_n``,
``eco_no_wait_hold``, ``eco_start_hold``, ``eco_owes_started``,
``start_held``, ``eco_held_next_n``, ``eco_held_next``,
``eco_reset_bist_held``. The nets that gain a branch are ``_00911_``,
``_00912_``, ``_00954_``, ``_08332_``, ``engine_reset``, ``net13319``,
``clknet_leaf_653_u_pad_clk_core_data_in``.
The masks are therefore Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.

The frozen check compares the layers that its ``layers`` key names and fails
on any difference there. With the seven masks listed it failed on exactly
those seven, so the configuration lists the held layers (Via4, Metal5,
TopVia1, TopMetal1, TopVia2, TopMetal2), and there it passed, with
base_layers, placement, ports, pins, pin_order, outline and clock_tree. The
check reads the DEF, which has no fill. ``scripts/check_mask_xor.py``
compares the 1.2 and 1.3 GDS on every layer outside the masks, through the
hierarchy, and passed::

   PASS  35 layers outside the masks (Metal1 Via1 Metal2 Via2 Metal3 Via3
         Metal4) and 552901 placements equal in 41 s

With one Activ fill square moved 0.5 um (fault ``moved_activ_fill``) it
reports ``FAIL  Activ 1/22: 2 differing polygons``. The 1.3 GDS is the 1.2
GDS with the masks' shapes, fill included, taken from the fill that
``flow/fill.py`` draws on the revised stream (``eco/revise_gds.py``). Run on
the unchanged 1.2 stream, the fill script reproduced the 1.2 GDS but for its
time stamps.

A sign-off of the revision with ``--only`` and the timing, logic and layout
checks passed 17 of 17 on E4's layout, with setup +0.313 ns and hold
+0.054 ns, the paths of 1.2.

4 Timing of the Touched Nets
----------------------------

``make eco-paths`` times every net that the change reroutes or branches, at
the slow and fast corners in the func, bist and shift modes, with sign-off's
layout and parasitics of each release and 5% OCV, and takes the worst over
the modes. The 1.2 figures come from R14's sign-off (the layout of W8), the
1.3 figures from E4's. The nets of the 1.2 logic are given in the following
table, in ns.

=========================  ======  ======  ======  ======  ======  ======  ======  ======
Net                        Slow setup      Slow hold       Fast setup
Fast hold
-------------------------  --------------  --------------  --------------
--------------
\                          1.2     1.3     1.2     1.3     1.2     1.3
1.2     1.3
=========================  ======  ======  ======  ======  ======  ======  ======  ======
_01873_ (reset or BIST)    +2.080  +1.418  +0.589  +0.906  +6.498  +6.296
+0.212  +0.310
_02296_ (engine owes)      +3.509  +2.447  +0.895  +1.073  +7.252  +6.922
+0.328  +0.385
_17816_ (start hold)       +5.854  +4.579  +0.722  +2.098  +8.128  +7.678
+0.262  +0.714
start_pending              +6.155  +5.540  +0.315  +0.693  +8.262  +8.046
+0.106  +0.225
_00911_ (run, no token)    +4.651  +4.238  +1.163  +1.311  +7.607  +7.472
+0.374  +0.420
_00912_ (lost clear)       +4.651  +4.238  +1.268  +1.629  +7.607  +7.472
+0.433  +0.556
_00954_ (stop)             +7.336  +4.893  +0.943  +1.041  +8.614  +7.778
+0.338  +0.372
_08332_ (token next)       +7.095  +5.583  +1.060  +1.217  +8.438  +7.969
+0.424  +0.474
engine_reset               +2.080  +1.418  +0.648  +0.954  +6.498  +6.296
+0.223  +0.309
net13319 (reset)           +7.307  +7.220  +1.515  +1.580  +8.568  +8.539
+0.575  +0.595
clknet_leaf_653            +5.688  +5.657  +0.585  +0.589  +7.920  +7.907
+0.210  +0.212
=========================  ======  ======  ======  ======  ======  ======  ======  ======

The new nets have at least +3.832 ns of setup and +1.281 ns of hold at
slow, and +7.378 ns and +0.430 ns at fast. The lowest slack of any touched
net is +1.418 ns of setup (``engine_reset`` through the or2 of UNDERRUN, at
slow) and +0.212 ns of hold (the clock leaf, at fast), far above the worst
of 1.2 (+0.313 ns and +0.054 ns), which remain the worst paths of 1.3. The
tie nets carry no timing.

5 Run E5: Sign-Off of the Revision
----------------------------------

E5 ran ``make eco-signoff`` at commit d2fc36e on E4's layout: the hand-off
views of the revised layout, the sign-off command with the revision's
configuration under the release bars, and the own checks on the revised
netlist, DEF and GDS. The command passed every check but ``record``, which
had no row for the revision yet (W9 writes it)::

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       11 of 11 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for adak_dle_rev13
   figures: synth_cells=44069 power_mw=63.243 setup_slack_ns=0.31288
            hold_slack_ns=0.053795 bench_line_cycles=2038

``equiv`` proves the revised netlist, whose spare flop stands for the
register ``start_held``, equal to the synthesis of the patched RTL, register
by register. Every own check passed on the revised layout
with the figures of 1.2: the march test passes on each of the 11 macros
and a stuck bit fails its own macro alone (20 runs), the four chains flush
with no wrong bit, the chip-select race keeps 1.353, 0.793 and 0.491 ns at
slow, typical and fast, the BIST reads from the BIST clocks keep at least
+6.157 ns of setup and +1.428 ns of hold at fast, the worst grid piece
carries 24.5% of its current limit, and the GDS outside the masks equals
1.2. The release counts the top testbench of the patched copy alone, which
covers 99.48% of lines and 98.50% of branches and kills 28 of 30 and 15 of
20 mutants, the figures of 1.2's release.

6 Run W9: Release 1.3
---------------------

W9 cloned commit a7620ad into an empty folder with an empty ``build/`` and
ran ``make signoff`` with the release bars for 1.2
(``SIGNOFF_FLAGS=--release``); the revision's sign-off takes them by
default. It rebuilt release 1.2 from synthesis to its final GDS, with the
final DEF equal to W8's byte for byte, signed it off, ran the own checks,
then made the revision on that database (final DEF equal to E4's), wrote its
hand-off views, signed it off and ran the own checks on it. It took 119
minutes, and no own check failed. Both configurations passed::

   SIGNOFF PASS adak_dle: 30 passed; not applicable: lock, frozen, rebuilt,
            levels
   figures: synth_cells=44089 power_mw=63.235 setup_slack_ns=0.31306
            hold_slack_ns=0.053794 bench_line_cycles=2038

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=44069 power_mw=63.243 setup_slack_ns=0.31288
            hold_slack_ns=0.053795 bench_line_cycles=2038
   SIGNOFF PASS adak_dle_rev13: 31 passed; not applicable: lock, rebuilt,
            levels

   PASS  35 layers outside the masks (Metal1 Via1 Metal2 Via2 Metal3 Via3
         Metal4) and 552901 placements equal in 52 s

The lock check is not applicable in a clone outside the project's own
folder, as in W8. The 1.2 figures are W8's, and those of the revision
E6's. The hand-off views of the revision at this commit are those that
``make eco-handoff`` wrote in W9, with sign-off's extraction rules.

Two earlier attempts stopped without a verdict. At 0baec3d the revision's
make include set ``ECO_RESULTS``, the name that the 1.2 ECO stage uses, so
the 1.2 final report found no constraints and the build stopped after 5
minutes. At 49acd85 both layouts were rebuilt, with both final DEFs equal to
W8's and E4's, but ``--release --record`` is refused (``CI and releases
compare figures with the record; write it in a run of your own``), so the
revision's figures were recorded by run E6 and the release run was made at
the commit that holds them.

After W9, ``make eco-delay-sim`` ran the engine reset case with the views of
W9's revised layout at slow, typical and fast, and each held line matched
the reference model (0 of 9,600 pixels wrong at each corner). ``make eco-paths`` with W9's sign-off
layouts and parasitics gave the figures of section 4 again (the lowest touched-net slack +1.418 ns of setup at slow and +0.212 ns
of hold at fast).

7 Run X3: The Kit's Extra DRC Rules
-----------------------------------

X3 ran ``make eco-drc-extra`` on a copy of E5's revised GDS and DEF, with an
output folder of its own, started beside the other runs as X2 was for 1.2.
That GDS equals W9's on all 57 layers and every placement (the mask
comparison with no masks). It ran 863 rules and density in six parts and
found 0 violations in 19,844 s (5 h 31, the longest part alone about
5 h 20, beside W9 and CI)::

   PASS  drc          3 of 3 items passed, 19844 s
         note: not counted: 804 markers inside black boxes, where a bond
         pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
         Pad.fR_TM1, Pad.fR_TM2)

The 804 Pad.fR markers are those of every release, where each bond pad
meets its I/O cell, which the command notes and does not count.

8 Not Checked
-------------

The engine reset case of the delay simulation covers one list, one phase of
the three clocks and three release times. A release near T' - 3, a reset in
the start's own cycle, the reset panel timing, a held line that misses its
token and a reset together with SCANOUT_RESET were simulated with delays on
none of them, and only at the RTL and in the unit bench. The spare flop is
on no scan chain, and no pattern of the tester covers its logic. The
router's moves of neighbouring wires were accepted as they came, and no
route that kept every other wire in place was found.
