Release 1.1
===========

Release 1.1 gates the clocks of the registers that took every clk edge in release 1.0, to bring
the workload power under the goal of 30.0 mW. Function, ports, pads, macros, floorplan rows,
outline and every other target are those of release 1.0. The figures of release 1.0 are those of
run 12. ``make final`` and ``signoff run --only power`` on a new build of commit 58ed621 gave
39.145 mW, the figure of run 12 to the last digit, and that build is the one whose registers are
counted below.

Free-running registers of release 1.0
-------------------------------------

The clock report writes, for each register, the cell that drives its clock net once buffers and
inverters are passed (``clock_sinks.tsv``), and ``flow/power_groups.py`` joins that list with the
sign-off's per-instance power and pin activity of the workload run (typical corner, 226,323
cycles). In release 1.0, 2,845 registers had no gate between them and the CLK_IN pad. They drew
11.93 mW of the 14.85 mW in register clock pins. The larger groups were these:

==============  ==============================  =========  =========  ==============  =======
Unit            Group                           Registers  Clock      Data (toggles   mW
                                                                      per second)
==============  ==============================  =========  =========  ==============  =======
wlr_unit        live_next (next liveness map)       1,024  100 MHz                60    4.390
wlr_unit        pending                             1,024  100 MHz                38    4.382
wlr_unit        scan_window                            64  100 MHz                62    0.271
mem_port        fill_word_data                         64  100 MHz            74,686    0.260
wlr_unit        store_data                             64  100 MHz             3,942    0.251
wlr_unit        read register of the record            64  100 MHz             3,942    0.249
                memory
wlr_unit        wlr_record                             64  100 MHz             3,942    0.249
score_store     read registers of both banks          128  100 MHz           202,625    0.486
score_writer    score_dropped                          32  100 MHz                 0    0.137
engine_ctrl     cost_base                              32  100 MHz               180    0.129
reg_file        spi_read_data                          32  100 MHz            24,826    0.128
mem_port        nibbles                                20  100 MHz           125,662    0.086
engine_ctrl     frame_count                            16  100 MHz               138    0.066
all others                                            217  100 MHz                      0.846
total                                               2,845                              11.930
==============  ==============================  =========  =========  ==============  =======

By unit: ``wlr_unit`` 2,409 registers (10.20 mW), ``mem_port`` 122, ``score_store`` 130,
``score_writer`` 69, ``engine_ctrl`` 66, ``reg_file`` 47 and the clk reset synchronizer 2.

The change
----------

41 gates were added, each a ``bagley_clock_gate``: 16 over the next liveness map and 16 over the
pending map (64 slots each), one over WLR_RECORD, one over the read register of each of the three
memories on clk (the record memory and both score banks), two in the memory port, two in the
engine control and one over the dropped-frame counter. The specification's clock-gating section
lists each group with its enable. Every enable is a register or a small decode of registers, and
every gated register keeps its own load, set and clear conditions. 2,472 registers moved behind a
gate. 373 stay on the free clock (1.48 mW), each for a reason the specification gives: the record
data register, the live-slot counters, the free-slot search window and pointers, the SPI read data
register, synchronizers, FIFO pointers, pulses and groups under 16 bits.

