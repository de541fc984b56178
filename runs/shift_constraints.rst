Scan shift timing and the functional inputs
===========================================

A whole sign-off run on commit 49323ca (routed, extracted, after the change stage in shift mode)
met every functional check and missed in shift mode only::

    fail recovery/shift/slow_1p08V_125C: -0.11454 ns (at least 0), RST_N to
         u_core.u_datapath.queue_item[191]$_DFFE_PN0P_/RESET_B; 6 of 9111 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.8132 ns (at least 0), DQ[7] to
         u_core.u_mem_port.u_capture.beat_data[7]$_DFF_PN0_/D; 17 of 20669 endpoints miss

The shift constraints gave every input the tester's window at CLK_IN, 0 ns of hold included. The DQ
capture flops sit behind the rck test clock mux and are clocked about 3 ns after CLK_IN, so a
0 ns hold at the pin cannot be met without about 2 ns of delay on each DQ input. Delay cells there
were tried on the routed database and cost the functional rck setup 1.27 ns (DQ[8], 17 endpoints).

In shift the tester holds RST_N high, CS_N low and the memory, score and SPI inputs still; only
SCAN_IN, TEST_MODE and SCAN_EN carry data. The shift constraints now say so by case analysis
(commit fa58a9e), and the shift-mode RST_N crossing entry, which then matched nothing, was taken
out. The change stage in shift mode then starts from far smaller misses.

======================================  ===================  ===================
Figure                                  Commit 49323ca       Commit 2c175fc
======================================  ===================  ===================
change stage, shift hold before, slow   -2.479 ns            -0.363 ns
change stage, nets routed again         1,298                784
hold cells in standard-cell area        1.62 %               1.14 %
sign-off slack items passed             38 of 42             36 of 36
sign-off worst setup / hold             fail / -1.813 ns     +0.961 / +0.103 ns
clock insertion, slow / fast            3.097 / 1.185 ns     3.097 / 1.185 ns
clock spread, slow / fast               0.559 / 0.187 ns     0.559 / 0.187 ns
======================================  ===================  ===================

The run on 2c175fc was ``--only slack,electrical,clocks,routing,grid,crossings``; its other
failures (MISO pad load, ports on TopMetal2, I/O supplies without feeds) are listed in
``signoff/pending``. DRC, LVS, IR drop and power of 2c175fc were not run in this session.
