===================================================
Release 1.3: five races at the ports, laid out anew
===================================================

Release 1.3 mends five RTL defects at the ports: two hangs after a reset request, a stale
word-link readout, the all-hit rate with a full bank, and an asynchronous clear decoded from
state. The RTL of five units changes, so the layout is built anew from synthesis rather than
changed on release 1.1's routed database, and the scan output ANDs of release 1.2 are placed by
the scan stage. This record gives each defect with its cause, mend and test, the layout, the
sign-off runs and what is still open.


The defects and their mends
===========================

ENGINE_RESET in the cycle of a line's last owed beat
----------------------------------------------------

``mem_port`` set its discard flag on the reset's abort and cleared it on the last owed beat, with
the set first. An abort in the cycle of the 16th beat left the flag at 1 with no beat owed, so
every beat of the next line was dropped and frame 0 waited for a fill that never came (STATUS
0x161, FRAME_COUNT 0). The last owed beat's clear now wins, since no beat of the aborted line is
left to drop (b50f1c4).

SCORE_RESET in the cycle of the take
------------------------------------

``engine_ctrl`` decided the take on one cycle's bank states and ``score_writer`` carried it out on
the next, so a SCORE_RESET that emptied the full bank in between left the engine in TAKE, and an
ENGINE_RESET then never ended, since its pending release waited for a held bank. The bank is now
taken in the cycle of the decision: ``take_bank`` is the decision itself, and the take wins over
the score clear in the bank state. A SCORE_RESET in that cycle finds the bank taken and its frame
runs, and the other bank empties (b50f1c4). STATUS now shows 0x110 then 0x119 at the take, with no
cycle of frame_active beside a full bank.

WLR_HEAD after a pop across live slots
--------------------------------------

The readout moved at most one group of 16 slots a cycle after a pop, and not at all in a cycle
with a store, so across 700 live slots a host at 25 MHz read 656 where 800 was due. The head now
moves to any group in two cycles through a search of the 64 group flags over the ring, a readout
fetch that meets a store holds the free slot back one cycle, and a record stored into the head
slot is loaded as it is stored. The record is in WLR_WORD and WLR_INFO at most seven cycles after
the pop; the next transaction's first read is sampled 32 cycles after it (15b9540).

The same commit masks the record-written interrupt of a store in the engine-clear cycle of an
ENGINE_RESET, which the reset discards; the pulse had raised IRQ_STATUS.record_written after the
reset with WLR_COUNT at 0. This one was found by reading every unit for the same patterns (a set
and a clear meeting in one cycle, a handover split over two cycles, a readout behind its
documented timing, a clear decoded from state). The race bench's run engine_record covers it.

All-hit frames with a full bank
-------------------------------

Each replacement cleared the single victim register, and the next victim was read only then, in a
cycle without a token write, two cycles later, while every full-bank miss waited. ``insert_unit``
now holds the victim and the next two tokens in victim order, files each pushed, replaced or moved
token at its place in that order, patches held tokens on a merge, and refills the queue by reads
of the next bank in cycles without a token write (7c228c6). The back end still stops one cycle for
each victim move, and when a run of replacements outruns the reads ahead (at most three cycles).

The sck side's reset from a flop
--------------------------------

``score_domain_reset`` was the decode ``reset_state == ASSERT`` of a two-bit state (ASSERT 01),
which can pulse as SETTLE (11) returns to IDLE (00), and it clears the sck reset synchronizer
asynchronously. It is now a flop set on entering ASSERT and cleared on leaving it, and the
sign-off's crossing entry names it (b50f1c4). No zero-delay simulation shows the pulse, so the
cone of the synchronizer's clear is shown instead, from ``tests/reset/fanin_cone.py`` on the
synthesized netlists:

Release 1.1 (synthesis of 7774c51)::

    u_core.u_sck_reset.first$_DFF_PN0_ (sg13g2_dfrbpq_1) RESET_B <- _023893_
      _023893_ <- _065680_ (sg13g2_and2_1) X <- A _001016_, B _023892_
        _001016_ <- u_pad_RST_N (sg13g2_IOPadIn) p2c
        _023892_ <- _065679_ (sg13g2_nand2b_1) Y <- A_N _001132_, B _023891_
          _001132_ <- u_pad_TEST_MODE (sg13g2_IOPadIn) p2c
          _023891_ <- _065678_ (sg13g2_nor2_1) Y <- A u_core.u_score_writer.reset_state[1], B _023890_
            u_core.u_score_writer.reset_state[1] <- u_core.u_score_writer.reset_state[1]$_DFFE_PN0P_ (sg13g2_dfrbpq_1) Q
            _023890_ <- _065677_ (sg13g2_inv_1) Y <- A u_core.u_score_writer.reset_state[0]
              u_core.u_score_writer.reset_state[0] <- u_core.u_score_writer.reset_state[0]$_DFFE_PN0P_ (sg13g2_dfrbpq_1) Q

