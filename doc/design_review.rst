========================
Bagley-ASR design review
========================

The plan was reviewed before any design work against the requirements and the
kit's files. Every finding came with a failing case worked through the plan,
and the plan was changed as the table shows (R1 to R12). A second review of the
plan found six more cases (S1 to S6). Their fixes are part of the
specification.

The last column gives each test or run and its outcome. Bench runs are given by
name and flow runs by the check they make. Each bench run compares every
frame's registers and word-link records with the reference model, and all
twelve pass (workload, three_arc, full_bank, alias_bignode, records,
long_costs, reset_rst, reset_engine, reset_score, spi, score_port and
record_race). Flow figures after the clock tree are on placement wires.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, outcome
   * - R1
     - Arc pairs were read without a tag test. A node that hits while its arcs
       lie in a line now held by another address expands that line's words as
       arcs. With node and pair reads two cycles apart, two-arc tokens also ran
       at 2 arcs in 3 cycles (667 per 1,000 cycles).
     - high
     - Every cache access, node or pair, reads and tests the tag of its own
       line. Arc lists start at even addresses, so a pair stays in one line.
       Fills use the ports only during a stall. The access order is arbitrated
       (see S6).
     - alias_bignode (arcs aliasing a cached line, against the model) passes.
       workload passes and measures FIGURE hit_arcs_per_kcycle at 999.
   * - R2
     - The next bank is full. Survivor S for node X replaces victim V for node
       Y, whose entry is in way 0 of another set, and way 0 is the only free
       way of S's set. One write port must write S's entry and clear V's. The
       successor after S, for node Y, read the hash before the clear and
       merges into V's slot, which now holds X.
     - high
     - Token flags record the hash entry and its way, and the victim is
       prefetched with them. The two successors ahead forward their
       invalidations as known misses. On a way collision the invalidation
       takes the port and S is filed without an entry, counted in
       SET_CONFLICTS.
     - full_bank (way collision with a successor for the victim's node on the
       next clock, against the model) passes.
   * - R3
     - ENGINE_RESET lands while a line is owed 100 cycles after its request.
       The engine restarts and requests line M, and the old line's 16 beats
       are filed as M. A reset at DQ beat 7 leaves every later fill eight beats
       off, and a reset at CMD beat 3 sends a cut request.
     - high
     - On ENGINE_RESET a CMD burst finishes and the memory port discards the
       beats still owed before it sends a new request. STATUS.engine_reset
       stays 1 until then.
     - reset_engine (memory latency 0, 20 and 200 cycles, reset at CMD beat 3,
       in the latency gap and at DQ beat 7, then a frame at once, against the
       model, with the memory model flagging cut requests) passes.
   * - R4
     - SCLK is idle while CS_N is high, so a two-flop reset synchronizer in the
       sclk domain releases only on the first two SCLK edges of the first
       command, and a read of 0x01 becomes a write to 0x04.
     - high
     - The sclk domain has no synchronizer. Its framing is cleared
       asynchronously while RST_N is low or CS_N is high and released by CS_N
       falling, timed as recovery against the first SCLK edge. The host
       releases RST_N before it first lowers CS_N.
     - spi (RST_N released with SCLK stopped, a register with a known reset
       value read and no register changed, again after a one-period CS_N
       pulse) and reset_rst pass. Sign-off recovery and removal pass in both
       modes at all three corners on the routed layout (run 9).
   * - R5
     - The engine searches frame N from score bank 0 while bank 1 holds N + 1.
       SCORE_RESET emptied both banks, so the resent frame could overwrite
       bank 0 during the search.
     - high
     - SCORE_RESET empties only the bank being filled and full banks not yet
       taken. The held bank stays held until its frame ends.
     - reset_score (SCORE_RESET during a frame and a new frame at once, an
       assertion that the writer never addresses the held bank, results
       against the model) passes.
   * - R6
     - A token's word link names slot 37 while other hypotheses write 35
       records a frame. The ring wraps in 30 frames, and the token, still
       inside its next word, becomes best with a link that now names another
       word.
     - high
     - A slot is reused only after the host has drained it and while no token
       in either bank links it. Record writes stop in order at a pending slot,
       and the host resolves predecessors as it drains.
     - records (a token alive across more than 1,024 records with its
       backtrace compared, and a host that does not drain, checking the stop
       and its release) passes.
       record_race (a WLR_POP early in the sweep and 1 and 2 cycles after the
       first record of an empty queue) failed on the frozen RTL, whose pop
       left that record pending, and passes since the fix of d7ccc08.
   * - R7
     - Epsilon removal copies a back-off state's arcs onto every node that
       reached it, so word-history nodes carry about 1,200 arcs, which an
       8-bit arc count cannot hold.
     - high
     - The arc count is 16 bits, and the arc counter and the arc sum of the
       threshold unit are widened to match.
     - The model's image generator checks the largest out-degree of every
       case it writes. alias_bignode, with a node of 1,200 arcs, passes.
   * - R8
     - At 10 pF no output pad is within its Liberty capacitance limit at the
       slow corner (0.66, 2.10 and 2.63 pF for the 4, 16 and 30 mA pads). A
       4 mA pad gives CK_OUT a 14 ns edge against a 5 ns half period, and IRQ
       with a 1 ns output delay misses by 4 ns.
     - high
     - Every output is a 30 mA pad (tri-state for MISO), timed from its
       10 pF table figures (4.11 ns at slow). Each output PAD pin is listed in
       the sign-off configuration with that reason, and IRQ has an output
       delay of 0.
     - Sign-off port slack passes in func and shift at all three corners on
       the routed layout (run 9). With a 10 pF board load the MISO pad
       carried 10.35 pF with its own pin, past the end of its table at
       10 pF, which every tri-state pad of the kit shares (run 7). The
       specification now limits the board's load on MISO to 9.5 pF, and the
       electrical check passes with the pad at 9.85 pF (run 9).
   * - R9
     - SRAM input hold is 0.85 to 1.05 ns at the slow corner, not only 0.3 to
       0.4 ns at the fast one. With 0.3 ns of SRAM pre-skew a short
       flop-to-address path has about -0.3 ns of hold slack at slow, and a pre-skew
       large enough to cover it (about 1.06 ns) breaks the 0.6 ns spread.
     - medium
     - Delay cells on the SRAM address, data and enable pins whose paths need
       them. One on each of about 830 pins would take about 13,600 um2, 1.4%
       of cell area. Bit masks are tied except in the token store. The pre-skew
       is kept for the read path.
     - The pre-skew is 0.15 ns since run 9, which balances the read paths
       against the paths into the macros. On the routed layout the SRAM clock
       pins arrive at 2.574 to 2.761 ns (slow), the worst hold slack into them
       is +0.307 ns at slow and +0.124 ns at fast, sign-off hold is
       +0.106 ns, and 1,520 hold cells take 1.35% of standard-cell area
       (run 9). ``make clock-report`` gives the hold slack on every path into
       and out of each SRAM clock pin at both corners.
   * - R10
     - In shift the rck, sck and sclk trees behind their test muxes arrive
       about 1.4 ns before the clk flops, so a chain step between domains
       misses hold by about 1 ns at the slow corner.
     - medium
     - The test muxes take clk from a tap of the clk tree near their domain.
       The chains are ordered by domain with a lockup latch at each change.
     - Sign-off hold in mode shift passes at all three corners on the routed
       layout (run 9). The scan shift simulation (``make check-scan``) shifts
       a random stream through all four chains of the routed netlist at
       20 MHz and every bit arrives after the traced length (2,441 to 2,442
       flops, three lockup latches in all); a copy with one chain cut fails on
       that chain (``make check-scan-cut``).
   * - R11
     - Over a macro only Metal5 (horizontal) is free for signals, so no bus
       crosses a macro row from north to south. With the inner rows taking
       2,254 of about 2,666 um, score read data to the datapath detours about
       2.5 mm, roughly 0.7 ns in the busiest cycle.
     - medium
     - The inner rows leave two vertical channels of 60 to 80 um between their
       macros, below the pin centres of the outer macros.
     - At placement the clk paths meet the slow corner with +0.23 ns (run
       5p), and after the clock tree the worst setup slack is +0.700 ns at
       slow (run 7), both on placement wires. Global routing ends with no overflow once the grid's
       strap-to-rail via arrays are kept short, and the routed sign-off setup
       slack is +1.017 ns (run 9).
   * - R12
     - A merge that improves a token leaves it in its old, worse bin, so
       replacement by bin alone can evict a token that is now better than the
       survivor.
     - medium
     - The victim's cost is prefetched and compared with the survivor's, and
       the survivor is dropped when the victim is better. S3 completes this
       fix.
     - full_bank (an improved token at the head of the worst bin, against the
       model) passes.
   * - S1
     - The current bank's tokens link 700 records and this frame's survivors
       need 400 more. After 324 every slot is live in one bank or the other.
       The next record write stops the pipeline, draining frees nothing, and
       the current bank's links are released only at the swap, which needs the
       stopped pipeline. The engine waits until it is reset.
     - high
     - Allocation skips live slots and stops only at a pending slot, which
       draining frees. When every slot is live the successor that needs a
       record is dropped and counted in WLR_DROPPED, a rule on successor order
       that the model follows.
     - Fixed. Allocation skips live slots, stops only on a pending slot and
       drops and counts when every slot is live. records (all slots live with
       records still needed, and a pending slot at the pointer released by a
       drain, against the model) passes.
   * - S2
     - At 25 MHz the last write bit is captured and its request reaches the
       register file 20 to 30 ns later, depending on the clock phase. CS_N may
       rise 20 to 30 ns after that edge and cleared the whole sclk domain,
       request and data included, so the register loaded zeros, partial data
       or nothing.
     - high
     - The completed write's address, data and request toggle are held in
       flops that only RST_N resets. CS_N clears only the framing.
     - Fixed. The holding registers are reset only by RST_N. spi (CS_N raised
       right after the last bit at several phases of SCLK against clk)
       passes.
   * - S3
     - The next bank is full and token T (cost 9,000) heads the worst bin as
       the victim, with the tokens behind it near 8,900. A merge improves T to
       1,000 and T stays in its list. With stale victim registers a survivor
       of cost 5,000 overwrites T. With updated ones every later survivor above
       1,000 is dropped while the 8,900 tokens stay.
     - high
     - Victim maintenance. The victim's cost follows merges, and a victim whose
       cost belongs to a better bin is moved to the head of that bin (counted
       in MOVED) and the next head becomes the victim before the compare.
     - Fixed. Victim maintenance moves an improved head to its bin. full_bank
       (the case above, against the model) passes.
   * - S4
     - Costs add token cost, weight and score with no common base subtracted.
       A best path gaining 150 a frame saturates at 65,535 after 437 frames
       (4.4 s), and from then on beam, bins, merges and best choice cannot
       tell paths apart. A model built from the same plan saturates alike, so
       comparisons pass.
     - high
     - Each token's cost is normalized as it is read by subtracting the best
       cost of the previous frame, and COST_BASE accumulates the subtracted
       amounts so that the host can recover absolute costs.
     - Fixed by the base subtraction and COST_BASE. long_costs (a case that
       would saturate without normalization, against the model) passes.
   * - S5
     - RST_N falls after three of the six CMD beats, and a memory that counts
       beats takes the next request's first three nibbles as the rest of the
       old one and stays misframed. If RST_N falls after a whole request, the
       16 owed beats arrive after the restart and are filed as the first new
       line, with a valid tag.
     - high
     - The memory port protocol requires the external memory to be reset with
       the chip, abandoning a partial request and every owed beat. The chip
       drives CMD to 0 from the assertion of RST_N.
     - Fixed as a rule of the memory port protocol. reset_rst (RST_N at CMD
       beat 3 and while a line is owed, the memory model reset with the chip
       and flagging any beat of an old request) passes.
   * - S6
     - With pair slots only on every other edge, three-arc tokens run at 3
       arcs in 4 clocks (750 per 1,000 cycles) and five-arc tokens at 833,
       against the goal of 990. A benchmark of even arc counts hides the loss.
     - high
     - A per-cycle arbitration replaces the fixed alternation. A token's first
       pair access goes in the cycle its node word arrives, the next node
       access takes the next free slot, and a pair passes an empty arc buffer.
       The node queue holds three tokens and the arc buffer five arcs, so a
       three-arc token takes three accesses in three clocks.
     - Fixed. three_arc (FIGURE hit_arcs_per_kcycle on all-hit three-arc
       tokens) passes and measures 1000, and workload measures 999.

