Sign-off
========

Run 8 left the MISO pad's load open and four findings against the layout and the bench: straps
across the process monitor keep-out, unprotected output pad inputs, a surviving mutant on the
engine clock gate and little margin in the clock spread. The specification's limits were renewed at
the same time, with a board load of 9.5 pF on MISO and the die frozen at 3,538.08 um. This record
covers the fixes, run 9 (the whole sign-off with ``--record`` on the new layout) and the closing
run. The RTL is that of d7ccc08 throughout. Layout figures are those of ``make final gds`` at
8 threads, which gives the same DEF byte for byte on a second build.

MISO load
---------

With the board's 9.5 pF and its own 0.34 pF pin the tri-state pad carries 9.85 pF, inside its
table's end at 10 pF. The electrical check passed 19 of 19 items in run 9 (worst
``u_pad_MISO/pad`` 9,847 fF at the slow corner), and ``signoff/pending`` was removed, since it held
nothing else.

Keep-out
--------

The layout check now reads every layer of the final GDS in the 300 x 300 um square. On the GDS of
run 8 it found:

==========================  =======  =====================================================
Layer (GDS)                 Shapes   Source
==========================  =======  =====================================================
TopMetal1 (126/0)           128      core straps running north to south
TopMetal2 (134/0)           128      core straps running east to west
TopVia2 (133/0)             113      vias between the two
pSD (14/0), NWell (31/0)    159, 80  the last cell of each row, whose implant and well reach
                                     up to 0.24 um past its outline
==========================  =======  =====================================================

The floorplan now puts obstructions on every routing layer over the square, so the grid ends each
strap at the last crossing before it, and the rows end 1 um short of its west edge. The square is
then empty on all 56 layers of the GDS (the prBoundary and seal ring outlines, which span the whole
die, are not counted), and the check's failing case, a TopMetal2 square added in the keep-out,
fails on that layer. The grid keeps its 18 feeds from the 12 supply pads. After the change:

================================  ===============  ===============
Item                              Run 8            Run 9
================================  ===============  ===============
static IR drop, worse rail        2.24 % (VDD)     1.82 % (VSS)
power, workload, typical          38.99 mW         39.14 mW
EM, worst Metal1 / TopMetal2      0.72 / 0.79      0.34 / 0.83
DRC with density                  0 markers        0 markers
================================  ===============  ===============

Current density is in mA/um (``make check-em``).

Output pad antennas
-------------------

The sign-off notes that the inputs of ``sg13g2_IOPadOut30mA`` and ``sg13g2_IOPadTriOut30mA`` are not
checked, since the pad LEF has no ANTENNAGATEAREA, and the router's repair cannot see them either.
Placement now puts an ``sg13g2_antennanp`` on the core edge in front of each such pin: the data
input of the twelve output pads and the enable of the MISO pad, 13 diodes, 45 to 54 um from their
pins (``place:`` lines of the placement log). LVS compares them with the netlist (24 of 24 items in
run 9). No check judges whether one diode a pin is enough.

Engine clock gate
-----------------

Survivor 9 inverts the engine gate's test enable, so the gate never closes. The specification
gates the engine's clock while no frame, sweep, reset sequence or register access needs it, and the
registers behind the gate hold by their own enables, so no port or register shows the fault. A watch
bound to ``engine_ctrl`` now counts engine clock edges in reset_engine. While both score banks fill
after an idle engine reset it requires none (0 edges in each of the eight windows of 66,215 clk
cycles), and in a frame at least 1,024. A copy of the RTL with the gate's enable tied high fails at
49,665 ns with "engine clock runs while the engine is idle", as does the copy with mutant 9's fault.
The sign-off's design check counts a hierarchical name or a ``bind`` into the design as a failure,
and its netlist runs simulate flattened netlists, so the watch runs outside the sign-off, in
``make check-gate`` (in CI and in ``make signoff``), and mutant 9 stays a survivor of the sign-off's
mutant run.

The other survivors were read again against the specification and the RTL. None changes a port or
a register that the host can read, so no check was added. In run 9 the sign-off proved mutant 29
equivalent.

========  ========================================  ==================================================
Mutant    Fault                                     Outcome in run 9
========  ========================================  ==================================================
9         the engine clock gate's test enable       survived; caught by ``make check-gate``, which the
          inverted, so the gate never closes        sign-off bench may not contain
11        ahead_valid (token reader) without reset  survived: it clears on the first engine clock edge
                                                    while the synchronized reset holds
104       expand_start (engine) without reset       survived: it loads 0 on the first clk edge while
                                                    the synchronized reset holds
12        bit 3 of the frame divider's reload       survived: the count runs 24, 31, 22 ... 10, 1,
          inverted                                  still 16 steps, and is read only as equal to 1
29        head_pending stuck at 0 in the head       proved equivalent: with the head pending the
          advance                                   branch writes the same head back
91        the sweep guard's hold condition stuck    survived: sweep_done is already 0 in both cycles
          at 0                                      that the guard covers
97        read1_follow's clear stuck at 0           survived: read1_follow is used only through
                                                    read2_follow with read2_valid, which is cleared
103       fetch_void inverted (its reset value)     survived: it is read only with fetch_wait, which
                                                    follows the fetch_start that clears it
========  ========================================  ==================================================

Run 9 caught 27 of 30 mutants over all modules (90.0 %) and 16 of 20 in control logic (80.0 %).

