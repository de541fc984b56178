Release 1.0
===========

Release 1.0 of ``bagley`` is the commit tagged ``v1.0``. Its RTL, constraints, flow, checks and
sign-off configuration are those of commit 145e31b, on which ``make signoff`` ran from a clean
clone (run 12) and the release run ran on the same build (run 12r). The commits after 145e31b
up to the tag change only the README, the documents and the run records, none of which the build
reads. The final DEF and netlist of runs 11 and 12 equal those of runs 9 and 10 byte for byte.

Run 11
------

``make signoff`` in a clean clone of 145e31b, with ``build/`` starting empty. Once its GDS was
written, run 11r started on the same build beside it. With both sign-off runs in their DRC and LVS
steps the machine ran out of memory (47 GB), and the kernel killed the main process of run 11's
sign-off run (16 GB) after 24 minutes, with every check up to ir passed and no verdict. ``make
signoff`` then ran the project's own checks: 16 of the 17 steps passed, among them the hand-off,
now with a SPEF of its own for each corner, and the verdict step failed.

Run 11r
-------

``signoff run signoff/bagley.toml --release -j 7 --out build/signoff/release`` on the build of
run 11, started once its GDS was written (54 min).

The verdict was SIGNOFF PASS with 30 checks passed and frozen, rebuilt, levels and faults not
applicable. The record passed (17 of 17 items against ``signoff.csv``), DRC with density found no
marker (the kit's extra rules are left out of a release of over 10,000 cells), and LVS passed 24 of
24 items. ``signoff_run11r.txt`` holds its summary lines::

    PASS  lvs          24 of 24 items passed, 2672 s
    PASS  drc          3 of 3 items passed, 3202 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bagley: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 12
------

``make signoff`` in a new clean clone of 145e31b, with ``build/`` starting empty, run after run 11r
had ended so that no two sign-off runs shared the machine. The flow and the GDS were made by
``make final gds`` while run 11r was still in its last steps, and ``make signoff`` followed in the
same clone, finding them up to date (18 min for the flow and GDS, 54 min for ``make signoff``).

Run 12 was made on 2026-12-21. The verdict was SIGNOFF PASS with 30 checks passed and frozen,
rebuilt, levels and faults not applicable, the record passing against ``signoff.csv``, and the same
figures as runs 9 and 10, except that mutant 29, which run 9 proved equivalent, was left undecided
and counted as a survivor (26 of 30 caught over all modules, as in run 11r). ``signoff_run12.txt`` holds its summary lines::

    PASS  ir           2 of 2 items passed, 1418 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  lvs          24 of 24 items passed, 2480 s
    PASS  drc          3 of 3 items passed, 2844 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bagley: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 17 steps of the project's own checks that follow in ``make signoff`` passed ("17 passed,
0 failed"):

==========================  ===============================================================
Step                        Result in run 12
==========================  ===============================================================
check-sources               VDD and VSS, 6 feed points each as in the layout
check-sources-moved         fails on the moved VDD point, as it must
check-clock                 insertion 3.000 / 1.156 ns, spread 0.425 / 0.146 ns, hold cells
                            1.35 % (1,520)
check-clock-tight           fails on insertion, spread and hold cells, as it must
clock-report                the SRAM clock-pin report (``clock_report.txt``)
check-scan                  4 of 4 chains shift through (2,441 to 2,442 flops)
check-scan-cut              fails on chain 1 of the cut copy, as it must
check-reset                 RESET PASS on the RTL and on the routed netlist
check-reset-bad             fails with RST_N never asserted (1200 of 1200 samples unknown)
check-gate                  reset_engine passes with the engine clock gate watch
check-gate-bad              fails with the gate held open, as it must
check-em                    14 layer groups pass, worst Metal1 0.34 mA/um of 1
check-em-bad                fails on the Metal1 segment at 1 mA, as it must
check-layout                layers, utilization 52.03 %, keep-out empty on 56 layers
check-layout-bad            fails on all four items, as it must
handoff                     every view, each corner's SPEF its own
==========================  ===============================================================

Figures
-------

=======================================  ====================================================
Figure                                   Run 12
=======================================  ====================================================
setup slack, slow corner                 +1.017 ns (func), +4.769 ns (shift)
hold slack, fast corner                  +0.106 ns (func and shift)
clock latency, slew                      2.886 ns, 58 ps
IR drop, power                           1.82 % (21.9 mV) at 39.14 mW
DRC, LVS                                 0 markers with density, 24 of 24 items
routing                                  0 router markers, wire length 4.74 m
mutants                                  26 of 30 over all modules, 16 of 20 in control logic
coverage                                 99.39 % of lines, 97.38 % of branches
cells                                    51,547 by the sign-off's count, 1.119 mm2 of cells
die, utilization                         12,518,010 um2, 52.03 %
=======================================  ====================================================

Run 12r
-------

``signoff run signoff/bagley.toml --release -j 8 --out build/signoff/release`` on the build of run 12,
after ``make signoff`` had ended (46 min). ``signoff_run12r.txt`` holds its summary lines::

    PASS  mutants      2 of 2 items passed, 1817 s
    PASS  lvs          24 of 24 items passed, 2382 s
    PASS  drc          3 of 3 items passed, 2774 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bagley: 30 passed; not applicable: frozen, rebuilt, levels, faults
