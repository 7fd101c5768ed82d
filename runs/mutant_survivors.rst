.. ============================================================================
.. mutant_survivors.rst  Control-logic mutants that the bench leaves alive
.. ============================================================================

Surviving Control Mutants
=========================

The mutation check of sign-off (``--only bench,mutants``, fixed seed) kills
all 30 general mutants and 16 of the 20 control mutants. The four survivors
were traced through the RTL to the pins. None of them changes a value at a
port under any stimulus that the Adak-DLE Interface Specification allows, so
no test can catch them and the bench was left as it was. They stay listed.
The survivors are given in the following table.

======  ==========================  ==========================================================
Mutant  Place                       Change
======  ==========================  ==========================================================
94      point_scale.sv line 96      divider and square step in every cycle without a start
98      blend_lane.sv line 377      stage-6 write no longer dropped by cancel (lane 1)
105     mem_arbiter.sv line 197     host list write also returns a read answer
109     line_buffer.sv line 73      port A of buffer 1, lane 3, reads in every cycle
======  ==========================  ==========================================================

Mutant 94 lets the radius divider and the (R+8)^2 square keep stepping while
the unit is idle. The outputs take their values only in the cycle with step
16 of a busy run, every run begins with a start that reloads all five
iteration registers, and a busy run steps exactly as before. The extra step
at step 16 does not touch the product and changes the quotient only after it
has been sampled.

Mutant 98 adds one write, one cycle after a cancel, of the operation that was
in stage 5. It lands in the abandoned buffer, as the stage-6 write of the
cancel cycle already does (Adak-DLE Specification, section 3). After an
underrun or an engine reset that buffer is cleared by a pass that starts
four cycles later at the earliest, and after a scanout reset, a display
disable or BIST both buffers are cleared before the restart. The scanout
never writes that buffer in that cycle, no new line reaches stage 3 within
the two cycles of forwarding history, and the one extra busy cycle is hidden
by the lost-line state and by the pixel-side handshake that BIST entry waits
for.

Mutant 105 makes a list write return a read answer five cycles after it
leaves the host FIFO, which overwrites the held read word. A read is only
corrupted if its request is seen within four core cycles of such a write.
The request of a READ comes on edge 8 of a new transfer, at least 287 ns
(about 29 core cycles) after the last write edge at the SPI timing of the
interface specification (section 3.2), and the write and the request pass
the same three flops into clk_core. The word is therefore always overwritten
before a request needs it, and the SPI side never loads it.

Mutant 109 adds reads on a read-only port. They change only ``A_DOUT`` of
that macro, and the engine and the scanout use the capture register exactly
two cycles after their own read, before an extra read can reach it. During
BIST the macro takes its BIST pins and ignores ``A_MEN``.

The runs are compared in the following table. The bench did not change, so
the sign-off runs after the analysis repeat the figures of the last whole run.

================================  ========  ========  ========  ==========================
Run                               General   Control   Bench     Coverage (lines, branches)
================================  ========  ========  ========  ==========================
Last whole run (W2)               30 of 30  16 of 20  pass      met
``--only bench,mutants``          30 of 30  16 of 20  17 of 17  not run
``--only design,bench,coverage``  not run   not run   17 of 17  99.73 %, 98.85 %
================================  ========  ========  ========  ==========================

The check itself does not prove any of the four equivalent, since the design
is too large for its proof. A model-checking run (abc pdr) of mutant 94 against
the original point_scale module reached no result before it was stopped at a
ten-minute limit, so the arguments above rest on reading the RTL.

Release 1.1
===========

The area recovery of 1.1 removed and moved mutation points, so the fixed
seed draws other mutants. On the frozen 1.1 RTL the check kills 29 of the 30
general mutants and 15 of the 20 control mutants, one fewer of each than at
1.0, although both stay above the check's bars (85% and 70%). The locked
testbench did not change. The survivors are given in the following table.

