=====================================================
Release 1.2: scan outputs held low in functional mode
=====================================================

Release 1.2 changes one thing: each scan output pad shows its chain's last flop only while
TEST_MODE is high, and is a constant 0 in func, as the RTL drives it. In release 1.1 the four
30 mA drivers followed the chains in func and took 1.39 mW of the 25.71 mW workload power. The
change is made as an ECO on release 1.1's routed database: the RTL and the layout scripts of
release 1.1 stay as they are, make rebuilds that database, and three scripts change it. This
record gives the change, how make builds it, the runs on it, and what is not yet done.

Release 1.2 is not released. There is a whole sign-off of the change on the working build
(run 22), but no ``make signoff`` from a clean clone of a release commit, no release run and no
tag ``v1.2`` (section *Not done*).


The change
==========

Five cells take the place of filler in the north row of the core, each at the edge in front of
the pad that it serves. Their places are printed by the placement script:

==========================  ===============  ======================  ========================
Cell                        Master           Place (um), orientation Serves
==========================  ===============  ======================  ========================
``eco_test_mode_buffer``    sg13g2_buf_8     (2490.72, 3171.42) MX   TEST_MODE to the 4 ANDs
``eco_scan_out_and_0``      sg13g2_and2_2    (397.92, 3171.42) MX    SCAN_OUT[0]
``eco_scan_out_and_1``      sg13g2_and2_2    (559.20, 3171.42) MX    SCAN_OUT[1]
``eco_scan_out_and_2``      sg13g2_and2_2    (1042.08, 3171.42) MX   SCAN_OUT[2]
``eco_scan_out_and_3``      sg13g2_and2_2    (1203.36, 3171.42) MX   SCAN_OUT[3]
==========================  ===============  ======================  ========================

Each AND takes its chain's last flop and the buffered TEST_MODE, and drives the pad's data input
and the pad's antenna diode, which stays on the pad's input net. The buffer sits beside the
TEST_MODE pad, so TEST_MODE's own net (``_001132_``) gains one pin near its pad and its long
branches to the test clock multiplexers are not touched. TEST_MODE rather than SCAN_EN, because it
holds through shift and capture: the captured bit shows at SCAN_OUT before the first shift edge,
as in release 1.1, and the test protocol is unchanged. Ten nets change: TEST_MODE's net, the
buffer's output ``eco_test_mode``, the four chain ends (``net4226``, ``net4240``, ``net4253``,
``net19402``) and the four AND outputs ``eco_scan_out_0`` to ``_3``.


How make builds it
==================

``make final`` builds release 1.1's routed database into ``build/flow/final`` with release 1.1's
scripts, and then three stages in ``build/eco``:

- ``flow/scan_out_eco.tcl``: removes the 15 fillers where the five cells go, places the cells at
  the places above with every start cell fixed, and fills the gaps again with 13 fillers named
  ``eco_fill_N``; it writes the list of changed nets.
- ``flow/eco_nets.py held`` and ``flow/scan_out_route.tcl``: a scratch DEF in which every net but
  the ten is special wiring, with its shapes and vias, so that the router can neither move nor
  reroute it; the router then routes the ten nets alone. A non-default rule with four times the
  spacing on Metal3 to Metal5 keeps the new wires away from the clock nets (see *Route*). The
  script fails on any marker on the changed nets or the new cells, on an antenna violation and on
  a changed net without wiring.
- ``flow/eco_nets.py splice`` and ``flow/scan_out_final.tcl``: the ten nets' wiring is spliced into
  the placed DEF, the scratch rule is dropped, and the final database, DEF and netlist are written
  to ``build/eco/final``. ``make gds`` then streams, seals and fills that layout as in release
  1.1.

