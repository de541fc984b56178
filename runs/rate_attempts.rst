=============================================================
The all-hit rate with a full bank: attempts after release 1.3
=============================================================

Release 1.3 holds the all-hit rate with a full next bank at 999 to 1,000 arcs per 1,000 cycles on
the one arrangement of the race case full_rate (``make check-races``), but with arc weights up to
100, which replace two to three times as often, it reaches only 952 to 988 on full_rate_low and
full_rate_moved, under the 990 that the specification asks (``make check-races-low``). This record
gives the cause, the attempts that were measured, the one that was laid out and signed off as a
working build (run 25), why it was reverted, and what limits the rate. The design stays at release
1.3's RTL. Run 27, in the last section, measures the rate over 768 arrangements of full_rate: it
is below 990 in many more frames than these cases show.


Cause
=====

A probe on a copy of the RTL counted, in frames 4 to 6 of the race case full_rate_low, the cycles
in which a full-bank miss waited for its victim: 536, 767 and 701. In every one of them the
victim queue was empty, and the port of the next bank was idle in most of them (a read was in
flight, or none had been started). The back end wrote the next bank in only 7 to 17 % of the
cycles, so the port was not busy on average. Two limits met in runs of replacements instead:

- The queue is refilled by following the worst bin's list, and the index of the next token is
  known only when the read before it returns two cycles later, so the reads ahead supply at most
  one victim every other cycle.
- Bit 10 of a token index selects the macro of its bank. The tokens of the worst bin in
  full_rate_low were pushed one after another late in the frame's fill, so in the longest runs
  all victims, and all replacements written over them, lay in one macro, and a read waited for a
  cycle without a write there.

With a queue of 64 tokens the waits of frame 4 fall in the first 2,000 cycles after the bank
fills, where the successors replaced victims as fast as the reads supplied them; each replacement
that files its token into a better bin needs a read as well as its write.


Attempts
========

Each was measured with the race bench on a copy of the RTL, outside the project's checks. The
figure is the lowest rate of frames 4 to 6 of full_rate_low, in arcs per 1,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Copy of the RTL
     - Lowest
   * - release 1.3 (queue of three tokens)
     - 955
   * - queue of 8, 16, 32 and 64 tokens
     - 978, 982, 984, 987
   * - reads started before the bank is full, queue of 16
     - 982
   * - a read port in the other macro, bit 10 selecting the macro, queue of 8
     - 978
   * - reads returning in one cycle, queue of 8 (not buildable: the macro's read takes 7.3 ns at
       the slow corner, so its data is registered)
     - 988
   * - the same, with the read port in the other macro
     - 988
   * - bit 0 selecting the macro, with the read port, queue of 3, 5, 8, 12 and 16
     - 977, 986, 990, 993, 995

The read port alone changes nothing while the victims and the writes share a macro, and the
reads' latency is not the binding limit once the reads find a free macro. Bit 0 spreads a list
of tokens filed one after another over both macros.


The attempt laid out: b975cb6
=============================

``token_store`` kept even token indices in one macro of a bank and odd ones in the other (bit 0
selecting the macro, bits 10:1 the row) and gave the next bank a second, read-only port; the
write port (merge, push, replacement, move) took the macro of its index, and the read port read
the bank's other macro in the same cycle. ``insert_unit`` sent the victim queue's reads to that
port, started a read whenever the write left its macro free, and held twelve tokens in victim
order. The order of victims, the search rules and every counter were unchanged: the reference
model's results held in every bench and race run, the design's bench and every own check on the
RTL passed, and the sign-off's mutant run drew the same five survivors under new numbers, with
every mutant drawn in the changed code caught.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Case (frames 4 to 6)
     - Replacements; moves
     - Release 1.3, arcs per 1,000 cycles
     - b975cb6
   * - full_rate
     - 826, 831, 910; none
     - 999, 1,000, 999
     - 1,000, 1,000, 1,000
   * - full_rate_low
     - 1,046, 2,299, 2,529; one in frame 5
     - 968, 955, 958
     - 993, 997, 999
   * - full_rate_moved
     - 668, 2,468, 2,220; 3 in frame 5, 1 in frame 6
     - 988, 953, 952
     - 999, 996, 995