The first layout with all the gates (commit cc36cb6, run 14) drew 8.90 mW, with CK_OUT toggling at
2.5 MHz. The clock tree forwards CK_OUT from the clock net of the CMD flops, and the command
register had joined the request group behind ``u_request_gate``, so CK_OUT stopped whenever no
request was under way. The bench passed on that layout, because the memory model samples CMD on
CK_OUT. Commit 176cdc1 moved the command register back to the free clock, the tree step now stops
if the CMD flops sit behind a gate, and ``make check-clock`` traces CK_OUT back to the CLK_IN pad
(on the layout of run 14 it failed: "CK_OUT reaches back through 6 buffers and inverters to
u_core.u_mem_port.u_request_gate.u_gate").

Before and after
----------------

===========================================  ========================  ========================
Figure                                       Release 1.0 (run 12)      Release 1.1 (run 17)
===========================================  ========================  ========================
workload power, typical corner               39.14 mW                  25.71 mW
 pads (CK_OUT alone)                         16.63 mW (15.82)          17.47 mW (15.82)
 register clock pins and state               14.85 mW                  4.42 mW
 clock tree buffers                          7.29 mW, 1,950 buffers    3.38 mW, 1,932 buffers
 clock gates                                 0.03 mW, 49 gates         0.09 mW, 90 gates
 logic and SRAMs                             0.35 mW                   0.35 mW
registers on the free clock                  2,845 (11.93 mW)          373 (1.48 mW)
cells, the sign-off's count                  51,547                    51,653
standard-cell area                           1.119 mm2                 1.125 mm2
utilization of the core less the keep-out    52.03 %                   52.11 %
setup slack, slow corner                     +1.017 ns func,           +1.016 ns func,
                                             +4.769 ns shift           +4.815 ns shift
hold slack                                   +0.106 ns                 +0.111 ns
insertion, slow / fast                       3.000 / 1.156 ns          3.140 / 1.200 ns
spread, slow / fast                          0.425 / 0.146 ns          0.443 / 0.153 ns
hold cells                                   1.35 % (1,520)            0.87 % (908)
static IR drop, worse rail                   1.82 % (21.9 mV)          0.96 % (11.5 mV, VSS)
DC current density, worst Metal1 pin         0.34 mA/um                0.31 mA/um
wire length                                  4.74 m                    4.81 m
===========================================  ========================  ========================

The pads rose by 0.84 mW. In func the scan output pads follow the last flop of their chains, and
after the new stitch order SCAN_OUT[1] ends on a flop that toggles more (1.29 mW against 0.49 mW).
The RTL freeze of this release covers the clock gates only, so the scan outputs are left as they
are.

The gates in the clock tree
---------------------------

Each gate is a node of the tree: the placement puts it beside its registers, and the tree builder
hangs its leaf buffers below it. The clock report lists every gate with its clock pin's
insertion, its registers' insertion and their lead over the gate, and the setup slack of its
enable at the slow corner. For the 41 new gates the lead runs from 0.557 to 0.835 ns and the worst
enable slack is +2.991 ns. No new gate is fed from another gate. The insertion over every flop and
memory clock pin stays under 3.5 ns and the spread under 0.6 ns at both corners (``make
check-clock``), and the sign-off's slack, which includes the gating checks, passes in both modes at
all three corners.

Runs
----

Run 13 was a trial layout with the word-link unit's gates alone, on a working copy of 58ed621: 27.09
mW. Run 14 is the layout of cc36cb6 (8.90 mW, CK_OUT stopped). Run 15 is the layout of 176cdc1:
25.71 mW, and the sign-off's timing group (parasitics, slack, clocks, electrical, crossings,
structure) passed.

Run 16 is ``signoff run signoff/bagley.toml --record`` on the build of 118f915, with the ring-wrap
case as an extra bench (55 min). 28 checks passed, among them the power goal (25.71 mW), slack,
clocks, gatesim on both netlists, IR drop, DRC with density, LVS, rtl and equiv. Mutants failed,
and the record renewed ``signoff.csv``::

    PASS  ir           2 of 2 items passed, 1492 s
    FAIL  mutants      1 of 2 items passed, 2228 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 2574 s
    PASS  drc          3 of 3 items passed, 3042 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL bagley (not signed off): 28 passed; failed: mutants

The record moved these figures: power from 39.14 to 25.71 mW, cells from 51,547 to 51,653,
standard-cell area from 1.119 to 1.125 mm2, wire length from 4.74 to 4.81 m, timed endpoints from
49,890 to 49,988 and excepted endpoints from 928 to 936. Setup and hold slack stayed within 5 ps.

