.. ============================================================================
.. trial_2_0.rst  Trial layout at the 115 MHz grade (run T1)
.. ============================================================================

=====================================
Run T1: Trial Layout at 8.696 ns
=====================================

Run T1 took the 1.3 RTL (commit 80a20d5, the line-start rule folded into
``scanout_read``) through synthesis, scan, spares, placement, the clock tree,
timing repair and global routing with the core clock at 8.696 ns in the
flow's constraints, every other setting as in release 1.3. Synthesis gave
44,328 cells (7,479 registers), against 44,069 at 9.708 ns (run W9). The
trial is judged at global route, with parasitics estimated from the routes,
the 5% derate and 0.3 ns of setup uncertainty, at the slow corner.

Inside the core every path met. The ``irq`` output missed by 0.819 ns, and
the flow's repair reported it as the only failing path::

   The worst path runs from u_core.u_regs.irq$_DFF_PN0_/CLK to irq, with
   slack -0.819. Beside port delays it has 80 % of the period of clk_core

The output has 20% of the period as its external budget, and its pad takes
4.51 ns into 10 pF, so the register's clock insertion of about 2.5 ns at this
stage leaves too little. The BIST clock pins arrived 0.0 to 0.55 ns after
the functional clock pins of their macros (clock tree stage log, FLW-0953),
and the registers behind the BIST clock gate 0.29 ns after those of the pad's
tree (FLW-0951).

The following table gives the worst setup slack and the failing endpoints by
unit and path group, in ns. The 1.3 column is the 1.3 layout at 9.708 ns
with sign-off's extracted parasitics (run E6), the T1 column the
trial at global route. Groups are named by the kinds of their start and end
(reg, mem for a macro pin, port, gate for a clock gate's enable), and
reg2reg includes the recovery checks of the asynchronous resets.
``scripts/report_path_groups.tcl`` wrote one CSV for each layout and
``scripts/path_groups.py`` this table (generated, not edited).

::

   ===================  ========  =======================  ====================  ======================  ===================
   Unit                 Group     1.3 at 9.708 worst (ns)  1.3 at 9.708 failing  T1 at 8.696 worst (ns)  T1 at 8.696 failing
   ===================  ========  =======================  ====================  ======================  ===================
   u_regs               reg2port  +0.313                   0 of 1                -0.819                  1 of 1
   u_share              reg2reg   +0.557                   0 of 664              +0.059                  0 of 664
   u_fetch.u_setup      reg2reg   +1.095                   0 of 2276             +0.170                  0 of 2276
   u_cov                reg2reg   +0.637                   0 of 736              +0.405                  0 of 736
   u_bmp_ram            mem2reg   +1.474                   0 of 128              +0.797                  0 of 128
   u_blend              reg2reg   +1.304                   0 of 2892             +0.845                  0 of 2892
   u_fetch.u_decode     reg2reg   +1.600                   0 of 1312             +0.994                  0 of 1312
   u_list_ram           mem2reg   +1.846                   0 of 32               +1.087                  0 of 32
   u_fetch.u_issue      reg2reg   +1.418                   0 of 786              +1.292                  0 of 786
   u_fetch              reg2reg   +1.510                   0 of 977              +1.303                  0 of 977
   u_bitmap             reg2reg   +2.988                   0 of 690              +1.831                  0 of 690
   u_fetch.u_queue      reg2reg   +2.459                   0 of 1067             +1.877                  0 of 1067
   u_mbist              reg2reg   +1.652                   0 of 558              +2.105                  0 of 466
   u_linebuf            mem2reg   +3.180                   0 of 256              +2.256                  0 of 256
   u_scanout            reg2reg   +2.446                   0 of 1324             +2.458                  0 of 1327
   u_bridge             reg2reg   +4.801                   0 of 806              +2.501                  0 of 804
   u_linebuf            reg2mem   +3.208                   0 of 840              +2.591                  0 of 840
   u_mbist              mem2reg   +4.076                   0 of 164              +2.621                  0 of 256
   scan_lockup_0        reg2reg   +3.877                   0 of 2                +2.797                  0 of 2
   scan_lockup_2        reg2reg   +3.521                   0 of 2                +2.822                  0 of 2
   scan_lockup_1        reg2reg   +3.765                   0 of 2                +2.968                  0 of 2
   u_regs               reg2reg   +4.535                   0 of 396              +2.974                  0 of 396
   scan_lockup_3        reg2reg   +4.103                   0 of 2                +3.248                  0 of 2
   u_cg_lane            reg2gate  +3.368                   0 of 4                +3.323                  0 of 4
   u_bmp_ram            reg2mem   +4.006                   0 of 436              +3.438                  0 of 436
   u_clkrst             port2reg  +4.603                   0 of 12               +3.479                  0 of 11
   u_memarb             reg2reg   +5.358                   0 of 42               +4.661                  0 of 42
   u_blend_share        reg2reg   +5.545                   0 of 214              +4.697                  0 of 214
   u_clkrst             reg2reg   +6.622                   0 of 15               +4.854                  0 of 16
   u_list_ram           reg2mem   +5.167                   0 of 90               +4.889                  0 of 90
   u_cg_bist            reg2gate  +6.990                   0 of 1                +5.591                  0 of 1
   u_spi                port2reg  +6.736                   0 of 79               +6.103                  0 of 78
   u_bridge             port2reg  +6.655                   0 of 50               +6.446                  0 of 52
   u_linebuf            reg2reg   +7.120                   0 of 256              +6.481                  0 of 256
   u_bmp_ram            reg2reg   +6.955                   0 of 128              +6.942                  0 of 128
   u_list_ram           reg2reg   +7.474                   0 of 32               +6.998                  0 of 32
   IO_BOND_u_pad_rst_n  port2reg  +9.411                   0 of 1                +8.399                  0 of 1
   u_spi                reg2port  +10.843                  0 of 4                +10.778                 0 of 4
   u_scanout            reg2port  +12.335                  0 of 21               +12.406                 0 of 21
   u_spi                reg2reg   +27.469                  0 of 119              +27.541                 0 of 120
   spare_dfrbpq_1       reg2reg   +6.242                   0 of 2
   ===================  ========  =======================  ====================  ======================  ===================

Nothing else was run on T1: no detailed route, no extraction, no hold
figures at the fast corner and no sign-off check. The trial decided the
plan of release 2.0 (specification, section 2.5): the pipeline stays, and the
``irq`` register and the BIST clock pins get their clock from earlier taps of
the tree.
