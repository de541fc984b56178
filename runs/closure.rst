Closing the first pass
======================

The whole sign-off run of the first pass (run 4) left five classes open: metal and Activ density
of the GDS fill, the routing check's count of the chip ports on TopMetal2, the I/O supplies without
a feed, the MISO pad's load and the missing record. This record covers the layout changes that
followed, run 6 on the way, run 7, the recorded whole run on commit 5c42143, and run 8, ``make
signoff`` from a clean clone of cf2296d after one RTL fix. The RTL is that of a948222 up to run 7.
Layout figures are those of ``make final gds`` at 4 threads.

Ports and I/O supplies
----------------------

The routing check counted all 48 signal ports as nets above Metal5, because each port stood on its
pad's bond pin on TopMetal2. The pad's pin has the same shape on Metal2 to TopMetal2 at the pad's
outer edge, so each port now stands on its Metal5 shape. IOVDD and IOVSS run only inside the
abutted pad cells and had neither a port nor a feed. Each now has a port on the bond pin of its six
pads. Run 6 (the layout of dc5fb5e, die 3,507.84 um) passed both items and LVS (25 of 25), and the
sign-off notes that IOVDD and IOVSS feed no logic cell, so the IR check leaves them out.

Utilization
-----------

The check of the routed layout (``make check-layout``) found 53.10 % on the layout of run 6,
outside 52 +- 1 %. The core had been sized for the cells as placement leaves them (6 % over the
synthesized area at scan size), while the clock tree, repair and hold buffers bring the routed cell
area to 11.6 % over it (1,112,639 um2). The allowance is now 11.5 %, which gives a core of
2,812.32 um and a die of 3,538.08 um. The placed design then holds 51.45 % and the routed one
52.02 %.

The die change moved every supply feed point. The sign-off configuration had them as typed
coordinates, so the grid script now prints the feed point of each supply pad, the configuration
names the printed points, and ``make check-sources`` fails when the two differ.

Fill
----

Density was judged with the kit's density deck, run by hand on each trial GDS at 5 or 6 threads
(about 15 minutes), before a whole run. Markers are windows of 800 um at a step of 400 um.

============================================  ======  ======  ======  ======  ==========================
Fill                                          Activ   Metal2  Metal3  Metal5  Markers
============================================  ======  ======  ======  ======  ==========================
run 4: 4 um squares, 1 um from wires          35.18   26.26   40.48   40.50   58 (AFil.g2, M2.j, MxFil.h)
two passes (4 and 1.4 um), 0.6 um, old die    37.57   34.33   48.15   51.65   17 (AFil.g2, M2.j, M2 to M4)
tiled, boxed squares, new die                 38.78   36.92   50.53   56.45   3 (M2Fil.h 2, M3Fil.h 1)
tiled, stepped squares (806cf17)              38.55   37.97   51.58   55.36   0
============================================  ======  ======  ======  ======  ==========================

Global densities are in percent. Over the whole die at once, the fill step took the free area as
one polygon: in the window (1200, 1200) to (2000, 2000) um it placed 12.6 % of Metal2 fill where
the same patterns fit 15.1 % when the window was filled alone. The fill now goes tile by tile
(200 um). The windows left after that lie in the logic band, with 11.0 % of drawn Metal2 and no
memory. There the 1 um and 2 um squares need a gap of 2.35 um between wires when the pattern keeps
its spacing inside its box. Stepped patterns, whose squares need only the 0.45 um clearance, raise
that window's Metal2 fill to 17.3 % and its Metal3 fill from 10.6 % to 15.4 %. Metal5 keeps the
boxed patterns, because the fill over the memories already brings it to 55 % of the 60 % limit.
The Activ tile went from 23 % to 46 % Activ, which cleared the window that holds the keep-out
(Activ 24.9 % before). The kit's filler tables (Activ, GatPoly, Metal1 to Metal5 and both top
metals) found no marker on the final fill.

Run 7
-----

Run 7 is ``signoff run signoff/bagley.toml -j 8 --record`` on commit 5c42143, whose layout is
that of 806cf17 (45 minutes). Its verdict is SIGNOFF OPEN: 28 checks pass and the electrical check
stays open on the MISO pad alone, under its pending row. The record check wrote 15 figures to
``signoff.csv`` and compared nothing, as on every first record.

===============================  ==========================================================
Item                             Run 7
===============================  ==========================================================
setup slack, slow corner         +0.829 ns (func), +4.734 ns (shift)
hold slack                       +0.107 ns (func, fast), +0.107 ns (shift, fast)
clock latency, slew              2.941 ns, 60 ps
IR drop, power                   1.71 % (20.6 mV) at 38.59 mW
DRC, LVS                         0 markers with density; 24 of 24 items
routing                          0 router markers, no signal above Metal5
utilization (sign-off's)         51.43 % of the whole core, keep-out included
mutants                          86.7 % caught over all modules, 75.0 % in control logic
coverage                         99.39 % of lines, 97.38 % of branches
===============================  ==========================================================

The level has no partitions, so its flat timing is the sign-off's own slack check on the whole
layout, and no separate flat timing across a hierarchy was run.

The project's own checks ran on the same layout and run (``make signoff`` runs them after the
sign-off command). Each passed, and each failing case failed as it must.

===================  ===================================================================
Check                Run 7 layout
===================  ===================================================================
check-clock          insertion 3.056 ns slow and 1.167 ns fast (limit 3.5), spread
                     0.553 ns slow and 0.194 ns fast (limit 0.6), hold cells 1.58 %
                     (1,486 cells, 17,634 um2; limit 8 %)