Release 1.3 (synthesis of the layout of run 23)::

    u_core.u_sck_reset.first$_DFF_PN0_ (sg13g2_dfrbpq_1) RESET_B <- _012184_
      _012184_ <- _058068_ (sg13g2_a21oi_1) Y <- A1 u_core.u_score_writer.score_domain_reset, A2 _003543_, B1 _003539_
        u_core.u_score_writer.score_domain_reset <- u_core.u_score_writer.score_domain_reset$_DFFE_PN0P_ (sg13g2_dfrbpq_1) Q
        _003543_ <- _049429_ (sg13g2_inv_1) Y <- A _001132_
          _001132_ <- u_pad_TEST_MODE (sg13g2_IOPadIn) p2c
        _003539_ <- _049425_ (sg13g2_inv_1) Y <- A _001016_
          _001016_ <- u_pad_RST_N (sg13g2_IOPadIn) p2c

The clear now depends on one flop and two pins, TEST_MODE static in use. In the routed netlist of
run 23 the same gate (``sg13g2_a21oi_2``) drives both flops of the synchronizer through the
repair's buffers; its inputs come from the flop through one buffer, and from the RST_N and
TEST_MODE pads through their buffer trees.


Tests
=====

``make check-races`` (tests/races.mk, bench top ``bagley_race_bench``) runs a test for each of the
four defects that a simulation shows and for the record interrupt, and ``make check-races-bad``
applies ``tests/races/defect_1.patch`` to ``defect_5.patch``, which put the five defects back, and
requires each run to fail on its own check. Both are in ``make ci`` and ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - What it sweeps or measures
     - Defects put back
     - Release 1.3
   * - engine_line
     - CTRL = 0x3 in one-cycle steps over more than a line period, memory latency 0 and 12
     - fails at step 20 (latency 0) and 32 (latency 12): STATUS 0x161, FRAME_COUNT 0
     - passes, every step
   * - score_take
     - CTRL = 0x5 across the take of a just-filled bank and across the take after a frame end
     - fails at step -1: STATUS 0x101, then 0x111, no later frame
     - passes; taken 10 and emptied 7, taken 8 and emptied 9
   * - record_gap
     - a pop across 700 live slots at SCLK 25 MHz, CS_N high one SCLK period
     - fails: WLR_HEAD 0x280 (640) where 0x320 (800) is due
     - passes
   * - full_rate
     - all-hit frames 4 to 6 with a full bank and 826 to 910 replacements, at least 990 per 1,000
     - 913, 938 and 930 arcs per 1,000
     - 999, 1,000 and 999
   * - engine_record
     - CTRL = 0x3 in one-cycle steps around the first record write of frame 0, found at the ports
       by a WLR_POP sweep
     - fails at step -7: record_written set by a record the reset discarded
     - passes; clear up to step -7, set from -6

The sweeps are calibrated inside each run from the RUN write to the first request or the IRQ, so
they follow the mended timing. The run takes about two minutes on four cores.

``make check-races-low`` runs the same rate test on a case with arc weights up to 100, whose
frames replace two to three times as often (1,046 to 2,529 replacements, 8,653 to 10,309 drops).
It fails on release 1.3: 968, 955 and 958 arcs per 1,000 cycles in frames 4 to 6 (against 842,
710 and 689 before the mend). The single port of the next token bank limits it: a replacement
writes the bank, so in a run of replacements the reads that refill the victim queue find no free
cycle, and deeper queues help little (depth 6 gave 971 to 988, and 10 and 14 still missed 990 in
some frames, in runs outside the project's checks). It stays in as a listed miss, outside ``make
ci``; ``make signoff`` runs and counts it.


Mutants
=======

A mutant run of the sign-off (``--only lock,design,bench,coverage,mutants``) on the mended RTL caught
24 of 30 over all modules and 17 of 20 in control logic, which passes. Survivor 3 inverts
``wlr_count == 1`` in the head's reload when a record write meets the pop of the last record, and
no bench run had a pop meet a write. The generated case ``record_pops`` drains during frames whose
bursts write a record every cycle, so four pops meet a write with 73 to 466 records pending; the
mutant fails it in frame 2. It runs as an extra bench, which counts outside a release, and gives
25 of 30. Survivor 19, the guard ``~release_bank`` of the held bank's release, can never matter
(a release clears ``release_pending`` and the branches that set it again exclude the release in
that cycle); ``make check-survivors`` now traces ``engine_ctrl`` too, and with mutant 19 every
register equals the RTL's in all 13 runs. Survivor 105 (control) changes the readout only when a
pop lands in the cycle after a fetch starts, and two WLR_POP writes are at least about 164 cycles
apart, so no run through the pins reaches it.


Layout
======

``make final gds`` builds the layout from synthesis (19 minutes at 8 threads). The scan stitch
puts ``scan_out_gate_0`` to ``_3`` (``sg13g2_and2_1``) between each chain's last element and its
SCAN_OUT pad, where the pad's tie cell stood. The first floorplan sized the core from the grown
cell area and gave a 3,568.32 um die, past the die goal, so the core is now held at 2,812.32 um
and the die at 3,538.08 um (02b6d7a).

========================  ===========================  ===========================
Figure                    Release 1.1 (runs 16 to 20)  Release 1.3 (run 23)
========================  ===========================  ===========================
cells, sign-off's count   51,653                       55,880
registers (synthesis)     9,770                        9,900
cell area                 1.125 mm2                    1.170 mm2
utilization, routed       52.11 %                      52.68 %
wire length               4.812 m                      5.083 m
setup slack, slow         +1.016 ns                    +0.919 ns
hold slack                +0.111 ns                    +0.099 ns
clock spread, slow/fast   0.443 / 0.153 ns             0.391 / 0.157 ns
hold cells                0.87 % (908)                 0.85 % (886)
IR drop, VDD              0.96 %                       0.61 %
workload power            25.71 mW                     24.84 mW
DRC, LVS                  0 markers, 24 of 24          0 markers, 24 of 24
========================  ===========================  ===========================

The worst setup path runs from the victim queue (``order_valid[2]``) to the address of a token
bank, and the worst hold path from a miss-line register to the tag macro at the fast corner. The
layout tool's own figures were +0.881 ns setup and +0.152 / +0.056 ns hold after routing, and 293
hold cells (0.39 % of the cell area) after the tree.

The power falls by 0.87 mW. The scan output pads took 1.39 mW in release 1.1 and are held at 0
now; the rest is the added logic, which this run does not break down. ``runs/signoff_run23.txt`` holds the run's summary lines and
``runs/release_1_3_reports.txt`` the excerpts of its power and timing reports.


The scripts of release 1.2
==========================

Release 1.2 held the scan outputs at 0 by a change on release 1.1's routed database (run record
*Release 1.2*). The new layout does not need it. Its scripts (``flow/eco.mk``,
``flow/scan_out_eco.tcl``, ``flow/scan_out_route.tcl``, ``flow/scan_out_final.tcl``,
``flow/eco_nets.py``) and its configuration ``signoff/bagley_eco.toml`` stay in the tree, outside
the build and CI, and run at commit 7774c51.