Run 17 is ``make signoff`` from a clean clone of caa5380, build/ empty, with only PATH, PDK_ROOT,
FLOW_HOME, PYTHON_EXE and an empty HOME set (138 minutes: the flow to GDS, 91 minutes of sign-off
at 8 jobs, then the own checks and the hand-off). Its final DEF is the same byte for byte as that
of a working build of 7295100. The sign-off gave SIGNOFF OPEN: 29 checks passed, among them the
record (17 of 17 figures as recorded in run 16) and the power goal, and the mutant item was open
with the reason from ``tb/pending`` (``signoff_run17.txt``)::

    PASS  power        6 of 6 items passed, 847 s
    PASS  ir           2 of 2 items passed, 2569 s
    OPEN  mutants      1 of 2 items passed, 3704 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 4238 s
    PASS  drc          3 of 3 items passed, 5440 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bagley (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The 23 steps of the own checks that follow passed ("23 passed, 0 failed"): every check on the
layout of run 17, each failing case failing as it must, and the hand-off views. The clock report
(``clock_report.txt``) and the layout picture in ``runs/`` come from this layout, and
``release_1_1_reports.txt`` holds excerpts of its power and timing reports: the power split
(pads 17.47 mW, registers 4.42, clock tree 3.50, logic 0.21, SRAMs 0.11), every func slack item
and the worst setup and hold paths.

Run 17r is ``signoff run signoff/bagley.toml --release -j 8`` on the build of run 17 (91 minutes).
The same 29 checks passed, among them coverage on the design's own bench alone (99.4 % of lines,
97.1 % of branches) and DRC with density, with the kit's extra rules left out as the sign-off does
at a release of over 10,000 cells. The mutant bar failed, since a release admits no pending item,
and the verdict was SIGNOFF FAIL (``signoff_run17r.txt``)::

    FAIL  mutants      1 of 2 items passed, 3514 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 4399 s
    PASS  drc          3 of 3 items passed, 5446 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL bagley (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Run 18 is ``make signoff`` from a clean clone of c95cf42, which adds ``make check-walk`` and
mutant 12 in ``make check-survivors`` (sections *Survivor 11 traced* and below), in the same way
as run 17 (161 minutes; the hand-off step at its end overlapped the first minutes of run 18r).
Its final DEF is the same byte for byte as run 17's, and its GDS differs from run 17's only in the
time stamps of the library and structure header records. The sign-off gave SIGNOFF OPEN with the
same 29 checks passed and every figure of run 17, the record among them (17 of 17), and the
mutant item open as before (``signoff_run18.txt``)::

    PASS  power        6 of 6 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 3024 s
    OPEN  mutants      1 of 2 items passed, 4079 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 4996 s
    PASS  drc          3 of 3 items passed, 6211 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bagley (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The 25 steps of the own checks that follow passed ("25 passed, 0 failed"), ``check-walk``,
``check-walk-bad`` and the extended ``check-survivors`` and ``check-survivors-bad`` among them,
with the figures given in *Survivor 11 traced*. Run 18's SRAM clock-pin report is the same as
``clock_report.txt``, and the excerpts that ``flow/signoff_excerpts.py`` cuts from its reports are
the same as ``release_1_1_reports.txt`` but for the run named in the first line.

``make ci`` by ``.ci/run`` on a clean clone of c95cf42, with an empty HOME, gave "21 passed, 0
failed" in 32 minutes.

Run 18r is ``signoff run signoff/bagley.toml --release -j 8`` on the build of run 18 (82
minutes). As in run 17r, the same 29 checks passed, coverage on the design's own bench alone
among them (99.4 % of lines, 97.1 % of branches), and the mutant bar failed with the same 25 of 30
(``signoff_run18r.txt``)::

    FAIL  mutants      1 of 2 items passed, 3387 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 3895 s
    PASS  drc          3 of 3 items passed, 4877 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL bagley (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not signed off and has no tag. Every target other than the mutant bar,
the power goal among them, passed at the release bars.

Mutants
-------

The RTL's new text changed the draw. Of the 30 mutants over all modules, five survived, against
four that the bar allows (numbers as in run 16):

========  ============================================  =============================================
Mutant    Fault                                         Why no run catches it
========  ============================================  =============================================
4         ``update_valid`` stuck at 1 in the next       A group's gate opens only on an update of one
          map's update bit                              of its slots, a clear or the reset, so the
                                                        extra bit is written only when it is written
                                                        anyway
9         the engine gate's test enable inverted        the engine clock never stops, which costs only
                                                        power; ``make check-gate`` catches it
11        ``ahead_valid`` without reset                 no bench run reaches it; whether any input
                                                        order makes it visible was not settled
12        bit 3 of the divider count's next value       the count still takes 16 steps and is read
          inverted                                      only as equal to 1
31        ``head_pending`` stuck at 0 in the first      with the head pending, the lowest pending slot
          head advance                                  at or above the head is the head itself
========  ============================================  =============================================

Mutants 4 and 31 change no output, so the sign-off should replace them after its proof. Its proof
of each surviving mutant runs with a limit of 20 s of CPU time, and on this design it never
finishes: the same proof script on two identical copies of the design (the mutant run's own
``proof.blif`` against its ``proof.aig``) took 224 s of CPU, 161 s of it in the last step. In
release 1.0 the same proof settled mutant 29 (then the same head advance fault) in run 9 and not
in run 12. Run 16m, the mutant check alone on the same sources, gave the same five survivors.
The control-logic draw passed with 16 of 20. The item is listed in ``tb/pending`` with its
reason.

The sign-off command on this machine is now at version 1.6d, whose mutant check sets aside a
mutant that shows only when a clock gate's test pin rises, where the scan insertion's list holds
that input at 0. Four mutant runs on the sources of 7295100 tried it (the mutant check alone, 6
jobs, about 13 minutes each):

=====  ==============================================================  =========================
Run    Change from the committed configuration                         Result
=====  ==============================================================  =========================
17m    none                                                            25 of 30, 16 of 20
17p    patience 15 in place of 3                                       25 of 30, 16 of 20
17h    the gates' test pins (``sg13g2_slgcp_1/SCE``) held at 0 too      25 of 30, 16 of 20
17s    the SCAN_EN pad's core pin (``u_pad_SCAN_EN/p2c``) held at 0     25 of 30, 16 of 20
=====  ==============================================================  =========================

In all four the proof of each survivor still ran under ``prlimit --cpu=20``, and the search that
would set mutant 9 aside found its effect in the first frame (the tool's own log of that search).
The same five survivors stood in each run, and the two holds were not kept. The item stays in
``tb/pending`` with a reason that starts with 'tool:'.

Three of the survivors were re-read against the RTL. Mutant 12 inverts bit 3 of the divider
count's next value on every cycle, in the reload and the decrement alike; the count then runs 24,
31, 22, 29, 20, 27, 18, 25, 16, 7, 14, 5, 12, 3, 10, 1, which is sixteen steps as in the RTL, so
the quotient and its timing are the same. Mutant 11 leaves ``ahead_valid`` set through RST_N. The
reading then was that the token reader, on the engine's gated clock, sees no edge after RST_N
before a frame start clears the flag; that reading was wrong (section *Survivor 11 traced*
below: the gate stays open after RST_N until the cache tag sweep ends). The bench run reset_rst with
each of the eight cases (the mutant run's own bench binary, mutant 11 on) passed for the six cases
that pass without the mutant; full_bank and ring_wrap reach the bench's watchdog in reset_rst with
or without it. Whether a BEAM write after RST_N can make the flag visible was not settled. Mutant 9 holds the engine
gate open, which costs power only, and ``make check-gate`` fails on it.

``make check-survivors`` stands in for the missing proof of mutants 4 and 31, as a simulation: it
builds the RTL and a copy with each mutant's one line changed, runs the twelve bench runs and
ring_wrap on each with a trace of every register of ``wlr_unit`` at every cycle, and requires
identical traces and passing runs. Both mutants gave 13 of 13 runs and 5,672,437 cycles identical.
Its failing case, a copy that never sets the update bit, differed in both of its runs (workload
from trace line 72,932, ring_wrap from line 38,767, where the bench also failed). A simulation
covers only the bench's inputs; it is not a proof.


Survivor 11 traced
------------------

After run 17r the path of mutant 11 was followed with a one-off probe bound into the core (not
kept in the repository) on the reset test with each case. After RST_N the engine's reset busy
flag is 1 until the cache's tag sweep ends, so the engine clock runs, and a look-ahead flag that
survives RST_N makes the reader issue a bin read at once. In the reset test with
``+dq_gaps=25 +dq_jitter +sck_phase=5``, four of the eight cases put one RST_N into a walk while
a bin is looked ahead (workload, alias_bignode, records and full_bank); three_arc, the case of the
bench's own reset run, and basic, long_costs and ring_wrap put none. In the workload case it is
the reset in the token walk of frame 1, at 1,858.64 us. With the mutant on, three tokens leave
the reader right after that RST_N; the arc fetch's node request waits out the tag sweep and is
still pending when the engine clock stops, and in the next frame, before its expansion starts,
the sweep phase takes their arcs and files successors. The bench's next step puts RST_N into that same frame, six
cycles before its first expected request, so the frame never completes, and the run passes with
the mutant on (the mutant run's own bench binary, as for the other cases). The bench has no
order of resets in which the frame after a cut walk completes, so whether the leaked successors
would show at the ports was not settled.

``make check-walk`` now stands for this: a watch bound into the token reader, kept from the
reader's control inputs alone, fails the bench when the token store is read or a token goes to
the arc fetch outside the walk of a frame (from expand_start to the reader's done, a frame start,
an engine clear or RST_N). It runs the twelve bench runs, ring_wrap and the reset test on the
workload case, all with no violation, and requires the last to put at least one RST_N into a walk
with a bin looked ahead (it puts one). ``make check-walk-bad`` builds a copy of the RTL with the
look-ahead flag's reset removed, which is mutant 11, and the watch fails the reset run on it at
1,858,735.0 ns, with no other bench failure. Both run in CI and in ``make signoff``. The
sign-off's own bar does not count this check, so mutant 11 stays a survivor there.

``make check-survivors`` now covers mutant 12 as well. Its copy of ``threshold_unit`` changes
three lines so that the count's next value has bit 3 inverted in the reload, the decrement and
the hold, as the mutant's inverted multiplexer output does, and a second trace writes every
register of the unit but the count (the shifts, the index, the sixteen table entries, the divider's
busy flag, remainder and quotient, and the limit) at each cycle of the unit's clock. Over the
twelve bench runs and ring_wrap, 13 of 13 runs and 1,306,610 cycles were identical, and no run
failed; mutants 4 and 31 gave 13 of 13 runs and 5,672,437 cycles as before. Of those runs only
full_bank starts the divider, since only there does a frame's arc sum pass 2,048. The failing
case of the new trace is a copy that reloads the count with 24 and changes nothing else: in
full_bank its trace differs from line 32,753 (limit 65,535 in place of 59,309) and the bench
fails. The checks were run at the commit that adds them, with the bench built by Verilator 5.046.


Survivor 11 as the sign-off draws it
------------------------------------

The sign-off reads "``ahead_valid`` is never reset" as Yosys reads the RTL: the flag becomes a
flip-flop without reset, whose next value follows the walk logic also while RST_N holds the rest
of the token reader. The failing case of ``make check-walk``, and the probe of section *Survivor
11 traced*, removed the reset branch's assignment instead, so the flag kept its value through
RST_N. That is a stronger fault, and not the mutant: the readings above that ``make check-walk``
catches mutant 11 were wrong.

A copy of the RTL with the flag as a flip-flop without reset (in the reset branch its next value
is the walk logic's) was run on the reset test with the workload case
(``+test=reset_rst +case=workload +dq_gaps=25 +dq_jitter +sck_phase=5``), with the token walk
watch and a one-off probe of the reader (not kept). The flag was 1 when RST_N cut the token walk
of frame 1 (1,858,640 ns) and 0 when the reader's reset ended (1,858,725 ns); the watch counted
no store read and no token outside a walk, and the run passed. The engine clock runs in the
reset, and its first edge issues the looked-ahead bin's read, since the token queue is empty and
the list count is held at 0; that read clears the flag, and its data go nowhere, since the read's
valid flags are held in reset. The sign-off's own bench binary of run 19m with mutant 11 on gave
the same: the reset run on workload passed, its restart watch (below) checking five releases
with none wrong. Survivor 11 therefore changes no output, like 4, 31 and 12. This rests on that
simulation and on reading the RTL, not on a proof.

The restart watch
-----------------

What the held flag does is a fault worth a test at the pins all the same: after RST_N the reader
walks on from the cut frame, and the arc fetch asks the memory for a node of that frame. The
design's bench is now ``bagley_bench`` (``tests/restart/bagley_bench.v``), which holds the bench
of release 1.0 unchanged as ``u_tb`` and watches the bench's side of the pins: the first memory
request that completes after each release of RST_N must read the line of the start node, since
the chip starts again from frame 0. The reset run of the design's list moves from three_arc to the
workload case, whose RST_N in the token walk of frame 1 falls while a bin is looked ahead
(three_arc never does, section *Survivor 11 traced*). ``tb/bench.mk`` and the own checks built on
it keep release 1.0's list.

A first try bound the watch into ``bagley_tb``. The sign-off's design check refused it (run 19b:
"bench/inside: 1 places where the bench reaches inside the design: ... bind bagley_tb"), so the
watch sits in a top of its own.

- ``make check-restart``: the reset run on workload passes, with five releases checked and none
  wrong (two of its eight releases are cut again before any request completes).
- ``make check-restart-bad``: the copy that keeps the flag through RST_N fails the reset run on the
  watch alone: "the first request after RST_N reads line 000007 at 2193520.0 ns, the start node's
  line is 000000".

Run 19m is the sign-off's design, bench, coverage and mutant checks on the working tree with the
new bench (``--only design,bench,coverage,mutants -j 6``, 19 minutes): design 14 of 14, bench 18
of 18 (the runs took 74 s in all), coverage 99.4 % of lines and 97.1 % of branches on the design's
own bench, and mutants 25 of 30 and 16 of 20 with the same five survivors (4, 9, 11, 12 and 31).
Run 19g is the sign-off's gate-level check alone on the build of the layout of run 18 with the new
bench: 24 of 24 items passed (488 s). The mutant item stays in ``tb/pending``, its reason brought
to survivor 11 as above.

Run 19 is ``make signoff`` from a clean clone of df3eff7, which adds the restart watch and the
corrected reading above, with build/ empty and only PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE and an
empty HOME set (137 minutes). Its final DEF is the same byte for byte as runs 17 and 18, its SRAM
clock-pin report is the same as ``clock_report.txt``, and the excerpts that
``flow/signoff_excerpts.py`` cuts from its reports are the same as ``release_1_1_reports.txt`` but
for the run named in the first line. The sign-off gave SIGNOFF OPEN with the same 29 checks passed
and every figure of runs 17 and 18, the record among them (17 of 17), the bench and gate-level
runs with the new bench among them, and the mutant item open as before (``signoff_run19.txt``)::

    PASS  bench        18 of 18 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 1118 s
    OPEN  mutants      1 of 2 items passed, 3203 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 3849 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bagley (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The 27 steps of the own checks that follow passed ("27 passed, 0 failed"), ``check-restart`` and
``check-restart-bad`` among them. ``make ci`` by ``.ci/run`` on a clean clone of df3eff7, with an
empty HOME, gave "23 passed, 0 failed" in 27 minutes.

Run 19r is ``signoff run signoff/bagley.toml --release -j 8`` on the build of run 19
(96 minutes). As in runs 17r and 18r, the same 29 checks passed, coverage on the
design's own bench alone among them (99.4 % of lines, 97.1 % of branches), and the mutant bar
failed with the same 25 of 30 (``signoff_run19r.txt``)::

    FAIL  mutants      1 of 2 items passed, 3789 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 4499 s
    PASS  drc          3 of 3 items passed, 5765 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL bagley (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not signed off. It was released as it stands, with the tag ``v1.1``
(section *The tagged release*).

Antenna ratios of the output pads' inputs
-----------------------------------------

The sign-off's antenna check reads the DEF against the LEF, and the pad LEF gives the inputs of
the output pads no antenna gate area, so it does not judge them (its note: "not checked, for want
of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut30mA, sg13g2_IOPadTriOut30mA"). The
GDS holds the pads' own transistors, so a deck that reads the GDS does. The kit's antenna deck
counts a source or drain that only a higher metal joins as a diode at every layer; ``make
check-antenna`` runs a copy made at run time in ``build/antenna`` with the three edits that the
sign-off's help "closing" (section ihp-sg13g2) gives, in which a diode counts only where it is
larger than 0.16 um2 and every other net is held to the ratio of 200, and with the kit's rule
folder named, since the copy stands elsewhere.

Run 19a ran that deck (the file that the target makes, compared byte for byte) on three GDS
files: the final GDS of run 18, whose DEF is the same byte for byte as run 19's, and two copies
of it written by the script that is now ``tests/antenna/drop_diodes.py`` (its modes ``pads`` and
``all``). The first run took 93 minutes, and the two copies 122 minutes each side by side, beside
the sign-off runs 19 and 19r; each took about 4.6 GB.

==============================================  =========  ====================================
GDS                                             Markers    Where
==============================================  =========  ====================================
final, run 18                                   0
without the 13 diodes in front of the pads      0
without all 22 antenna diodes                   8          two gates at about (1202, 784) um,
                                                           beside the router's diode
                                                           ANTENNA_2, on the cumulative ratio
                                                           rules of Metal4, Metal5, TopMetal1
                                                           and TopMetal2 (Ant.b)
==============================================  =========  ====================================

So the output pads' inputs pass the kit's antenna rules as the strict deck reads them, with their
diodes and without them, and the copy without every diode shows that the deck does flag an
unprotected gate. ``make check-antenna`` runs the three side by side and requires no marker on
the final GDS and at least one on the copy without every diode; the third is reported, not
judged. It takes about two hours, so ``make signoff`` does not run it. The target itself was
started on the working build, whose DEF is again run 19's, after the three runs above, and did
not finish before that session ended. Its own output on the tagged release is run 20a (section
*The tagged release*).


The tagged release
------------------

Release 1.1 is released without sign-off, since the mutant bar is a fault of the sign-off and
everything else passes. The tag ``v1.1`` stands on commit a4f3dc9, which differs from df3eff7
(run 19) in ``make check-antenna``, the README and the records.

Run 20 is ``make signoff`` from a clean clone of a4f3dc9, build/ empty, with only PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE set. It took about 165 minutes, beside runs 20a, 21t and
21p on the same machine. Its final DEF is the same byte for byte as that of run 19, its SRAM
clock-pin report is ``clock_report.txt``, and the excerpts that ``flow/signoff_excerpts.py`` cuts
from its reports are ``release_1_1_reports.txt`` but for the first line. The sign-off gave SIGNOFF
OPEN with every figure of runs 17 to 19 and the record 17 of 17 (``signoff_run20.txt``)::

    PASS  bench        18 of 18 items passed, 123 s
    PASS  power        6 of 6 items passed, 957 s
    PASS  gatesim      24 of 24 items passed, 1422 s
    OPEN  mutants      1 of 2 items passed, 3882 s
    PASS  lvs          24 of 24 items passed, 4619 s
    PASS  drc          3 of 3 items passed, 6241 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bagley (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The 27 steps of the own checks that follow passed ("27 passed, 0 failed").

Run 20r is ``signoff run signoff/bagley.toml --release -j 8 --out build/signoff/release`` on the
build of run 20, 102 minutes, beside the end of run 20 and runs 21t and 21p. Its log was read
while it ran and at its end, and every check passed but the mutant bar, as in run 19r::

    FAIL  mutants      1 of 2 items passed, 4045 s
    PASS  lvs          24 of 24 items passed, 4788 s
    PASS  drc          3 of 3 items passed, 6074 s
    PASS  record       17 of 17 items passed

The machine that held the build and the log was replaced before the summary lines were copied
into the records, so there is no ``signoff_run20r.txt`` beside this file, and its verdict line is
not quoted here: with the mutants item failed and the rest passed it is SIGNOFF FAIL on that item
alone, as in run 19r.

Run 20a is ``make check-antenna`` in a checkout of a4f3dc9, on the final DEF and GDS of run 20
(``FINAL`` set to that folder, so that make did not rebuild them), 129 minutes. Its own lines::

    final: antenna markers 0
    no_diodes: antenna: Ant.b_Metal4 2 markers
    no_diodes: antenna: Ant.b_Metal5 2 markers
    no_diodes: antenna: Ant.b_TopMetal1 2 markers
    no_diodes: antenna: Ant.b_TopMetal2 2 markers
    no_diodes: antenna markers 8
    no_pad_diodes: antenna markers 0
    check-antenna: without the pad diodes alone, 0 markers (reported, not judged)
    check-antenna: final GDS clean, the copy without the antenna diodes 8 markers, as it must

These are the figures of run 19a, now from the target itself on the release layout.


The reset test on full_bank and ring_wrap
-----------------------------------------

The section *Mutants* says that the reset test reaches the bench's watchdog on full_bank and
ring_wrap with or without mutant 11. The runs show that both are only longer than the watchdog's
default limit of 1,500,000 cycles, and that the chip restarts after every reset. The design's
bench was built as ``make check-restart`` builds it and run with ``+test=reset_rst +case=CASE
+dq_gaps=25 +dq_jitter +sck_phase=5 +period_ns=10``::

    BENCH FAIL watchdog: 1500000 cycles reached in reset_rst/full_bank frame 2
    restart watch: releases checked 5, wrong first requests 0

    BENCH FAIL watchdog: 1500000 cycles reached in reset_rst/ring_wrap frame 0
    restart watch: releases checked 5, wrong first requests 0

The reset test puts seven RST_N pulses into the traffic. Three cut the first memory request of
frame 0, one falls in the token walk of frame 1, two fall 6 and 7 cycles before the first request
of frame 0 and one 4 cycles before its IRQ. Frame 0 starts again after each, so it runs to its end
twice and into its drain once. full_bank takes 796,306 cycles in the bench's own list and
1,057,839 with the reset test's other plusargs, and the resets add about 351,000 cycles before
the bank swap and 95,000 after it, where frame 2, discarded at the swap, is sent again. It had
raised the IRQ of its last frame at cycle 1,498,041 when the watchdog stopped it. ring_wrap takes
946,827 cycles with those plusargs, and the host reads frame 0's 1,024 records over SPI after
each of its two full runs of frame 0 (763,000 and 811,000 cycles), so it needs 2,057,579. With
``+limit_cycles=4000000`` both pass::

    reset_rst/full_bank: 3 frames, 86 records, 14700 memory requests, 64767 DQ gaps, 1504118 cycles
    BENCH PASS
    restart watch: releases checked 5, wrong first requests 0

    reset_rst/ring_wrap: 4 frames, 1042 records, 2104 memory requests, 9488 DQ gaps, 2057579 cycles
    BENCH PASS
    restart watch: releases checked 5, wrong first requests 0

No functional fault is behind the watchdog, so release 1.2 carries no fix for it. ``make
check-restart-long`` runs both with that limit on the bench binary of ``make check-restart``
(about 30 s each, side by side) and requires BENCH PASS, no BENCH FAIL and five releases checked
with none wrong. The copy of ``check-restart-bad`` fails full_bank on the watch, but ring_wrap
passes on it, because its walk is cut with no bin looked ahead. ``make check-restart-long-bad``
therefore builds a copy whose arc fetch keeps its count of waiting tokens through RST_N, and the
watch fails both runs on it, and only the watch ("the first request after RST_N reads line
000000 ..., the start node's line is 0002ee", and 000004 for ring_wrap). Both targets run in
``make ci`` and ``make signoff`` after the tag. The probe that gave the timeline above printed the
bench's steps with their cycles and was not kept.


Pass tests of three own checks
------------------------------

Running the watchdog case through the new check showed that ``check-restart``, ``check-walk`` and
``check-ring-bad`` tested a run's pass as ``! A && B && C``, which negates the exit status alone.
The bench leaves its exit status at 0 when it stops on BENCH FAIL, so a reset run stopped by the
watchdog at 560,000 cycles passed ``check-restart`` and ``check-walk``, and ``check-ring-bad``
took a ring run stopped by the watchdog for a probe failure. Commit 9ae40f3, after the tag, groups
the tests, and those runs now fail. In the tagged release the fault stands. The logs of run 20 show
that its runs of these checks did pass: every walk run and the reset run end on BENCH PASS with
no BENCH FAIL, and the restart watch gives five releases checked, none wrong.