Release 1.1
===========

The plan of release 1.1 for the clock gating came with four review findings
(P1 to P4), taken before the RTL changed. The testbench and the cases of
release 1.0 stayed as they were, so the new tests are a case and checks of
their own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, outcome
   * - P1
     - A gate held open clocks its group every cycle, as release 1.0 did, and
       passes every bench run. A gate that misses the swap term shows only
       when a slot of its group is reused after a swap, which no release 1.0
       case may reach.
     - high
     - Each gated register keeps its exact set and clear in its D logic, so an
       open gate changes no value. A watch of every new gate computes the
       group's events on its own and fails on an edge without one. A new case
       reuses a slot of every group after a swap.
     - check-gates passes on the workload and ring_wrap (41 gates, no edge
       without an event), check-gates-bad fails with all 41 gates held open and
       every instance flagged. ring_wrap passes against the model and
       check-ring shows the reuse in 16 of 16 groups.
       The sign-off's mutant run of release 1.1 (run 16) caught 25 of 30 over
       all modules and 16 of 20 in control logic; the all-module bar of 26
       is missed and listed as open (see the run record *Release 1.1*).
   * - P2
     - The gate's clock pin leads its registers by the gate and the leaf
       stage, so an enable taken from the insert stage's beam, merge or
       replacement decision runs into the loop that cannot be pipelined.
     - medium
     - Enables come from registers or small decodes of them: the update and
       store registers, the pop request, the engine state and the read issued
       at the previous edge. The record data register and the live-slot
       counters, whose only load condition is the commit decision, stay on
       the free clock.
     - The sign-off's slack, gating checks included, passes in both modes at
       all three corners (run 16). The clock report lists every gate; the
       worst enable slack of the new gates is +2.99 ns against a lead of
       0.56 to 0.84 ns.
   * - P3
     - The plan named two 1,024-bit maps among 2,410 free-running registers
       while the size section counts three maps, so the per-register power
       and the saving could not both be right.
     - medium
     - The current map already had its own gate, opened at the swap. The
       free-running registers are recounted by clock net from the routed
       netlist and each group's power is taken from the per-instance report.
       No new gate stands below another gate.
     - The run record *Release 1.1* recounts 2,845 free-running registers
       (11.93 mW) in release 1.0 and 373 (1.48 mW) in release 1.1, by unit
       and group, with the workload power of 39.14 and 25.71 mW.
   * - P4
     - The plan said record writes stall when no slot is free, but with every
       slot live in both banks the stall could never end, since the current
       bank frees its links only at the swap.
     - low
     - None in the design. The specification drops the successor and counts
       it when every slot is live, and the RTL does so.
     - ring_wrap reaches the all-live state (76 successors dropped and
       counted), and the bench compares WLR_DROPPED and the record-dropped
       interrupt with the model every frame. It passes.


