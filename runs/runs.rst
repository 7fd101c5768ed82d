.. ============================================================================
.. runs.rst  Table of the runs of adak_dle
.. ============================================================================

Runs
====

Every run that decided something is listed in the following table, with the
commit or tree it ran on. Slack figures are in ns at the slow corner; flow
figures come from the layout tool's own timing, sign-off figures from
``signoff run`` (marked SO). Area is the standard-cell area without fill.
A dash marks a figure that the run did not produce. The records beside this
file give the paths, causes and fixes.

=====  ==========  ==============  ===============  =======  ==========  ========  =====  ===========  ==========================
Run    Tree        Stage reached   WNS              TNS      Hold        Overflow  DRC    Area (mm2)   Record
=====  ==========  ==============  ===============  =======  ==========  ========  =====  ===========  ==========================
S1     c11de55     synthesis       -1.99 (ideal)    -402     -           -         -      0.86         first_synthesis
S2     c33fcb2     synthesis       -1.80 (ideal)    -155     -           -         -      0.84         first_synthesis
U1     164b199     synthesis by    -1.90 (ideal)    -135     -           -         -      0.89         unit_synthesis
                   unit
P1     a14b86d-    placement       -1.885           -49.9    -0.49       346       -      1.05         lane_channel_gap
P2     a14b86d-    placement       -1.885           -49.9    -0.49       3         -      1.05         lane_channel_gap
C1     80f8614-    clock tree      -2.60            -        -6.95       -         -      -            clock_tree
C2     80f8614-    clock tree      -1.49            -        -           -         -      -            clock_tree
R5     80f8614-    GDS             +0.142 SO        0        +0.028 SO   1         0      1.145        clock_tree
R7     80f8614-    GDS             +0.095 SO        0        -0.105 SO   1         0      -            clock_tree
R8     80f8614-    GDS             +0.137 SO        0        +0.023 SO   1         0      -            clock_tree
R9     80f8614-    GDS             +0.220 SO        0        -0.003 SO   27        0      1.144        clock_tree
B1     e2e9f56     bench           -                -        -           -         -      -            bench_faults
W1     80f8614-    sign-off        +0.220 SO        0        -0.003 SO   -         -      1.144        signoff_runs
F1     f954b85     GDS             +0.195 SO        0        -0.019 SO   3         36     1.156        signoff_runs
W2     f954b85     sign-off        +0.195 SO        0        -0.019 SO   -         43 SO  1.156        signoff_runs
E1     4a9d13b     ECO             +0.195 SO        0        +0.056 SO   -         36     1.156        signoff_runs
C3     7f0c279-    clock tree      -0.144           -        +0.100      -         -      -            closure
R10    b465b77-    GDS             +0.145 SO        0        +0.043 SO   4         0      1.144        closure
E2     b465b77-    ECO             +0.145 SO        0        +0.039 SO   -         0      1.144        closure
M1     a7a0fd6-    march, netlist  -                -        -           -         -      -            march_test
W3     a7a0fd6     sign-off        +0.145 SO        0        +0.034 SO   4         0 SO   1.144        signoff_runs
W4     0c49ff2     release         +0.145 SO        0        +0.034 SO   4         0 SO   1.144        signoff_runs
E3     0c49ff2     ECO timing      -                -        +0.034 SO   -         -      1.144        eco_correlation
                   correlation
U2     7bddb0e     synthesis by    -                -        -           -         -      0.74         unit_synthesis
                   unit
S3     7bddb0e     synthesis       -2.45 (ideal)    -298     -           -         -      -            area_recovery
T2     f2449ac-    GDS, ECO        +0.312 SO        0        +0.078 SO   -         0      0.982        area_recovery
T3     7bddb0e     GDS, ECO        +0.199 SO        0        +0.090 SO   2         0      0.935        area_recovery
R11    e1deb0b-    GDS, ECO        +0.519 SO        0        +0.070 SO   10        0      0.943        signoff_runs
W5     a5986b9     sign-off        -                -        -           -         -      0.943        signoff_runs
W6     1a44fe5     release         +0.519 SO        0        +0.070 SO   10        0 SO   0.943        signoff_runs
W7     64dd032     release         +0.519 SO        0        +0.070 SO   10        0 SO   0.943        signoff_runs
M2     39ba09c     mutants, two    -                -        -           -         -      -            mutant_survivors
                   benches
R12    c7a5a31     sign-off        +0.343 SO        0        +0.077 SO   -         0 SO   0.936        release_1_2
U3     5bff555     synthesis,      -                -        -           -         -      -            release_1_2
                   four seeds
R13    5bff555     sign-off        +0.313 SO        0        +0.054 SO   -         0 SO   0.918        release_1_2
W8     64715c3     release         +0.313 SO        0        +0.054 SO   -         0 SO   0.918        release_1_2
X1     64dd032     extra DRC       -                -        -           -         0 SO   -            signoff_runs
D1     521788b     delay sim       -                -        -           -         -      -            delay_sim
D2     b84f16a     delay sim       -                -        -           -         -      -            delay_sim
F2     d0794ca-    faults          -                -        -           -         -      -            own_checks
M3     45c57f0     mutants, five   -                -        -           -         -      -            mutant_survivors
                   runs
