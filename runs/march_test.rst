.. ============================================================================
.. march_test.rst  March test over SPI on the final netlist
.. ============================================================================

March Test on the Final Netlist
===============================

Run M1 started the memory BIST over SPI on the post-ECO netlist of the final
layout, read STATUS and BIST_RESULT back over SPI, and repeated the test with
a stuck data bit in each macro in turn. The netlist was
``build/flow/final/adak_dle.v``, written by the layout tool from the ECO
database. It holds 64,439 standard cells, 9,769 of them scan flops, with
the 11 macros and 56 pads, and its sha256 checksum is the following.

::

   d07e0ef75ade5b3c0ed4b5a59412c53a584561581dab6440289de67f546f9085

The rebuild from a clean checkout at a7a0fd6 (run W3) wrote a netlist with
the same checksum. The bench and the script were those of the working tree
on a7a0fd6.

The earlier check forced one bit of line buffer 1, lane 2 on each port. It
could not show that every collar drives its own BIST_RESULT bit, or that
port B of every line buffer is compared. The bench now takes the macro, in
fail-flag order, and the port as plusargs and forces one output bit of that
macro model, and the script runs a clean case, every macro on port A and
every line-buffer macro on port B. The two tests are compared in the
following table.

===========================  ==============================  ===================================
Item                         Before (f954b85)                After (M1)
===========================  ==============================  ===================================
Runs                         3                               20
Macros with a stuck bit      1 (line buffer 1, lane 2)       11
Ports with a stuck bit       2                               19 (11 port A, 8 port B)
Result checked               fail flags against one mask     each macro's flag, in the bench and
                                                             again in the script
BIST run time                polled to 20 us                 counted in core cycles at the ports
===========================  ==============================  ===================================

Results
-------

The simulation is zero-delay. The kit's cell models run without their
specify blocks, the SRAMs use the kit's functional models, and no SDF is
read, so no cell, wire or clock tree carries a delay. M1 therefore checks
the BIST logic, its wiring to each macro and the result path over SPI, but
no timing.

Every word is read as all zeros and as all ones by March C-, so an output
bit stuck at either value must fail its macro. The bits were spread over
both ends of the word and both values. The results of M1 are listed in the
following table, where "fail alone" means that the fail flag of that macro
was the only one set.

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

The script ended as follows.

::

     BIST_DONE after the START write: 10256 core cycles
     20 runs, 3 at a time: wall time 33 s, longest run 6 s
   PASS  march_final_adak_dle: every macro passes clean, and a stuck bit fails its own macro alone on each of its ports (20 runs)

Each run used one simulation thread and two build threads. Other runs of
the whole set on the same netlist took 32 to 37 s. The same 20 cases also
passed on the RTL and on the synthesized netlist (52,473 standard cells, no
scan flops), whose set took 10 to 12 s.

Run Time
--------

In all 20 runs BIST_DONE rose 10,256 core cycles after the last SCLK edge
of the START write, which is 99.6 us at 103 MHz. The bench counts the core
clock edges up to the rise of ``irq`` and takes off the one cycle by which
``irq`` follows BIST_DONE. A temporary probe on the sequencer state in an
RTL run split the figure as in the following table.

================================================  ===========
Part                                              Core cycles
================================================  ===========
SPI write into the core, up to the START pulse              5
drain, settle and entry                                     5
march                                                  10,240
flush and exit                                              6
Total                                                  10,256
================================================  ===========

The march matches the 10,240 cycles of the specification. The display was
disabled in every run, so the drain ended at once. The drain with the
display running, which waits for the scanout to stop, was not measured.

Bad Inputs
----------

The script was seen to fail on the inputs in the following table.

=========================================  ===================================================
Input                                      Result
=========================================  ===================================================
synthesized netlist with the outputs of    FAIL, 2 of 20 runs wrong (stuck_9a gave flags
the fail registers of flags 9 and 10       0x600 against 0x200, and stuck_10b 0x600 against
exchanged                                  0x400)
``--timeout 1``, synthesized netlist       FAIL, no result after 1 s, in every run
a netlist path that does not exist         FAIL, the netlist does not exist
simulator command not set                  FAIL, 20 of 20 runs wrong
=========================================  ===================================================

In the exchanged netlist each register's hold path reads the other
register, so a set flag moves between the two every cycle and the flag
that is read depends on the parity of the cycles left. The runs stuck_9b
and stuck_10a ended on the right flag and passed.

The bench's own bound on the run time was checked in a scratch copy whose
lower bound was raised to 10,300 cycles. That run failed with the line
below.

::

   march: BIST took 10256 core cycles, outside 10300 to 80000

Not Checked
-----------

No cell, wire or clock delay was simulated, so the BIST's timing at
103 MHz rests on static timing in the bist mode. Only stuck output bits
were injected. Faults in the array, the address decoder or the BIST input
pins, and BIST with the display running, were not simulated.