Runs
====

Run 23 is ``signoff run signoff/bagley.toml --record -j 8`` on the working build of the RTL of
7c228c6 and the flow of 02b6d7a (53 minutes): SIGNOFF OPEN, 28 checks passed, the mutant bar open
with 24 of 30 (its extra bench list did not yet hold ``record_pops``). It wrote the figures of
release 1.3 into ``runs/signoff.csv`` (0d2cd34).

Run 24 is ``make signoff`` from a clean clone of 0d2cd34 with build/ empty (99 minutes). The
flow gave run 23's DEF byte for byte, and the sign-off gave SIGNOFF OPEN: 28 checks passed, the
record check among them with 17 of 17 figures as recorded, and the mutant bar open with 25 of 30
(``record_pops`` now among the extra runs). The clone stood outside the project's workspace, so
the sign-off found no locked files beside it and reported the lock check as not applicable; it
passed in run 23 and in ``make ci``. ``runs/signoff_run24.txt`` holds its summary lines.

::

    SIGNOFF OPEN bagley (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 2286 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3111 s
    PASS  lvs          24 of 24 items passed, 3280 s
    PASS  record       17 of 17 items passed, 0 s

Of the 34 steps of the project's own checks that followed, 33 passed and one failed, the listed
miss ``check-races-low`` (968, 955 and 958 arcs per 1,000 cycles). Among them:

::

    spread       pass  slow corner, 0.391 ns, from 2.670 to 3.060 ns, limit 0.60 ns
    hold_cells   pass  886 hold cells, 9954 um2, 0.85 % of 1170117 um2, limit 8.0 %
    check-scan: passed
    check-scan-low: passed, SCAN_OUT held 0 through the workload run
    check-scan-low-bypass: passed, the watch failed the bypassed netlist with 3 values other than 0
    utilization    pass  52.68 %, 52 +- 1 asked (cells 1170117 um2, macros 2949159 um2, core less keep-out 7819144 um2)
    keep-out       pass  no shape on any of 56 layers in the 300 x 300 um at (2875.20, 2875.20) (2 die outlines not counted)
    em  pass  14 layer groups judged, 0 failed
    check-races: full_rate passed in 2 s

The bypassed copy of ``check-scan-low-bypass`` shows few values other than 0 because the flops
that end the chains in this layout seldom change in the workload run; the copy of release 1.1's
netlist had shown 39,640.

Run 24c is ``.ci/run`` on clean clones of 0d2cd34 and of 90c14b1, which adds the run
engine_record: 27 passed, 0 failed on each, in 28 and 33 minutes.


Not done
========

- The all-hit rate in frames with two to three times the filed case's replacements is 955 to 968
  arcs per 1,000, under 990 (``make check-races-low``). The only measured all-hit frame with a
  victim move (frame 5 of that case, one move) is among them, so the rate in frames with moves is
  not shown to reach 990.
- The mutant bar: 25 of 30 with the extra runs, 24 by the design's own bench, which binds at a
  release; the bar is 26. It stands in ``tb/pending`` as a 'tool:' row.
- ``make check-antenna`` has not run on release 1.3's GDS. The placement puts the 13 pad diodes as
  before.
- No release run (``--release``) was made: it would fail on the pending mutant row.
