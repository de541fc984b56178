Runs
====

One row for each run that decided something. Slack is in ns at the slow corner for setup and the
worse corner for hold, from the layout tool's own timing unless the row names the sign-off. Area is
standard-cell area. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
     - Record
   * - 1
     - RTL of the first integration (32 entries)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,338
     - n/a
     - synthesis_first.rst
   * - 2
     - RTL of the 15:12 integration
     - placement
     - -2.72 (1)
     - -27.89
     - n/a
     - about 1 %
     - n/a
     - 54,238
     - 1.100
     - synthesis_first.rst
   * - 3
     - work tree before fc17f52
     - route
     - +0.972
     - 0
     - +0.092
     - 108,078 (2)
     - 0 markers
     - n/a
     - n/a
     - layout_first_pass.rst
   * - 4
     - RTL of a948222, flow of fc17f52
     - whole sign-off
     - fail (3)
     - n/a
     - -1.813
     - 0
     - 58 density markers
     - 51,467
     - 1.118
     - layout_first_pass.rst, signoff_full.txt
   * - 5p
     - commit 2c175fc
     - placement
     - +0.23 on clk, -2.97 (4)
     - n/a
     - n/a
     - n/a
     - n/a
     - 51,551
     - 1.057
     - placement.rst
   * - 5
     - commit 2c175fc
     - sign-off timing
     - +0.961
     - 0
     - +0.103
     - 0
     - 0 markers
     - 51,551
     - 1.113
     - shift_constraints.rst
   * - 6
     - layout of commit dc5fb5e
     - whole sign-off
     - +0.961
     - 0
     - +0.103
     - 0
     - 17 density markers (5)
     - 51,467
     - 1.113
     - closure.rst
   * - 7
     - commit 5c42143
     - whole sign-off, recorded
     - +0.829
     - 0
     - +0.107
     - 0
     - 0 markers
     - 51,467
     - 1.119
     - closure.rst, signoff_run7.txt
   * - 8
     - commit cf2296d, clean clone
     - ``make signoff``
     - +0.693
     - 0
     - +0.100
     - 0
     - 0 markers
     - 51,547
     - 1.126
     - closure.rst, signoff_run8.txt
   * - 8t
     - layout of cf2296d
     - sign-off timing group
     - +0.693
     - 0
     - +0.100
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff_closure.rst
   * - 9
     - layout of 8cec645, bench of 6af0b25
     - whole sign-off, recorded
     - +1.017
     - 0
     - +0.106
     - 0
     - 0 markers
     - 51,547
     - 1.119
     - signoff_closure.rst, signoff_run9.txt
   * - 9r
     - layout of run 9, commit e3d73bf
     - ``--release``
     - +1.017
     - 0
     - +0.106
     - 0
     - 0 markers
     - 51,547
     - 1.119
     - signoff_closure.rst
   * - 10
     - commit 8613e36, clean clone
     - ``make signoff``
     - +1.017
     - 0
     - +0.106
     - 0
     - 0 markers
     - 51,547
     - 1.119
     - signoff_closure.rst
   * - 11
     - commit 145e31b, clean clone
     - ``make signoff``, sign-off run killed (6)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 51,547
     - 1.119
     - release.rst
   * - 11r
     - build of run 11
     - ``--release``
     - +1.017
     - 0
     - +0.106
     - 0
     - 0 markers
     - 51,547
     - 1.119
     - release.rst, signoff_run11r.txt
   * - 12
     - commit 145e31b, clean clone
     - ``make signoff``
     - +1.017
     - 0
     - +0.106
     - 0
     - 0 markers
     - 51,547
     - 1.119
     - release.rst, signoff_run12.txt
   * - 12r
     - build of run 12
     - ``--release``
     - +1.017
     - 0
     - +0.106
     - 0
     - 0 markers
     - 51,547
     - 1.119
     - release.rst, signoff_run12r.txt
   * - 13
     - 58ed621 with the word-link unit's gates only
     - power
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - release_1_1.rst (7)
   * - 14
     - commit cc36cb6
     - power, ``make check-clock``
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 51,653
     - n/a
     - release_1_1.rst (8)
   * - 15
     - commit 176cdc1
     - sign-off timing group, power
     - +1.016
     - 0
     - +0.111
     - 0
     - n/a
     - 51,653
     - 1.125
     - release_1_1.rst
   * - 16
     - build of 118f915, ring-wrap extra bench
     - whole sign-off, ``--record``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run16.txt
   * - 17m, 17p, 17h, 17s
     - sources of 7295100 with the sign-off at version 1.6d
     - mutants alone: as committed, patience 15, and two holds of the gates' test enable
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst (9)
   * - 17
     - clean clone of caa5380
     - ``make signoff``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run17.txt, release_1_1_reports.txt
   * - 17r
     - build of run 17
     - ``--release``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run17r.txt
   * - 18
     - clean clone of c95cf42
     - ``make signoff``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run18.txt
   * - 18r
     - build of run 18
     - ``--release``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run18r.txt
   * - 19b
     - working tree after 510d312, restart watch bound into the bench
     - design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst (10)
   * - 19m
     - working tree after 510d312, restart watch in ``bagley_bench``
     - design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst (11)
   * - 19g
     - the same sources, on the build of the layout of run 18
     - gatesim
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - 19
     - clean clone of df3eff7
     - ``make signoff``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run19.txt
   * - 19r
     - build of run 19
     - ``--release``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run19r.txt
   * - 19a
     - GDS of run 18 (run 19's DEF) and two copies without antenna diodes
     - strict antenna deck
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, 0 and 8 markers
     - n/a
     - n/a
     - release_1_1.rst
   * - 20
     - clean clone of a4f3dc9 (tag v1.1)
     - ``make signoff``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst, signoff_run20.txt
   * - 20r
     - build of run 20
     - ``--release``
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_1.rst (12)
   * - 20a
     - final GDS of run 20, in a checkout of a4f3dc9
     - ``make check-antenna``
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, 8 and 0 markers
     - n/a
     - n/a
     - release_1_1.rst
   * - 21t
     - working build of 1c99afa, the change of release 1.2
     - sign-off timing group and frozen (``bagley_eco.toml``)
     - +1.016
     - 0
     - +0.111
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 21p, 21c
     - the same build
     - the other groups but bench, drc and lvs; crossings again after 2a2af28
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 65,475 placed
     - n/a
     - release_1_2.rst (13)
   * - 21s
     - the same build, the sign-off's slow SPEF
     - own STA of the shift path to SCAN_OUT
     - +29.602 (shift)
     - 0
     - +7.627
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 22
     - working build of de1e175, the change of release 1.2
     - whole sign-off, ``--record`` (``bagley_eco.toml``)
     - +1.016
     - 0
     - +0.111
     - 0
     - 0 markers
     - 51,653
     - 1.125
     - release_1_2.rst, signoff_run22.txt
   * - 23
     - working build of the RTL of 7c228c6 and the flow of 02b6d7a, release 1.3
     - whole sign-off, ``--record``
     - +0.919
     - 0
     - +0.099
     - 0
     - 0 markers
     - 55,880
     - 1.170
     - release_1_3.rst, signoff_run23.txt
   * - 24
     - clean clone of 0d2cd34, release 1.3, ``make signoff``
     - whole sign-off and own checks
     - +0.919
     - 0
     - +0.099
     - 0
     - 0 markers
     - 55,880
     - 1.170
     - release_1_3.rst, signoff_run24.txt (14)
   * - 24c
     - clean clones of 0d2cd34 and 90c14b1, ``.ci/run``
     - ``make ci``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst (15)
   * - 25m
     - working tree at d2bdedf (release 1.3's RTL), version 1.6d of the sign-off
     - ``--only mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rate_attempts.rst (16)
   * - 25
     - working build of b975cb6, the read-ahead attempt (reverted in b26ecc6)
     - whole sign-off, ``--record`` (figures not kept)
     - +0.938
     - 0
     - +0.107
     - 0
     - 0 markers
     - 61,903
     - 1.262
     - rate_attempts.rst, signoff_run25.txt (17)
   * - 25c
     - clean clone of 57b2023 (the attempt and its documents), ``.ci/run``
     - ``make ci``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rate_attempts.rst (18)
   * - 26
     - working tree at b26ecc6 (release 1.3's RTL and flow), ``make final gds``
     - GDS
     - +0.881
     - 0
     - +0.056
     - 0
     - n/a
     - n/a
     - n/a
     - rate_attempts.rst (19)
   * - 26a
     - run 26's GDS, ``make check-antenna``
     - antenna, strict deck
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rate_attempts.rst (20)
   * - 26c
     - clean clone of ea99db6, ``.ci/run``
     - ``make ci``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rate_attempts.rst (21)
   * - 27m
     - working tree at efb1dd8 (release 1.3's RTL), version 1.6d of the sign-off
     - ``--only mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rate_attempts.rst (16)
   * - 27
     - working tree of release 1.3's RTL (b757d0d with the probe), ``runs/rate_probe.py``
     - all-hit rate over 768 arrangements of full_rate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rate_attempts.rst, rate_probe_run27.txt (22)
   * - 27c
     - clean clone of efb1dd8 (run 27's probe and documents), ``.ci/run``
     - ``make ci``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - (23)
   * - 28
     - working build of 25aca80 (release 1.3's RTL, feeds as bars, fill on one grid)
     - whole sign-off, ``--record``, the kit's extra rules included
     - n/a
     - n/a
     - n/a
     - n/a
     - not ended
     - n/a
     - n/a
     - extra_rules.rst (24)
   * - 28c
     - clean clone of 25aca80, ``.ci/run``
     - ``make ci``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - (25)
   * - 28d
     - GDS of 6de1c42 (fill in boxes), run 28's DEF
     - ``--only drc,lvs``, the kit's extra rules included
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,849,144 markers, off grid
     - n/a
     - n/a
     - extra_rules.rst (26)
   * - 29
     - working build of 33356d0 (run 28's DEF, fill in boxes on the 5 nm grid)
     - whole sign-off, ``--record``, the kit's extra rules included
     - +0.919
     - 0
     - +0.099
     - n/a
     - 0 markers
     - 55,880
     - 1.170
     - extra_rules.rst, signoff_run29.txt (27)
   * - 29o
     - run 29's build, the steps of ``make signoff`` after the sign-off but its verdict step
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - extra_rules.rst (28)
   * - 29a
     - run 29's GDS, ``make check-antenna``
     - antenna, strict deck
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - extra_rules.rst (29)
   * - 29c
     - clean clone of 33356d0, ``.ci/run``
     - ``make ci``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - (30)
   * - 30
     - clean clone of ea59541, ``make signoff``
     - everything, the kit's extra rules included
     - +0.919
     - 0
     - +0.099
     - n/a
     - 0 markers
     - 55,880
     - 1.170
     - extra_rules.rst, signoff_run30.txt (31)
   * - 30c
     - clean clone of ea59541, ``.ci/run``
     - ``make ci``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - (32)

(1) The CMD outputs against CK_OUT with ideal clocks, before the CK_OUT pad delay enters ck_out's
latency; the clk paths missed by 0.45 ns through the word-link AND, since replaced by a counter.
(2) On the first global route, cured by short via arrays between Metal5 straps and rails; the
detailed route then started from no overflow.
(3) Shift-mode hold on the DQ capture flops (-1.813 ns) and RST_N recovery (-0.115 ns); the
functional mode met setup (+0.961 ns) and hold (+0.103 ns). The same whole run passed LVS, IR drop
(2.125 %), power (38.8 mW), antenna, gate simulation, coverage and equivalence, and its DRC found
only density markers.
(4) The CMD outputs against ck_out with ideal clocks, as in (1).
(5) Metal2 global density 34.3 % and Metal2 to Metal4 and Activ windows under 25 %. Grid and
routing failed only because nothing failed under their pending rows any more (the I/O supply feeds
and the ports above Metal5), and the electrical check on the MISO pad stayed open.
(6) The machine ran out of memory with run 11r beside it, and the sign-off run's main process was
killed after 24 minutes, with every check up to ir passed; the verdict step of ``make signoff``
then failed.
(7) 27.09 mW, under the goal with the word-link unit's gates alone.
(8) 8.90 mW, with CK_OUT stopped behind the memory port's request gate; ``make check-clock`` failed
on its CK_OUT item, as it must.
(9) 25 of 30 and 16 of 20 in all four, with the same five survivors over all modules.
(10) The design check refused the bind into the bench; bench and coverage passed and mutants
gave 25 of 30 and 16 of 20 as before.
(11) Design 14 of 14, bench 18 of 18, coverage 99.4 % and 97.1 %, mutants 25 of 30 and 16 of 20
with the same five survivors.
(12) Every check passed but the mutant bar (1 of 2 items); the log was lost with the machine that
held it before its summary lines were copied, so there is no file of them.
(13) All passed but crossings (the SCAN_OUT entry of release 1.1 matched nothing; 11 of 11 in run
21c once it moved) and goals (ERROR: the bench and frozen figures are not measured with
``--only``); power 24.315 mW, IR drop 0.961 %.
(14) SIGNOFF OPEN with 28 checks passed and the mutant bar open (25 of 30); the lock check was not
applicable, since the clone had no locked files beside it. Own checks 33 passed, 1 failed
(``check-races-low``, a listed miss).
(15) 27 passed, 0 failed on each, in 28 and 33 minutes.
(16) 25 of 30 over all modules (3 others proved equivalent) and 17 of 20 in control logic, with the
same five survivors; the proof commands still run under a limit of 20 s of CPU time.
(17) SIGNOFF OPEN with 28 checks passed and the mutant bar open; ``make check-layout`` on the same
layout failed on utilization (53.85 %, 52 plus or minus 1 asked).
(18) 26 passed, 1 failed: ``check-floorplan``, on utilization at placement (53.32 %).
(19) The layout tool's own figures after routing; the DEF equals runs 23 and 24 byte for byte.
(20) 0 markers on the final GDS, 0 without the 13 pad diodes, 36 without all 21 antenna diodes, in
51 minutes. A first try stopped as each deck wrote its report to a path taken from the GDS's
folder, and the check failed on the missing reports; the report path is now absolute.
(21) 27 passed, 0 failed, in 26 minutes.
(22) Steady all-hit frames with a full next bank 932 to 1,000 arcs per 1,000 cycles, the frame in
which the next bank first fills 881 to 996; not a check, and run by hand.
(23) 27 passed, 0 failed, in 50 minutes, beside run 27m.
(24) Every check that had ended passed, LVS 24 of 24 among them, and the mutant bar was open (1
of 2 items); the run was stopped before its drc gave a verdict. Of its parts, the six parts of the
kit's extra rules (the fill and slit rules among them; the longest part's log, read after the
stop, shows 0 markers in 5,662 s), the main deck's back end and front end, and the wells found no
marker; the density deck found 7 windows under 25 % on Metal2 and Metal3.
(25) 27 passed, 0 failed, in 31 minutes, beside run 28; on e09c514 (the documents of these runs), 27
passed, 0 failed, in 30 minutes.
(26) Stopped by hand: the main deck's back end marked 4,849,144 fill squares on Metal1 to Metal4
as off the 5 nm grid; density found no marker, nor did the kit's density deck run by hand on the
same GDS (14 minutes). The fill was reverted (be70cdf).
(27) SIGNOFF OPEN with 28 checks passed and the mutant bar open (25 of 30, the same five
survivors); drc 0 markers from 863 of the kit's rules and the density deck, in 7,338 s. Every
recorded figure equals run 23's, so ``signoff.csv`` is unchanged.
(28) 32 passed, 1 failed (``check-races-low``, a listed miss), each failing case failing as it must;
EM worst TopMetal2 0.323 mA/um of 16.
(29) 0 markers on the final GDS, 0 without the 13 pad diodes, 36 without all 21 antenna diodes.
(30) 27 passed, 0 failed, in 31 minutes, beside run 29.
(31) SIGNOFF OPEN with 29 checks passed, record 17 of 17 and lock 3 of 3 among them, and the
mutant bar open; drc 0 markers in 6,985 s; the DEF equals run 29's byte for byte. Own checks and
verdict: 33 passed and 1 failed (``check-races-low``, a listed miss). 164 minutes in all.
(32) 27 passed, 0 failed, in 30 minutes, beside run 30.

``clock_report.txt`` is the SRAM clock-pin report of run 17 (``make clock-report`` in its
``make signoff``), and those of runs 18 to 20 are the same. ``signoff_run7.txt`` to ``signoff_run9.txt``,
``signoff_run11r.txt``, ``signoff_run12.txt``, ``signoff_run12r.txt``, ``signoff_run16.txt``,
``signoff_run17.txt``, ``signoff_run17r.txt``, ``signoff_run18.txt``, ``signoff_run18r.txt``,
``signoff_run19.txt``, ``signoff_run19r.txt`` and ``signoff_run20.txt`` hold the sign-off's summary lines of those runs.
``release_1_1_reports.txt`` holds excerpts of run 17's power and timing reports, written by
``flow/signoff_excerpts.py``. ``signoff.csv`` holds the figures recorded in run 16; later runs are
held to it, and the rows of ``bagley-eco``, the configuration of release 1.2's change, in run 22.
``signoff_timing.txt`` holds the summary lines of run 5. ``signoff_run22.txt`` to
``signoff_run24.txt`` hold the summary lines of those runs, and ``release_1_3_reports.txt`` the
excerpts of run 23's power and timing reports. Run 23 renewed the rows of ``bagley`` in
``signoff.csv`` for release 1.3. ``bagley_layout.png`` is the final layout of release 1.3 on the
working build of run 23 (``make runs/bagley_layout.png``), whose DEF run 24 repeated byte for
byte. ``signoff_run25.txt`` holds the summary lines of run 25, the reverted attempt of the record
*The all-hit rate with a full bank: attempts after release 1.3* (``rate_attempts.rst``).
``rate_probe.py`` is the probe of run 27 in the same record, and ``rate_probe_run27.txt`` an
excerpt of its output. ``extra_rules.rst`` is the record of runs 28 to 30c, and ``signoff_run29.txt`` and
``signoff_run30.txt`` hold the summary lines of runs 29 and 30.