======  ==========================  =================================================  ======================
Mutant  Place                       Change                                             Unit bench
======  ==========================  =================================================  ======================
7       host_bridge.sv line 237     a list read answered as an access outside the      host_path_tb fails
                                    memories
93      point_scale.sv line 96      1.0's mutant 94                                    none, judged equal
95      blend_lane.sv line 337      1.0's mutant 98                                    none, judged equal
100     mem_arbiter.sv line 184     a host list write also captures a read answer      host_path_tb fails
105     line_buffer.sv line 73      1.0's mutant 109                                   none, judged equal
106     fetch.sv line 68            bit 3 of the line-cycle count inverted on its      engine_front_tb and
                                    increment                                          line_bound_tb fail
======  ==========================  =================================================  ======================

Mutants 7 and 106 are real faults that the locked testbench does not see.
It reads LINE_CYCLES only as a figure, and it reads the list back only at
the rated core clock, where mutant 7 does not show (section Access Bench).
The unit benches catch both (each was applied by hand to a copy of the RTL
and the bench failed), but the sign-off check at a release runs only the
locked testbench, so they stay survivors there. Mutants 93, 95 and 105 are the survivors
of 1.0 in the same logic, and the reading above still holds for them. Mutant
100 is 1.0's mutant 105 in the arbiter as 1.1 changed it (the read answer
now comes from the bridge stage). Its argument of 1.0 was not worked through
again for the new timing, so it stands as an open survivor.

Access Bench
============

A second top-level testbench of ``adak_dle`` (``tests/top/adak_dle_access_tb.sv``)
was written from the interface specification and named in the sign-off
configuration as an extra bench. Such a bench counts for coverage and
mutants in every run but a release, so the release figures above stay those
of the locked testbench alone. It has two runs: ``memories`` reads the list,
the bitmap memory, the registers and unused addresses back over SPI, also
with the core clock swept from its rated period to six times it, and
``line_cycles`` holds LINE_CYCLES to relations that follow from the text (one
cycle for each list word ahead of a DISPLAY, one for each group of a span,
the MAX rules and the bound of the specification, section 5.2). No value
from a simulation is written into it.

Mutant 7 is not hidden by a missing read-back, as the table above says. The
locked testbench reads the list back, but the false empty answer comes three
core cycles ahead of the real word, which replaces it long before the SPI
side loads it. The fault shows at the pins only when ``clk_core`` runs about
three times slower than specified, where the interface specification
(section 3.5) defines the answer as the right words followed by zeros. The
``memories`` run catches it there, first at a 29.93 ns core period. Mutant
106 fails the ``line_cycles`` run at its first step (LAST 0xE for a DISPLAY at
word 1, where word 0 gave 5).

Mutant 100 is also a real fault. The argument of 1.0 for its predecessor
holds only at the rated core clock. With the core clock stopped and started
again during a READ, the host path bench now reads a stale word back, which is
neither the written data nor zero, on all 40 seeds. Before that change it
failed on an internal monitor only. The top-level benches do not stop the
core clock, so it stays a survivor of the sign-off check.

The check was run with both benches on the 1.1 RTL (``--only
lock,design,bench,coverage,mutants``, 4 jobs, 6.5 minutes), with the results
in the following table.

=============================  ===========  ===========  ===================
Benches                        General      Control      Lines, branches
=============================  ===========  ===========  ===================
Locked testbench (W7)          29 of 30     15 of 20     99.71 %, 98.80 %
Locked and access benches      30 of 30     16 of 20     99.83 %, 99.10 %
=============================  ===========  ===========  ===================

The survivors with both benches are 93, 95, 100 and 105.

Release 1.2
===========

On the frozen 1.2 RTL the check kills 28 of the 30 general mutants and 15 of
the 20 control mutants with the locked testbench alone (W8), and 29 of 30
and 16 of 20 with the access bench as well (R13). The survivors of the
release run are given in the following table.