full_rate_moved is a new generated case (weights up to 100, thirty nodes at two hash sets, so that
merges into the tokens that hold the sets' entries move victims). A search over 240 seeds and one
to three hash sets found at most four moves in such an all-hit frame.

Run 25 is ``signoff run signoff/bagley.toml --record -j 8`` on the working build of b975cb6 (46
minutes): SIGNOFF OPEN, 28 checks passed, DRC with 0 markers and LVS with 24 of 24 among them, and
the mutant bar open as in release 1.3 (25 of 30). Setup slack +0.938 ns, hold +0.107 ns, workload
power 25.3 mW. ``runs/signoff_run25.txt`` holds its summary lines. But the change added 6,023
cells (61,987 in synthesis, 61,903 by the sign-off's count, 549 of them registers) and 0.092 mm2 of
cell area:

::

    check-floorplan (placed):  utilization  FAIL  53.32 % (cells 1219963 um2, macros 2949159 um2, core less keep-out 7819144 um2)
    check-layout (run 25):     utilization  FAIL  53.85 %, 52 +- 1 asked (cells 1261734 um2, macros 2949159 um2, core less keep-out 7819144 um2)

The specification asks for a square core at 52 % utilization, within the project's tolerance of
one point, and the core is frozen with the die at 2,812.32 um (the die goal of 12.40 to 12.52 mm2
leaves no room to grow it). Continuous integration on a clean clone of 57b2023 (run 25c) failed on
check-floorplan alone, 26 passed and 1 failed. Release 1.3 uses 52.68 %, so about 0.025 mm2 of cell
area, some 1,600 cells, is left. The twelve tokens' registers alone take about 0.03 mm2; a queue
of eight (990 with no margin) was estimated at 53.5 %, and one of five (986) misses the rate. The
attempt was reverted in b26ecc6, and the figures that run 25 wrote into ``runs/signoff.csv`` were
not kept.


What limits the rate
====================

- The victims come from a linked list whose next index is known only when the read before it
  returns, two cycles later, since the macro's 7.3 ns read at the slow corner is registered before
  any logic; so the reads ahead supply at most one victim every other cycle.
- Each replacement into a better bin needs a read of the next victim as well as its own write, and
  with bit 10 selecting the macro both land in one single-port macro during the longest runs.
- Covering the runs above one victim every other cycle needs a queue of about twelve tokens of 61
  bits, which the frozen core's area cannot hold.

Three different attempts have been measured: a deeper queue (release 1.3's work at 3 to 14 tokens,
and 8 to 64 here), a read port in the other macro with the macro chosen by bit 10, and bit 0 with
the read port and twelve tokens, which meets the rate and misses the utilization. The rate in
frames of this kind stays a listed miss. Meeting both targets would need a larger core, two-port
token macros, or a change to the token lists that lets the reads run ahead faster, each outside
what the specification and the frozen outline allow now.


The mutant bar, retried
=======================

Run 25m is ``signoff run signoff/bagley.toml --only mutants -j 4`` on release 1.3's RTL with
version 1.6d of the sign-off (13 minutes): 25 of 30 caught over all modules with 3 others proved
equivalent, 17 of 20 in control logic, and the same five survivors (28, 12, 19, 11 and 9). The proof
commands of the survivors still run under ``prlimit --cpu=20``, so the item stays in ``tb/pending``
as a 'tool:' row.

Run 27m repeated it on the same RTL and the same version (``--only mutants -j 3``, 35 minutes,
beside other runs): the same 25 of 30 with 3 proved equivalent, 17 of 20 in control logic and the
same five survivors, and every proof command still starts with ``prlimit --cpu=20``.


Release 1.3 rebuilt, and its antenna check
==========================================

After the revert, ``make final gds`` (run 26, 18 minutes) rebuilt release 1.3's layout from the
working tree of b26ecc6: its DEF equals that of runs 23 and 24 byte for byte. ``make
check-antenna`` then ran on its GDS (run 26a, 51 minutes) for the first time on release 1.3:

::

    final: antenna markers 0
    no_diodes: antenna markers 36
    no_pad_diodes: antenna markers 0
    check-antenna: without the pad diodes alone, 0 markers (reported, not judged)
    check-antenna: final GDS clean, the copy without the antenna diodes 36 markers, as it must

The copy without diodes lacks all 21 of them (8 placed by the router, 13 in front of the output
pads). A first try failed: the deck took its relative report path from the GDS's folder, which
``build/`` reaches through a link, and could not write it, so the check found no report and failed
as it must; ``tests/antenna.mk`` now passes an absolute path. ``.ci/run`` on a clean clone of
ea99db6 (run 26c) gave 27 passed, 0 failed in 26 minutes.


The rate over arrangements
==========================

The race cases give the rate on three arrangements, each picked so that every all-hit frame
replaces over 500 tokens. Run 27 measures it on 768: ``runs/rate_probe.py`` draws the race case
full_rate anew from a stream of its own for each arrangement (thirty nodes of eight arcs at one
hash set, BEAM SHIFT 16, DECAY_SHIFT 4 and THRESHOLD_INIT N - 1, scores uniform from 0 to 2,000,
memory latency of one cycle, seven frames, DIST_ENTRIES 16), 256 each with arc weights uniform up
to 100 (A), up to 4,000 or up to 100 for each arc with a chance of one half (B), and up to 4,000
as in full_rate (C). The reference model gives each frame and its predicted cache misses, and the
race bench's full-rate test, on release 1.3's RTL as it stands since b26ecc6, checks every frame
against the model and prints ARC_SUM, ARC_CYCLES and the counters of each frame from the first
all-hit frame that ends with a full bank. The probe ignores the bench's own verdict on the rate
and stops on any other failure; it is not a check and is run by hand:

::

    make build/races/Vbagley_race_bench
    python3 runs/rate_probe.py --bench build/races/Vbagley_race_bench --out build/rate_probe27 \
        --weights A B C --arrangements 256 --jobs 12

It took 10 minutes. Every frame it printed was all-hit (2,305 frames). ``rate_probe_run27.txt``
holds its summary lines and every frame of the second kind below. A run with a bench that ends
without a verdict stops the probe with an error, as it must.

Steady frames expand a full bank into a full bank (16,384 arcs). The rate falls with the
replacements:

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 14 14

   * - REPLACED in the frame
     - Frames
     - Arcs per 1,000 cycles
     - Mean
     - Below 990
   * - 0 to 499
     - 944
     - 984 to 1,000
     - 997.5
     - 22
   * - 500 to 999
     - 689
     - 971 to 1,000
     - 992.3
     - 218
   * - 1,000 to 1,499
     - 197
     - 950 to 1,000
     - 986.6
     - 109
   * - 1,500 to 1,999
     - 94
     - 937 to 999
     - 966.2
     - 87
   * - 2,000 to 2,499
     - 148
     - 939 to 980
     - 953.1
     - 148
   * - 2,500 and more
     - 211
     - 932 to 973
     - 952.4
     - 211

By weights: A 932 to 1,000, with a frame below 990 in 255 of 256 arrangements; B 969 to 1,000, in
130; C 976 to 1,000, in 73. The lowest steady frame (A253, frame 5) ran 16,384 arcs in 17,563
cycles with 3,027 replacements and 2 victim moves.

The second kind is the frame in which the next bank first fills: it expands a bank that was not
full. Of the 768 arrangements 22 have such a frame all-hit (5 in A, 7 in B, 10 in C). They run
881 to 996; the 17 in frame 3, which expand only 399 to 474 tokens (3,192 to 3,792 arcs), run 881
to 954, and the lowest (A181, frame 3) ran 3,776 arcs in 4,283 cycles with 680 replacements and
766 drops. The probe did not trace the victim queue in these frames. By the design, the queue is
refilled only in cycles in which the bank's port is free, and it holds no victim when the bank
first fills, which would explain why such a frame loses more than a steady one at the same
number of replacements; that is reasoning, not a measurement.

Release 1.3's figures on the race cases (952 to 1,000) therefore do not bound the rate: the README
gives run 27's ranges. The three attempts above were judged on the race cases only; the probe was
not run on them.
