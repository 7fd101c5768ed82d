.. ============================================================================
.. bench_faults.rst  Faults found by the first top-level bench runs
.. ============================================================================

First Top-Level Bench Runs
==========================

The first run of the twelve bench runs on the integrated RTL (sign-off
``--only bench``, tree at e2e9f56) failed five runs. Three causes were RTL
faults, and the other two failures came from the bench, which was corrected
against the specification before it was committed. The faults and their
fixes are listed in the following table.

=============  =============================================  ===================================
Run            Seen                                           Cause and fix
=============  =============================================  ===================================
frames         line 0: 52 pixels differ, first at x 0;        At H_TOTAL 803 the line token at
               every later line shifted by 4 pixels           h = 800 left 3 pixel clocks to fill
                                                              the pixel FIFO, which takes 5 to 6.
                                                              The token now leaves at h = 792
                                                              (9075937).
reset_sweep    write started 3.45 ns before the release       The SPI target knew a burst only by
               landed                                         SCLK edges seen before rst_n rose.
                                                              Core ready now waits for spi_cs_n
                                                              high after the reset, watched from
                                                              clk_core (cd80a57), replacing a
                                                              first fix with a latch that had no
                                                              clock in any timing mode.
soft_resets    line 6: 97 pixels differ, seen clear colour    An engine reset in mid-line dropped
                                                              eng_busy, so the half-drawn buffer
                                                              was shown. The line is now marked
                                                              lost and sent as the clear colour
                                                              (9075937).
=============  =============================================  ===================================

After the fixes all twelve runs pass in 30 s (sign-off ``--only bench`` at
cd80a57), and the workload's busiest line takes 2,032 cycles against the
3,260-cycle deadline.