F3     a6131ae     faults          -                -        -           -         -      -            own_checks
D3     f607557     scan delay sim  -                -        -           -         -      -            delay_sim
D4     44758ef     workload delay  -                -        -           -         -      -            delay_sim
                   sim
Q1     cff75a0     mutant proofs,  -                -        -           -         -      -            mutant_survivors
                   units
Q2     1a3cfea     mutant proofs,  -                -        -           -         -      -            mutant_survivors
                   whole core
R14    3ef2de5     sign-off        +0.313 SO        0        +0.054 SO   -         0 SO   0.918        release_1_2
X2     64715c3     extra DRC       -                -        -           -         -      0 SO   -            signoff_runs
U4     09b2963     synthesis by    -                -        -           -         -      0.73         unit_synthesis
                   unit
S4     5bff555     synthesis, A10  -                -        -           -         -      -            release_1_2
                   merges
B2     09b2963     line-bound      -                -        -           -         -      -            release_1_2
                   bench
D5     338a3f6     engine reset    -                -        -           -         -      -            delay_sim
                   delay sim
E4     d1761f9-    ECO, spares     +0.313 SO        0        +0.054 SO   -         0      0.918        release_1_3
E5     d2fc36e     sign-off 1.3    +0.313 SO        0        +0.054 SO   -         0 SO   0.918        release_1_3
E6     49acd85     sign-off 1.3,   +0.313 SO        0        +0.054 SO   -         0 SO   0.918        release_1_3
                   record
W9     a7620ad     release 1.2,    +0.313 SO        0        +0.054 SO   -         0 SO   0.918        release_1_3
                   1.3
X3     d2fc36e-    extra DRC, 1.3  -                -        -           -         -      0 SO   -            release_1_3
B3     2212a16     bench, 9.708    -                -        -           -         -      -            bench_2_0
                   and 8.696 ns
B4     1a0b879     scanout bench,  -                -        -           -         -      -            display_enable
                   top benches
T1     80a20d5     global route    -0.819           -0.819   -           -         -      0.924        trial_2_0
R15    4997c66     sign-off        +0.170 SO        0        +0.052 SO   -         0 SO   0.922        release_2_0
R16    472e60f     sign-off,       -                -        -           -         -      0.922        release_2_0
                   partial
W10    a9965db     sign-off        +0.170 SO        0        +0.052 SO   -         0 SO   0.922        release_2_0
D6     a9965db     delay sim       -                -        -           -         -      -            delay_sim
B5     4ab6335     scanout and     -                -        -           -         -      -            display_enable
                   access benches
B6     7c46673     coverage runs   -                -        -           -         -      -            display_enable
W11    f67e6a5     release,        +0.170 SO        0        +0.052 SO   -         0 SO   0.922        release_2_0
                   W10 layout
B7     57db5cc     bench, scratch  -                -        -           -         -      -            bench_2_0
                   RTL
B8     58268b3     access and      -                -        -           -         -      -            bench_2_0, display_enable
                   scanout bench
D7     f19de00     disable delay   -                -        -           -         -      -            delay_sim
                   sim
D8     cdff23a     disable delay   -                -        -           -         -      -            delay_sim
                   sim
D9     af6e665     delay sim, all  -                -        -           -         -      -            delay_sim
                   cases
X4     a9965db     extra DRC, 2.0  -                -        -           -         -      -            release_2_0
                   (unfinished)
K1     53974c9-    crossings       -                -        -           -         -      -            release_2_0
B9     3c39e63-    bench,          -                -        -           -         -      -            release_2_0
                   coverage,
                   mutants
W12    53974c9     release 2.0     +0.170 SO        0        +0.052 SO   -         0 SO   0.922        release_2_0
B10    3c39e63-    soft_resets,    -                -        -           -         -      -            bench_2_0
                   seeds 1-9
B11    6dac7b3     unit benches,   -                -        -           -         -      -            display_enable
                   start cases
X5     efb1cf3-    extra DRC, 2.0  -                -        -           -         -      0 SO   -            release_2_0
=====  ==========  ==============  ===============  =======  ==========  ========  =====  ===========  ==========================