check-layout         signals on Metal1 to Metal5 only, straps on Metal5, TopMetal1 and
                     TopMetal2 only, utilization 52.02 % of the core less the keep-out
check-em             worst Metal1 0.80 mA/um of 1 (a cell's supply pin), Metal5 0.081 of
                     2, TopMetal2 0.80 of 16, Via1 to Via4 0.03 mA of 0.4 a cut
check-scan           four chains of 2,441 to 2,442 flops shift at 20 MHz
check-reset          no control output unknown after reset, RTL and routed netlist
check-sources        the configuration's feed points are the grid's
===================  ===================================================================

Surviving mutants and a fault found
-----------------------------------

Run 7 listed nine faults that no bench run caught. Each was read against the RTL and tried as a
mutant copy of the RTL in the bench. One is now caught by the new run record_race; the other eight
cannot change anything seen at the ports or in a register, and stay as survivors:

===========  ======================================  =================================================
Survivor     Fault                                   Outcome
===========  ======================================  =================================================
105          WLR_HEAD does not move to a record      caught by record_race: a WLR_POP 2 cycles after
             written into an empty queue             the write clears the wrong slot
9            the engine clock gate's test enable     none: the gated registers hold by their own
             inverted, so the gate never closes      enables, and arc_timer is cleared at frame start
                                                     and read only when an arc is taken
11, 104      ahead_valid (token reader) and          none: both load 0 on the first clk edge while
             expand_start (engine) without reset     the synchronized reset holds, since clk runs then
12           bit 3 of the frame divider's reload     none: the count still takes 16 steps and is read
             inverted                                only as equal to 1
29           head_pending stuck at 0 in the head     none: with the head pending the branch writes the
             advance                                 same head back
91           the sweep guard's hold condition stuck  none: sweep_done is already 0 in both cycles that
             at 0                                    the guard covers
97           read1_follow's clear stuck at 0         none: read1_follow counts only through
                                                     read2_follow with read2_valid, and both valid
                                                     flags are cleared in those cycles
103          fetch_void inverted (its reset value)   none: it is read only with fetch_wait, which
                                                     follows the fetch_start that clears it
===========  ======================================  =================================================

While record_race was written, a pop 1 cycle after the first record of an empty queue was found to
lower WLR_COUNT and leave the record pending, so the next record read back with the old record's
WLR_WORD and WLR_INFO (record 3: expected 040004ce, seen 0400205d). A record is counted one cycle
before its pending bit is set, and the store set the bit again in the cycle of the pop. Commit
d7ccc08 clears the bit being stored when a pop meets it, the one RTL change since the freeze, and
record_race runs both pop positions.

Run 8
-----

The RTL fix changed synthesis (51,631 cells) and with it the clock tree. The first whole run on
d7ccc08 (stopped after its timing group) failed two items of the electrical check that run 7 had
passed: clock slew at two memory clock pins (u_data0 0.96 ns and u_bank1 0.68 ns, against
0.595 ns), whose clock buffers the change had weakened to buf_2 to hold the spread, and fanout 9 at
a clock buffer whose net had taken the twin of a leaf buffer after its own repair. Holding the
buffers strong instead left the spread at 0.743 ns. The change now takes back a weakening that
would slow a memory pin past 0.5 ns and puts a delay cell ahead of the buffer instead, and repeats
the fanout repair until no clock net is over 8 (cf2296d). The two memories then take a delay cell
each, the spread is 0.567 ns at the slow corner, and the timing group passes but for the MISO pad.

Run 8 is ``make signoff`` in a clean clone of cf2296d: the flow to GDS, the whole sign-off run, the
project's own checks with their failing cases and the hand-off views.

===============================  ==========================================================
Item                             Run 8
===============================  ==========================================================
setup slack, slow corner         +0.693 ns (func), +4.768 ns (shift)
hold slack                       +0.100 ns (func and shift, fast)
clock latency, slew              2.918 ns, 59 ps
IR drop, power                   2.24 % (26.9 mV) at 38.99 mW
DRC, LVS                         0 markers with density; 24 of 24 items
routing                          0 router markers, wire length 4.81 m
mutants                          86.7 % caught over all modules, 80.0 % in control logic
coverage                         99.39 % of lines, 97.38 % of branches
record                           failed on wire length, 3.6 % above run 7's 4.64 m
===============================  ==========================================================

The verdict was SIGNOFF FAIL on the record alone, with the electrical check open on the MISO pad.
The wire length moved with the new netlist beyond the 2 % that the record allows, so the routing
check ran again on the same layout with ``--record`` (run 8r), which renews the routing figures in
``signoff.csv``; every other recorded figure of run 8 lay within 2 % of run 7's.

Of the project's own checks 13 passed in run 8: feed points, clock targets (insertion 3.051 and
1.170 ns, spread 0.567 and 0.201 ns, hold cells 0.97 %), the SRAM clock report, scan shift and its
cut chain, reset simulation on RTL and netlist and its failing case, current density (worst
Metal1 0.72 mA/um of 1, TopMetal2 0.79 of 16) and its failing case, layers and utilization
(52.11 %) and their failing case, and the hand-off views. The clock check's failing case did not
fail on the hold-cell share, since the layout holds 0.97 % against the 1 % that the case set; it
now sets 0.1 % (2b4551b) and fails on all three figures on this layout.
