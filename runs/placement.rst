Placement of the final RTL
==========================

Commit 2c175fc, ``make place``: 51,551 synthesized cells (9,767 registers) at DIST_ENTRIES 16,
9,767 scan flops in four chains of 2,441 to 2,442 flops with three lockup latches, core
2,782.08 um square at 52.37 %, slow corner with 5 % OCV and 0.3 ns of setup uncertainty
(``bagley_placed.png``). The floorplan check passes every item.

Every clk path meets timing. The worst ones end at the word-link unit's union-live counter and the
token store's data inputs::

    u_core.u_wlr_unit.union_count[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    9.11    0.23 (MET)
    u_core.u_token_store.u_bank_b1.u_sram/A_DIN[58] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   10.33   10.04    0.29 (MET)
    u_core.u_insert_unit.victim_level_bin[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.34    9.04    0.30 (MET)

The only misses are the five CMD outputs against ck_out, worst -2.97 ns::

    CMD[3] (output)                         2.20    5.17   -2.97 (VIOLATED)

They come from the ideal clocks of placement. CMD carries the 4.1 ns of its output pad, while
ck_out's edge does not yet carry the same pad delay on CK_OUT, which enters its latency only once
clocks are propagated after the tree. After the tree the CK_OUT inverter hangs on the CMD flops'
own clock net, and the routed sign-off (run 5) meets every port budget. The placement therefore
meets the bar of -0.5 ns on every register path; the CMD figure is not a path of the logic.

The first placement of the integrated RTL (run 2) missed on clk by 0.45 ns, all through the
1,024-input AND over the word-link live maps, which the union-live counter replaced.