Memory clock lead
-----------------

The spread at the slow corner was 0.567 ns of 0.6, nearly all of it the memories' lead over the
flops. On the layout of run 8 (sign-off timing group, run 8t) the worst setup path at the slow
corner ran into a memory, from ``u_score_store.u_bank1.read_data[32]`` to the token memory
``u_bank_b1`` (+0.693 ns), while the worst read path, ``u_cache_ctrl.u_data0`` to its read data
flops, had +0.961 ns. The lead gives a read path time and takes as much from the paths into the
memory, so at 0.3 ns it was 0.27 ns past the balance of the two. The read paths need none of it:
with no lead the worst of them would keep about +0.66 ns. Hold into the memories at the fast corner
(worst +0.106 ns in run 8) is repaired with delay cells on each input short of 0.1 ns after the
tree, whatever the lead.

The lead is now 0.15 ns, and the ECO weakens a memory's clock buffer only where the pin leads the
latest clk flop by more than 0.47 ns, which keeps 0.1 ns of the spread limit in hand and 30 ps for
extraction.

==========================================  ===================  ===============
Item (slow corner unless named)             Run 8                Run 9
==========================================  ===================  ===============
memory lead over the mean clk flop          0.15 to 0.53         0.14 to 0.33
spread, slow / fast                         0.567 / 0.201        0.425 / 0.146
insertion, slow / fast                      3.051 / 1.170        3.000 / 1.156
worst setup, paths into a memory            +0.693 (sign-off)    +1.131 (flow)
worst setup, read paths                     +0.961 (sign-off)    +1.144 (flow)
worst setup, sign-off, func                 +0.693               +1.017
worst hold into a memory, fast (flow)       +0.106               +0.124
worst hold, sign-off                        +0.100               +0.106
hold cells (clock check)                    0.97 %               1.35 %
==========================================  ===================  ===============

Times are in ns. The figures marked (flow) come from the SRAM clock-pin report
(``clock_report.txt``), which times with the flow's own extraction. The worst setup path of run 9
is now in the logic, from ``u_datapath.queue_count[1]`` to ``u_wlr_unit.union_count[4]``. The
hold cells rose by 501, because the memory inputs lost part of the lead that covered their hold.

Run 9
-----

Run 9 is ``signoff run signoff/bagley.toml -j 8 --record`` on the layout of 8cec645, with the bench
of 6af0b25, in the working build (55 min). The verdict was SIGNOFF PASS with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable (the record was written, not compared).
The renewed ``signoff.csv`` went in with 8613e36: setup slack +0.829 to +1.017 ns (the lead), power
38.59 to 39.14 mW and wire length 4.81 to 4.74 m (the new layout), cell area 1.1187 to 1.1191 mm2
(the diodes and hold cells), and synth_cells and timed_endpoints (the RTL fix of d7ccc08 and MISO's
budget in shift). ``signoff_run9.txt`` holds its summary lines.

================================  ==========================================================
Item                              Run 9
================================  ==========================================================
setup slack, slow corner          +1.017 ns (func), +4.769 ns (shift)
hold slack                        +0.106 ns (func and shift, fast)
clock latency, slew               2.886 ns, 58 ps
IR drop, power                    1.82 % (21.9 mV) at 39.14 mW
DRC, LVS                          0 markers with density; 24 of 24 items
routing                           0 router markers, wire length 4.74 m
mutants                           90.0 % caught over all modules, 80.0 % in control logic
coverage                          99.39 % of lines, 97.38 % of branches
die                               12,518,010 um2 (the goal: 12,400,000 to 12,520,000)
================================  ==========================================================

The project's own checks were run on the same layout before the closing run, each beside its
failing case: feed points, clock targets (insertion 3.000 and 1.156 ns, spread 0.425 and 0.146 ns,
hold cells 1.35 %), scan shift through the four chains (2,441 to 2,442 flops, three lockup latches)
and its cut chain, the reset simulation on RTL and netlist, the engine clock gate watch, current
density (worst Metal1 0.34 mA/um of 1) and layers, utilization (52.03 %) and the keep-out. All
passed, and every failing case failed as it must.

Runs 9r and 10
--------------

A release run takes every check and allows nothing open, and the sign-off refuses ``--only`` with
it. Run 9r was ``signoff run signoff/bagley.toml --release -j 6`` on the working build of run 9 at
e3d73bf (57 min, beside run 10). It gave SIGNOFF PASS with 30 checks passed, the record among them
(17 of 17 items against ``signoff.csv``), and frozen, rebuilt, levels and faults not applicable.
The kit's extra DRC rules are left out of a release of over 10,000 cells.

Run 10 was ``make signoff`` in a clean clone of 8613e36 (81 min). The flow at 8 threads gave the
final DEF and netlist of run 9 byte for byte, and the sign-off gave SIGNOFF PASS with 30 checks
passed, the record passing, and the same figures as run 9. All 17 steps of the project's own checks
passed, each failing case failing as it must. Its log showed a fault in the hand-off: the corner
lookup copied the fast corner's SPEF into all three hand-off SPEF files, and the slow and typical
timing models were made from it. 145e31b fixed the lookup. The hand-off is part of ``make
signoff``, so the closing run was made again on that commit (runs 11 and 12, in the run record
*Release 1.0*).