W1 to W8 are whole sign-off runs; W5 was stopped after its crossings check
failed. R12 and R13 are whole sign-off runs in a working tree at the named
commit, and R14 one from a clean checkout of the named commit, without the
release bars. M2 ran the mutant check with the locked testbench and the access
bench. D1 and D2 simulated the 1.2 layout's netlist with the SDF of each
corner, D2 with the views extracted by sign-off's rules, F2 ran the
faults of the own checks alone (F3 with the reset-value fault as well), M3
the mutant check with the access bench's five runs, and D3 the scan shift
and capture with the test-mode SDF of each corner, and D4 the reference
workload at the shortest panel timing with each corner's functional SDF,
compared with the reference model. D5 ran the release 1.3 case of an engine
reset across a line token with each corner's functional SDF, on the 1.2 and
the 1.3 views. Q1 and Q2 are the
proofs of control mutants against their units and against the whole core.
U4 ran at 09b2963, whose RTL and synthesis settings are those of 64715c3.
S4 synthesized each commit of step A10 from c7a5a31 to the named one.
B2 ran the line-bound unit bench on the RTL of 64715c3. B3 ran the scanout
unit bench on the RTL of 80a20d5 and of 28fc02d, and the unit benches, the
top testbench and the access bench on the RTL of the named commit. E4 developed the
release 1.3 change on the 1.2 final database and was checked with ``--only``
and the timing, logic and layout checks of the revision's configuration.
E5 ran ``make eco-signoff`` on E4's layout under the release bars, E6 the
revision's configuration with ``--record`` on the same layout, and W9
is the release run of 1.3, ``make signoff`` from a clean checkout of the
named commit, which signed off 1.2 and then 1.3. X3 ran the kit's extra
DRC rules on E5's GDS of 1.3, which equals W9's. T1 took the 1.3 RTL with the core clock at 8.696 ns to global route, and
its figures are estimates from the routes. R15 is ``make signoff`` on the
working build of the named commit, the first layout of release 2.0, and R16
repeated seven of its checks with ``--only`` on R15's layout at the named
commit. W10 is ``make signoff`` with ``--record`` from a clean checkout of
the named commit, which rebuilt R15's final DEF byte for byte. D6 ran ``make delay-sim`` at three
corners in W10's build, on the hand-off netlist and SDF written there, and D7
the new display disable case at three corners and the display case at slow
on the same views, with the script called directly; the disable case
failed at slow on one timing check at a flop held in reset. D8 ran the
disable case at three corners and the display case at slow, typical and
fast on the same views, with the script judging such checks by a probe of
the reset pin in a second run. The slow disable case passed with one check
counted in reset. D9 ran ``make delay-sim`` with every case at three
corners on the same views, and all 28 runs passed. B3 ran both top-level
benches on the RTL at the 1.3 and the 2.0 core clock, and the access
bench's ``reset_token`` run on the 1.2 ``scanout_read.sv`` as well. W11 applied the release bars to W10's layout, in W10's build. B6 ran the
benches of the coverage check, the new ``timing_lock`` runs among them. B7
ran the ``soft_resets`` run on seeds 1 to 9 at 8.696 ns on the RTL of the
named commit and on a scratch copy that shows the line due at a token taken
during an engine reset as CLEAR_COLOR, and the other benches on that copy.
B8 ran the access bench's changed ``engine_reset`` and ``timing_lock`` runs
at both periods and its other runs at 8.696 ns, the scanout bench's new
``pix_stop_bist`` test and ``make unit``, on the RTL of the named commit,
outside sign-off, and the new checks on scratch copies of the benches and
the RTL, B7's copy among them. B5 ran the
scanout unit bench and the access bench's ``timing_lock``, ``engine_reset`` and
``reset_token`` runs on the RTL of the named commit, outside sign-off, and the
new checks on scratch copies of the bench and the RTL. K1 ran the
crossings check with the named commit's configuration on the 2.0 layout
rebuilt in the working checkout, whose final DEF equals W10's. B9 ran the
function checks (lock, design, bench, coverage, mutants) in the working
checkout with the locked testbench and the empty pending list of the named
commit. W12 is the release run of 2.0, ``make signoff`` under the release
bars from a clean checkout of the named commit. B10 ran the ``soft_resets`` run of
the locked testbench on seeds 1 to 9 at both periods, with the binary that
B9 built. B11 ran ``make unit`` and the scanout bench's
``enable_cancel`` and ``pix_stop_bist_end`` tests on seeds 1 to 5 at both
periods. X5 ran the kit's extra DRC rules on the 2.0 GDS built in the
working checkout, whose final DEF equals W12's. Overflow is not given for R12 and later, whose router reports it
in other terms. W3 and W4 were made by ``make signoff``
from a clean checkout, which rebuilt the layout (the same as R10) with its
ECO, and W4, the release run, applied the command's release bars. E1 was checked with ``--only slack,electrical,routing``, and R10 and
E2 with ``--only slack,electrical`` (E2 also clocks). The DRC column counts the router's own markers
(F1 and E1: 36 cuts on TopVia1 and one Metal5 spacing in the power grid,
which the sign-off routing check does not count) or, marked SO, the
markers of the sign-off DRC deck. S1 and S2 are synthesis estimates with ideal clocks before any repair. A
tree marked with - ran the working changes that the named commit then
holds; R9 ran the RTL of cd80a57. Placement figures are with ideal clocks, so the
SPI input paths, which gain the clock tree's latency, lead them.