======  ==========================  =================================================  ======================
Mutant  Place                       Change                                             Caught by
======  ==========================  =================================================  ======================
7       host_bridge.sv line 237     1.1's mutant 7                                     access bench
28      mbist_collar_1p.sv line 64  the list collar never sets its fail flag           mbist_tb
93      point_scale.sv line 102     1.1's mutant 93                                    none, judged equal
95      blend_lane.sv line 340      1.1's mutant 95                                    none, judged equal
101     mem_arbiter.sv line 184     1.1's mutant 100                                   host_path_tb
106     line_buffer.sv line 73      1.1's mutant 105                                   none, judged equal
107     fetch.sv line 68            1.1's mutant 106                                   access bench
======  ==========================  =================================================  ======================

Mutant 28 is new. One set of check registers now serves all eleven BIST
collars, and the mutant holds the list collar's check term at 0, so a
faulty list macro would pass. No bench of the sign-off check injects a
fault into a macro. The unit bench mbist_tb does, and with the list
collar's fail flag held at 0 by hand it fails
(``list bit 31 stuck at 1: fail 00000000000, expected 00000000001``). The
march check of the own checks also injects a stuck bit into each macro of
the final netlist.

Access Bench, Three More Runs (M3)
==================================

The access bench gained three runs, written from the interface
specification (sections 3.5, 8.3, 9 and 10.4) and named in the sign-off
configuration:

* ``bist_fault`` runs the BIST over SPI without a fault, then once for
  each of eight stuck read-data bits (the list macro twice, each bitmap
  bank, two line-buffer macros on port A and two on port B), then again
  after the fault is released. Each fault run must end with BIST_DONE and
  exactly that macro's FAIL bit. The bits are forced from small modules
  bound into the kit's three macro models, because the mutant check builds
  the bench against a flattened netlist with escaped instance names. Each
  module finds its macro from its own instance path, and a run fails if a
  module is bound into a macro that it does not know.
* ``clock_stop`` holds ``clk_core``, releases it or runs it in short bursts
  at chosen SCLK edges around list, bitmap and register writes and READs,
  in 90 random phases and in a sweep that restarts the clock 1 to 32 cycles
  after a READ's request edge. Every word read must be the last written
  data or zero, with only zeros after a zero word, and a READ with the
  clock running again must return the written data.
* ``engine_reset`` sets ENGINE_RESET at 25 offsets from 40 core cycles
  before a line token to 60 after it and clears it at 25 offsets, sets it
  twice inside a line and holds it over one to five lines, at the shortest
  panel timing. Every row must be the reference model's line or
  CLEAR_COLOR, a row whose line came due while the bit was set must be
  CLEAR_COLOR, and UNDERRUN must stay 0. Within about nine core cycles of a
  token either outcome is accepted, since the token's synchronization
  leaves the cycle open.

Mutant 28, applied by hand, fails ``bist_fault`` on both list cases
(``BIST_RESULT 0x10000, expected 0x10001``), and mutant 101 fails
``clock_stop`` when the clock runs 9 to 11 cycles after the request and then
stops, where it reads a stale list word. The false answer is held for only
about three core cycles before the real one replaces it, so the random
phases never caught it. A wrong expected colour and a swapped row kind,
planted in a scratch copy of the bench, each made ``engine_reset`` fail. No
offset of the engine reset gave a row that was neither drawn nor
CLEAR_COLOR, so the drawing that an engine reset near a token wastes does
not show at the pins.

Run M3 (commit 45c57f0, ``--only lock,design,bench,coverage,mutants``, 4
jobs, 9.6 minutes) gave the figures in the following table.

=============================  ===========  ===========  ===================
Benches                        General      Control      Lines, branches
=============================  ===========  ===========  ===================
Locked testbench (W8)          28 of 30     15 of 20     99.47 %, 98.49 %
Locked and access benches      29 of 30     16 of 20     99.59 %, 98.79 %
(R13)
Locked and access benches,     30 of 30     17 of 20     99.82 %, 99.10 %
five runs (M3)
=============================  ===========  ===========  ===================