Release 1.2
===========

The plan of release 1.2 holds the scan outputs at 0 in functional mode by a change on release
1.1's routed database. The layout that followed it is built anew from synthesis, with the ANDs
placed by the scan stage, so the rows below apply to that change alone. Its review, against the requirements and the sign-off's notes on frozen
databases, equivalence and changes, found three faults (E1 to E3), each checked against the plan,
the pad order and those notes before the plan was changed. It also found the shift budget stated
backwards (the outputs are strobed 10 ns before the next edge, so the path has 40 ns of the 50 ns
period), which the plan now states the right way round.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, outcome
   * - E1
     - The AND's second input joins TEST_MODE's net, which runs from the north pads to the test
       clock muxes in the southwest and east. Nine nets change, not four, and the long new load
       on TEST_MODE is never repaired.
     - medium
     - One buffer (``sg13g2_buf_8``) beside the TEST_MODE pad feeds the four AND inputs, so
       TEST_MODE's own net gains one pin near its pad. The nets-rerouted goal counts the nine
       changed nets and the buffer's.
     - The change's frozen figures give 5 cells added and 10 nets rerouted, and the sign-off's
       electrical check passes 19 of 19, TEST_MODE's nets among them (run 21t).
   * - E2
     - An incremental route moves neighbours and clock trunks, and the TEST_MODE pad is two
       places from CLK_IN, where the trunk starts. The frozen clock-tree check compares cells,
       places and sinks only, so a moved trunk passes it and shifts insertion at the SRAM pins,
       where fast-corner hold rests on the early schedule.
     - medium
     - The ten nets are routed in a scratch session in which every other net is special wiring,
       and their wiring is spliced in. The frozen check keeps every layer with only the ten nets
       excepted. Insertion and spread at every SRAM clock pin and flop are compared with release
       1.1.
     - Frozen passes 20 of 20 with every routing and grid layer kept (run 21t). The clock report
       moves by at most 9 ps (the two score banks) and ``make check-clock`` gives 0.451 ns of
       spread at the slow corner against 0.443 ns (run record *Release 1.2*).
   * - E3
     - The routed start has filler in every empty site. Taking it out for the new cells removes
       start cells, which the frozen placement check reports, while the planned exceptions named
       only the new cells, which placement never flags.
     - low
     - The displaced filler is listed with its reason wherever the check prints it, and the new
       cells need no exception in placement.
     - The frozen placement item passes with 0 changes: the sign-off does not count filler
       removed from under the new cells, so no exception was needed (run 21t).