The lines that the stages print on the working build of commit de1e175, started from an empty
build folder (the change's scripts are those of commit 1c99afa)::

    eco: 10 nets to route: _001132_ eco_test_mode net4226 eco_scan_out_0 net4240 eco_scan_out_1 net4253 eco_scan_out_2 net19402 eco_scan_out_3
    eco: 15 fillers removed, 13 fillers added
    eco: 0 markers on the changed nets and new cells, 897 among the held nets' copies
    eco: 0 antenna violations
    eco: 0 changed nets without wiring
    eco: slow corner, setup 0.863 ns, hold 0.272 ns
    eco: fast corner, setup 2.300 ns, hold 0.104 ns

The 897 markers lie on the copies of the held nets in the scratch DEF, which the router reads as
special wiring without their cells' pin geometry; no such wire is written back, and the sign-off's
DRC judges the spliced layout (run 22). The slack lines are the layout tool's own timing from its
estimate of the parasitics; the sign-off's are below. Release 1.1's database under it is run 19's
byte for byte (DEF digest 4732151254457b785c0a16a74ffb619f, in run 20 and in this build).


Route
=====

The first route, without the spacing rule, ran ``eco_test_mode`` for 620 um on Metal5 beside the
clock net ``clknet_4_1_0__001014_`` and moved the clock pins of the score port's gates by 11 ps
in the clock report. With the rule, the only moves in the SRAM clock-pin report are 9 ps at the
two score banks (slow corner) and 3 ps at the fast corner, all earlier, and 1 to 2 ps at the
score port's gates. The report of the change against release 1.1's (``clock_report.txt``),
regenerated by ``make clock-report`` on the working build, differs in these lines only::

    slow  u_score_store.u_bank0.u_sram/A_CLK   2.758 -> 2.749 ns
    slow  u_score_store.u_bank1.u_sram/A_CLK   2.698 -> 2.689 ns
    fast  u_score_store.u_bank0.u_sram/A_CLK   1.121 -> 1.118 ns
    fast  u_score_store.u_bank1.u_sram/A_CLK   1.089 -> 1.086 ns
    lead  u_score_store.u_bank0 0.267 -> 0.276 ns, u_bank1 0.328 -> 0.336 ns
    gates u_score_port.u_entry0..3_gate 0.913-0.914 -> 0.914-0.915 ns; u_score_store.u_bank0 read gate 2.196 -> 2.187 ns

The hold slack at every memory pin is unchanged to the picosecond. The score banks are the
earliest sinks of the tree, so the spread at the slow corner grows by the same 9 ps.
``make check-clock`` on the change::

    insertion    pass  slow corner, 3.140 ns at most, limit 3.50 ns
    spread       pass  slow corner, 0.451 ns, from 2.689 to 3.140 ns, limit 0.60 ns
    insertion    pass  fast corner, 1.200 ns at most, limit 3.50 ns
    spread       pass  fast corner, 0.153 ns, from 1.046 to 1.200 ns, limit 0.60 ns
    hold_cells   pass  908 hold cells, 9789 um2, 0.87 % of 1125200 um2, limit 8.0 %

Release 1.1 gave 0.443 ns of spread at the slow corner, the rest the same, and 1125133 um2 of
standard cells: the five cells add 67 um2.


The sign-off on parts of the change (runs 21t, 21p, 21c)
========================================================

These ran with ``signoff/bagley_eco.toml`` on an earlier working build whose change database was
the same as the one above, with ``--only`` and -j 4.

Run 21t (``--only timing,frozen``): frozen 20 of 20 items, with 5 cells added, 0 removed, 0
resized, 0 moved and 10 nets rerouted; every routing and grid layer kept, with only the ten nets
excepted, and the filler under the new cells not counted by the placement item, which therefore
needed no exception. Parasitics, electrical 19 of 19 (TEST_MODE's nets among them), slack 36 of
36, corners, exceptions, clocks, constrained and sdc passed. Slack: func setup +1.016 ns at the
slow corner, hold +0.111 ns at the fast corner; shift setup +4.815 ns, hold +0.111 ns, as in
release 1.1.

Run 21p (size, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, goals): all passed but two. Crossings failed because the SCAN_OUT crossing
entry of release 1.1 matched nothing, since the scan outputs are now constant in func; the entry
moved to release 1.1's configuration alone (commit 2a2af28), and run 21c gave crossings 11 of
11. Goals gave ERROR, because a run with ``--only`` does not measure the bench and frozen
figures that three of the goals read; the power goal passed (24.315 mW against 24.5). Gate
simulation 24 of 24, IR drop 0.961 %, utilization 51.515 % by the sign-off's count, wire length
4.8144 m, 65,475 placed cells.


The shift path from each chain end to its pad (run 21s)
=======================================================

In shift mode the AND is on the path from the last flop to the pad, strobed 10 ns before the next
edge of the 50 ns period (40 ns required). Run 21s timed it with the layout tool's STA on the
sign-off's slow-corner SPEF and the shift SDC, at the working build of runs 21t and 21p:

===========  ==========  ===================================
Port         max slack   note
===========  ==========  ===================================
SCAN_OUT[0]  30.858 ns   AND about 0.27 to 0.42 ns on each,
SCAN_OUT[1]  30.192 ns   pad about 4.37 ns
SCAN_OUT[2]  29.602 ns
SCAN_OUT[3]  30.905 ns
===========  ==========  ===================================

The worst hold slack on these four paths was +7.627 ns. The log of this run was lost with the
machine that held it; the sign-off's slack check of run 21t covers the same ports in shift mode.


Own checks on the change
========================

Run on the working build named above (``make check-clock clock-report check-scan-low
check-scan-low-start check-scan check-scan-cut check-layout check-em``):

- ``check-clock``: pass (section *Route*); ``clock-report``: written, compared above.
- ``check-scan-low``: passed, SCAN_OUT held 0 through the workload run. ``check-scan-low-start``
  on release 1.1's routed netlist: the watch failed it with 39640 values other than 0, as it
  must.
- ``check-scan``: 4 passed, 0 failed, each chain 2442 or 2443 flops with 9884 to 9886 bits
  checked; ``check-scan-cut``: the cut copy fails on chain 1 (2473 of 9884 bits wrong).
- ``check-layout``: signal layers, strap layers, utilization 52.11 % and keep-out pass, 0 failed.
- ``check-em`` and ``check-em-bad``, on the currents and DEF of run 22 (``SIGNOFF_OUT`` set to its
  folder, since it ran outside ``make signoff``): 14 layer groups judged, 0 failed, worst Metal1
  cell pins 0.306 mA/um of 1; the bad copy fails on Metal1, as it must.

The reset simulation of the routed netlist (``check-reset``) and ``make handoff`` ran on the
change's database in the session that wrote the change (RESET PASS, every view written) and were
not run again on this build.


Before and after
================

Release 1.1 is run 20 (its figures are run 19's and 16's); release 1.2 is run 22 unless a row
names another run.

==============================================  ==================  ==================
Figure                                          Release 1.1         Release 1.2 change
==============================================  ==================  ==================
workload power, total                           25.71 mW            24.32 mW
pad cells                                       17.47 mW (1)        16.08 mW
the four scan output pads                       1.39 mW             about 5 uW (21p)
core cells and SRAMs                            8.24 mW             8.23 mW
synthesized cells (sign-off's count)            51,653              51,653
cells added, nets rerouted                      n/a                 5, 10
standard-cell area                              1,125,133 um2       1,125,200 um2
setup, func, slow corner                        +1.016 ns           +1.016 ns
hold, func                                      +0.111 ns           +0.111 ns
setup, shift                                    +4.815 ns           +4.815 ns (21t)
hold, shift                                     +0.111 ns           +0.111 ns (21t)
insertion slow / fast                           3.140 / 1.200 ns    3.140 / 1.200 ns
spread slow / fast                              0.443 / 0.153 ns    0.451 / 0.153 ns
hold cells                                      908, 0.87 %         908, 0.87 %
static IR drop                                  0.96 %              0.961 %
utilization (check-layout / sign-off)           52.11 % / n/a       52.11 % / 51.51 %
wire length                                     4.81 m              4.8144 m
DRC, LVS                                        0 markers, 24/24    0 markers, 24/24
==============================================  ==================  ==================

(1) Release 1.1's pad power is the total less the core's 8.24 mW; run 20's power report was not
read by group. What moved: the scan output pads' power, by the AND; the spread at the slow
corner, by 9 ps at the score banks (section *Route*); the cell area, by the five cells.


The whole sign-off of the change (run 22)
=========================================

Run 22 is ``signoff run signoff/bagley_eco.toml --record -j 8`` on the working build of commit
de1e175 (82 minutes, 14:15 to 15:37, beside a run of ``make ci`` and the own checks above). The
summary lines are ``signoff_run22.txt``. 29 checks passed, among them::

    PASS  frozen       20 of 20 items passed, 890 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        6 of 6 items passed
    PASS  lvs          24 of 24 items passed, 4841 s
    PASS  drc          3 of 3 items passed, 4938 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 3363 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bagley-eco (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

Figures: power 24.315 mW (pads 16.082), setup +1.016 ns, hold +0.111 ns, IR drop 0.961 %, cells
added 5, removed, resized and moved 0, nets rerouted 10, utilization 51.51 %, wire 4.8144 m, DRC
0.

The mutants item failed, not stood open, because the tool row of ``tb/pending`` had the key
``bagley:mutants:all``, which does not cover the configuration named ``bagley-eco``. The
survivors are release 1.1's (25 of 30). Commit d137ffc gives the row the key
``bagley*:mutants:all``; ``make ci`` on that commit, from a clean clone, gave the item OPEN in
its function step and 25 passed, 0 failed in 36 minutes. No whole run has yet been made with the
new key.


Not done
========

- No ``make signoff`` from a clean clone of a release commit with the change, no
  ``signoff run signoff/bagley_eco.toml --release`` on its build, and no tag ``v1.2``. Run 22 was
  a whole sign-off on the working build, with ``--record``, which gave the record its first rows
  for the change's configuration. The clean-clone run and its release run remain to be made on
  one commit.
- ``make check-antenna`` has not run on the change's GDS. The change moves no antenna diode, and
  the sign-off's antenna check of run 22 judges every pin but the output pads' inputs.
- A first attempt at the change's DRC and LVS alone was stopped by the machine's memory guard,
  with a whole sign-off beside it, and a second was lost with the machine; run 22 is the first
  DRC and LVS of the change.
- The figures in sections *Route* to *The shift path* came from runs whose logs were lost with the
  machine, but for those regenerated on the working build.