The survivors are 93, 95 and 106, the three that are judged equivalent by
reading. Mutant 95 leaves the blend writes of an abandoned line uncancelled,
and ``engine_reset`` does not catch it, since those writes land in a buffer
that is cleared before reuse. At a release the locked testbench alone
counts, and its figures stay those of W8.

Proofs of the Three Survivors (Q1, Q2)
======================================

The three survivors of run M3 had been judged equivalent by reading. That
judgement was put to a solver with ``make mutant-proofs``
(``tests/formal/prove.py``, entries in ``tests/formal/mutants.toml``). For
each mutant the script applies the change to a scratch copy of the RTL,
builds a miter of the original and the mutated unit, both started under
reset, and runs either k-induction on the word-level model (with the
helper invariants named in the entry, which are proved along with the
outputs) or a bounded search and pdr on the bit-level model. Each entry
states what it must give, a proof of equality or a counterexample; the
script fails on any other end, an undecided one included.

Run Q1 (commit cff75a0, one thread, 2 minutes 51 in all) gave the
following results.

======  ===============  ===============================================  =========
Mutant  Unit             Result                                           Expected
======  ===============  ===============================================  =========
93      point_scale      proved equal by k-induction at depth 20, 1 s     equal
95      blend_lane       lane 1's write enable differs in frame 6         differ
106     line_buffer      buffer 1, lane 3 port A word differs at step 2   differ
14      point_scale      differs at step 19 (killed mutant)               differ
8       blend_lane       differs in frame 3 (killed mutant)               differ
104     line_buffer      differs at step 2 (killed mutant)                differ
107     fetch            differs in frame 8 (killed mutant)               differ
======  ===============  ===============================================  =========

Mutant 93 is equal to the RTL at the outputs of its unit from reset, so no
test can catch it. The mutant check's own search for such a proof, which
stops after about a minute, did not settle it (R14 still lists it as a
survivor), so the command's count is unchanged. The killed mutants show that each kind of miter can give
a counterexample; with 93's expectation turned to ``differ`` in a scratch
copy, the script reported the miss and exited 1.

Mutants 95 and 106 were not equivalent at their units, so the reading was
wrong there. Each was then applied to a scratch copy of the RTL and run in
the blend path unit bench (``tests/unit/blend_path_tb.sv``):

* Mutant 95 fails the bench as it stood, on seeds 1 to 5 (``lane 1 write
  enable 1, expected 0`` after a cancel, and on seed 2 also a wrong word).
  The bench had never been run against it; the release table above listed
  it as caught by no bench.
* Mutant 106 passed the bench, which compared a capture register only two
  cycles after a read. The bench now also checks at every falling edge that
  each macro's port A word holds wherever no read named that macro (about
  160,000 holds a run). With the change, mutant 106 fails at cycle 2053 on
  seeds 1 to 3, and the RTL passes.

Neither mutant changed the pins in any run of the two top-level benches
(run M3). By reading, mutant 95's writes land in a buffer that is cleared
before reuse, and mutant 106's extra reads land in a capture register that
no consumer reads before its own next read. Both cost power (a wasted macro
write after a cancel, a wasted read in most cycles).

Whether either can ever change the pins is asked by the entries ``95.core``
and ``106.core``, the same miter around the whole core with its several
clocks, each clock edge taking two frames. Run Q2 (commit 1a3cfea, one
thread each, both at once) gave the results in the following table. The
bounded search had 60 minutes, and both runs were stopped 9 minutes into
pdr, with its frames' clause counts still growing and no result.

==========  ==============================================  ==================
Entry       Bounded search                                  pdr
==========  ==============================================  ==================
95.core     no difference in the first 48 of 2,000 frames   frame 11, stopped
106.core    no difference in the first 47 of 2,000 frames   frame 38, stopped
==========  ==============================================  ==================

Both stay undecided. About 48 frames cover 24 core clocks from the reset,
and a blend write after a cancel lies hundreds of clocks in, so the search
says nothing about the two mutants. They remain survivors of the sign-off
mutant check, caught by a unit bench only, and are not counted as
equivalent.
