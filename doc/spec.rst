========================
Bagley-ASR specification
========================

Bagley-ASR is a search coprocessor for speech recognition over a weighted
finite-state transducer (WFST). A host microcontroller scores the audio and
loads 4,096 16-bit senone scores for each 10 ms frame. The chip propagates the
tokens of the current frame along the arcs of an epsilon-free transducer held in
external memory, prunes the successors against an adaptive beam, merges the
successors that reach one node and files the survivors in 32 cost bins for the
next frame. The host reads the best token and the word-link records over SPI.

The chip is one level, ``bagley``, in IHP SG13G2 at 100 MHz. The top module
``bagley_chip`` holds the 72-pad ring around the flat core ``bagley_core``,
which contains 55,964 standard cells after synthesis and 12 SRAM macros. There
are no hardened partitions, so the flat timing of the core is the timing of the
level.
Pins, protocols and registers are specified in *Bagley-ASR interface*.


Data flow
=========

Scores enter on the score port. The ``score_port`` unit assembles four nibbles
into a score and four scores into a 64-bit word in the sck domain and passes the
word through an asynchronous FIFO to ``score_writer``, which writes it into one
of the two score banks of ``score_store``. A bank that holds a whole frame is
full and waits for the engine.

A frame of the search runs when CTRL.RUN is set and a score bank is full.
``engine_ctrl`` takes the older full bank, clears the hash and the next token
bank, and starts the expansion. ``token_reader`` walks the current token bank
best bin first. ``arc_fetch`` reads each token's node word and then its arcs in
aligned pairs through ``cache_ctrl``, a direct-mapped cache of 64-bit transducer
words. A miss stalls the front end while ``mem_port`` fetches the line from the
external memory. Arcs pass one per clock to the back end. ``datapath`` adds the
token cost, the arc weight and the arc's senone score, ``threshold_unit`` tests
the result against the beam, and ``insert_unit`` merges the successor into an
existing token of its node through a two-way hash or files it in the next token
bank of ``token_store``. A successor with an output label writes a word-link
record in ``wlr_unit``. When every arc has been issued and the back end is idle,
the banks swap, the frame's results are latched into the registers and IRQ
signals the end of the frame.

The host drives everything over SPI (``spi_slave`` and ``reg_file``). Between
frames it reads the best token, drains the word-link records and loads the next
score frame.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Clock
     - Source
     - Period
     - Logic
   * - clk
     - CLK_IN pad
     - 10 ns
     - Engine, cache, all 12 SRAMs, ``reg_file``, read sides of both FIFOs.
   * - ck_out
     - CK_OUT pad
     - 10 ns
     - Memory clock, generated from clk and inverted.
   * - rck
     - RCK pad
     - 10 ns
     - DQ capture and the write side of the fill FIFO. Asynchronous to clk.
   * - sck
     - SCK pad
     - 20 ns
     - ``score_port`` and the write side of the score FIFO. Asynchronous.
   * - sclk
     - SCLK pad
     - 40 ns
     - ``spi_slave``. Asynchronous, runs only during a transaction.

Every crossing between domains goes through a two-flop synchronizer
(``bagley_sync``), a toggle request whose data was settled before the toggle,
or an asynchronous FIFO with Gray-coded pointers (the score FIFO from sck to clk
and the fill FIFO from rck to clk). SPI read data is the one exception. The clk
side settles it during the dummy byte, before sclk first samples it.

Clock gates are ``bagley_clock_gate`` cells (the kit's ``sg13g2_slgcp_1`` with
its test enable on SCAN_EN). The gated groups are the engine, which is enabled
while a frame, a sweep or a reset sequence is active or a register access needs
it, the head and count registers of each bin (enabled on a change), the
distribution table (enabled on a beam test, a BEAM write, an engine reset and
while the clk reset is held, so that it loads its start values), the register
file (enabled on a write) and the storage of both FIFOs (enabled on a push).

Clock gating
------------

The registers that hold between writes are gated too, so that only the logic that
changes takes a clock edge. A gated register keeps its own load, set and clear
conditions in its D logic, so a gate that opens more often than needed changes no
value and costs only power. Each enable is a register or a small decode of
registers, never the insert stage's beam, merge or replacement decision, because
the gate's clock pin leads its registers by the gate and the leaf stage. Every
enable also holds while the unit's clk reset is asserted, so that the reset
values load on a clock edge as well. No gate stands below another gate, except
the bin, distribution-table and current-map gates below the engine gate, and
SCAN_EN opens every gate in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Unit
     - Gated group
     - Enable
   * - ``wlr_unit``
     - next liveness map, 16 groups of 64 slots
     - an engine clear or frame swap, or the update register holding a slot of the group
   * - ``wlr_unit``
     - pending map, 16 groups of 64 slots
     - an engine clear, the store register holding a slot of the group, or a
       WLR_POP request while the head is in the group
   * - ``wlr_unit``
     - WLR_RECORD readout register (64 bits)
     - an engine clear, a record fetch returning from the record memory, or a
       record stored into the head slot
   * - ``wlr_unit``
     - current liveness map (1,024 bits)
     - the frame swap
   * - ``wlr_unit``, ``score_store``
     - read register of the record memory and of each score bank (64 bits each)
     - a read issued at the previous edge, held in a register beside the memory
   * - ``mem_port``
     - request registers (24 bits)
     - a fill request from the cache, or a request being sent
   * - ``mem_port``
     - fill word and its index (66 bits)
     - a beat owed and waiting in the fill FIFO
   * - ``engine_ctrl``
     - cost base (32 bits)
     - an engine reset, or the bank take state
   * - ``engine_ctrl``
     - frame count and the first-frame flag (17 bits)
     - an engine reset, or the swap and end states of a frame
   * - ``score_writer``
     - dropped-frame counter (32 bits)
     - a score reset, or a waiting FIFO entry while neither bank is empty

The free-running registers that remain take every edge for a reason. They are
the synchronizers and FIFO pointers, the one-cycle pulses, the engine state,
the memory command register (CK_OUT leaves from its clock net),
groups of fewer than 16 bits that share an enable, and groups whose only load
condition is a combinational decision: the record data register and the
live-slot counters (loaded by the insert stage's commit), the free-slot search
window, pointer and queue (loaded by the search), and the SPI read data register,
which sclk samples without a synchronizer.


Units and memories
==================

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Contents
   * - ``spi_slave``
     - sclk
     - SPI framing, write holding flops, MISO launch.
   * - ``reg_file``
     - clk
     - Control, status, counters and the record readout.
   * - ``score_port``
     - sck
     - Nibble assembly and the write side of the score FIFO.
   * - ``score_writer``
     - clk
     - Read side of the score FIFO, bank states, frame counting.
   * - ``score_store``
     - clk
     - Two score macros with a write port from ``score_writer`` and a read
       port for ``datapath``.
   * - ``mem_port``
     - clk, rck
     - CMD serializer, DQ capture, fill FIFO, line assembly and the drain of
       owed beats.
   * - ``cache_ctrl``
     - clk
     - Two data macros and the tag macro, a tag test on every access, fills
       during a stall, tag sweep.
   * - ``token_reader``
     - clk
     - Bin walk best first over the current bank and the list walk.
   * - ``arc_fetch``
     - clk
     - Node queue (three tokens), access arbitration, arc buffer (five arcs)
       and arc issue.
   * - ``engine_ctrl``
     - clk
     - Frame sequencing and the engine reset sequence.
   * - ``datapath``
     - clk
     - Score read, cost addition and a queue of three successors waiting for
       the insertion.
   * - ``threshold_unit``
     - clk
     - Distribution table, decay, beam test against per-entry thresholds,
       beam step and the serial divider for L.
   * - ``insert_unit``
     - clk
     - Hash ways with forwarding, the one-cycle insertion decision (merge,
       push, replacement), bin tables and victim maintenance.
   * - ``token_store``
     - clk
     - Four token macros with the bank role multiplexers and the read port for
       ``token_reader``.
   * - ``wlr_unit``
     - clk
     - Record macro, allocation, liveness and pending bits, the union-live
       count, host readout.

Every macro stands behind a wrapper (``bagley_sram_1024x64``,
``bagley_sram_512x16``, ``bagley_sram_2p_1024x32``) that ties A_DLY and B_DLY to
1 and every BIST input to 0. The bit masks are tied to all ones except in the
token store, where a merge rewrites only the cost and word-link fields and the
wrapper therefore exposes a 64-bit write mask. Every read data output is
captured in a flop directly after the macro with no logic between.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - Memory
     - Kit cell
     - Count
     - Instances in ``bagley_core`` (each wrapper holds ``u_sram``)
   * - Token store
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - ``u_token_store/u_bank_a0``, ``u_bank_a1`` (bank A),
       ``u_token_store/u_bank_b0``, ``u_bank_b1`` (bank B)
   * - Scores
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2
     - ``u_score_store/u_bank0``, ``u_score_store/u_bank1``
   * - Cache data
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2
     - ``u_cache_ctrl/u_data0``, ``u_cache_ctrl/u_data1``
   * - Cache tags
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 1
     - ``u_cache_ctrl/u_tags``
   * - Hash ways
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 2
     - ``u_insert_unit/u_way0``, ``u_insert_unit/u_way1`` (port A reads,
       port B writes)
   * - Word-link records
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1
     - ``u_wlr_unit/u_records``

A token bank holds 2,048 tokens in two macros. In each frame one bank is the
current bank, which is read, and the other is the next bank, which is written.
The roles change at every frame end. The score banks alternate in the same way
between the host and the engine.

The core has one parameter, ``DIST_ENTRIES`` (legal 16 to 64), which sets the
size of the distribution table. It is set to 16, the size that came nearest
the plan's estimate in the first synthesis of the whole RTL. That synthesis
gave the counts below, about 255 to 265 cells an entry. No other parameter is
overridden.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - DIST_ENTRIES
     - Cells, first synthesis
     - Note
   * - 16
     - 54,263
     - chosen
   * - 32
     - 58,338
     - former default
   * - 64
     - 66,834
     -

The final RTL synthesizes to 55,964 cells (55,880 by the sign-off's count), 9,900 of
them registers. This is well above the plan's estimate of about 33,000 cells, and
no table size can close the gap. The excess lies mainly in state held in
registers and in the logic around it:

* 3,072 registers of word-link state, which are the live map of each token bank
  and the pending map, 1,024 bits each, with their set, clear and search logic,
  the readout's search over the whole ring among it (about 1,900 cells),
* both bin tables, the next and the current one, each with an 11-bit head and a
  12-bit count for each of the 32 bins (1,472 registers),
* the victim queue of three tokens in victim order and its read-ahead (about
  2,000 cells),
* the frame counters, nine counting and nine latched at the swap, and the arc
  counters, 32 bits each.


Front end
=========

The front end turns tokens of the current bank into a stream of arcs.

``token_reader`` walks bins 0 to 31 of the current bank. The head and count of
each bin come from the bin registers of ``insert_unit``. Within a bin it follows
the ``next`` fields from the head and reads exactly ``count`` tokens. A token
read is presented to the current bank and its data is registered two cycles
later, and the next index of a list is only known then, so tokens are read every
other cycle at most. The reader subtracts the base of the frame from each token
cost. In frame 0 it issues the start token (section Frames) instead of reading
the bank.

``arc_fetch`` keeps a node queue of three tokens and an arc buffer of five
arcs. A token stays in the node queue until its last pair access is made. The
cache serves one access per clock, and each access reads the tag of its line in
the same cycle from the single-port tag macro.

* A node access reads one data bank, the one selected by bit 0 of the node
  address.
* A pair access reads both data banks at the same bank address and returns the
  two arcs at word addresses ``first + 2m`` and ``first + 2m + 1``. Every arc
  list starts at an even address, so a pair never spans two lines. For an odd
  arc count the second word of the last pair is discarded.

Arbitration is decided every cycle between two candidates.

* The pair candidate is the next pair of the oldest token whose node word has
  arrived. A node word that arrives in this cycle for the oldest token counts,
  so that token's first pair access goes in the cycle its node word arrives. A
  pair access is made only when the arc buffer has room for its arcs, and the
  slots are reserved when it is made.
* The node candidate is the node access of the next token, from the node queue
  or directly from ``token_reader``. It is wanted while fewer than two tokens
  have had their node access and still have pairs to make.

The first pair of a token goes ahead of a node access. A later pair yields to a
wanted node access, which therefore takes the next free slot. The node words of
later tokens are thus at hand when a token's last pair is made, and the pair
accesses of one token follow those of the token before it with no empty slot.
When the arc buffer is empty, the first arc of an arriving pair passes to the
back end in the cycle the pair arrives, and the buffer keeps the other one.

A miss, on a node or a pair access, stops the front end in order. The arcs
already in the buffer still drain to the back end. ``cache_ctrl`` requests the
line from ``mem_port``, writes its four words into the data banks as the 16
beats arrive, writes the tag with its valid bit, and replays the missed access.
Later accesses follow in their original order. Fills use the data and tag ports
only while the front end is stopped. Each miss adds one to CACHE_MISSES. Lines
stay cached across frames and are invalidated only by the tag sweep after RST_N
and after ENGINE_RESET.

Back end
========

The back end takes one arc per clock (``arc_valid`` and ``arc_ready``). At the
edge that completes the handshake, the senone score is read from the held score
bank and both hash ways are read at the successor's set, while ``datapath``
registers the token cost plus the arc weight. One cycle later the score and both
ways are registered, and the insertion is decided in the cycle that follows, the
decision cycle. In that cycle ``datapath`` adds the score, ``threshold_unit``
makes the beam test and updates the table, and ``insert_unit`` compares the tags
of both ways, chooses merge, push or replacement, allocates the record slot and
updates the bin registers. The next token bank and the hash write ports are
written at the end of the decision cycle, two edges after the arc's handshake.

Hash writes of the two successors ahead of an arc (entries written, entries
invalidated by replacement, merges with their new key) are folded into its copy
of the two ways by forwarding registers during the two cycles before its
decision, so the back end produces exactly the results of the sequential rules
in section Search rules.

While the next bank is full, ``insert_unit`` holds the victim and the next two
tokens in victim order (along the worst bin's list, then the heads of the bins
below it). A token filed by a push, a replacement or a move enters that queue at
its place in victim order, a merge updates a held token's cost and bin, and the
queue is refilled by reads of the next bank in cycles in which the back end does
not write it. The back end stops in order for one cycle for each victim move,
when a full-bank miss finds no victim held (at most three cycles, when
replacements outrun the reads ahead), and when a record allocation waits for the
host to drain a slot. A successor that is not
taken in its decision cycle waits in the ``datapath`` queue, which holds the
three successors that can still be on their way, and ``insert_unit`` keeps a
copy of their hash ways that follows every later write. ``arc_ready`` is
registered and is low while three successors are outstanding, so the arc buffer
fills and the front end stops behind it.


Pipeline
========

The hit schedule below runs from the token-store read to the successor write.
An edge is a rising clk edge. The schedule holds whenever every access hits and
no queue holds earlier work, for the first token of a frame, the last token of
a bin and a lone token alike.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Work
   * - 0
     - Token index ready in ``token_reader`` and presented to the current bank.
   * - 1
     - Token store read.
   * - 2
     - Token word registered after the macro. Base subtracted, node address
       presented to a data bank and the tag macro.
   * - 3
     - Node access. Node word and tag read. The token enters the node queue.
   * - 4
     - Node word and tag registered, tag test. The node word passes the node
       queue to the arbiter, which presents the token's first pair access.
   * - 5
     - Pair access. Two arcs and the tag read. The node word enters the node
       queue.
   * - 6
     - Arcs and tag registered, tag test. The arc buffer is empty, so the first
       arc is offered to the back end. Cost plus weight, score address and hash
       set presented to the score bank and both hash ways.
   * - 7
     - Handshake of the first arc. Score and both hash ways read. The pair is
       written to the arc buffer, and the first arc leaves it.
   * - 8
     - Score and hash ways registered. Decision cycle: score added, beam test,
       tag compare in both ways with forwarding, action, record slot, bin
       push, replacement and best. Write data presented to the next bank and
       the hash write ports.
   * - 9
     - Successor written, bin registers updated.

The successor is written at edge 9, eight cycles after the token-store read.
A hit's expansion may take at most nine cycles from the token-store read to the
successor write.

A token of *k* arcs needs one node access and ceil(*k*/2) pair accesses, and
the back end takes *k* cycles for its arcs. For two or more arcs the accesses
take no more cycles than the arcs, and the node access of the next token is made
while the current token's arcs drain, so tokens of two or more arcs (three-arc
tokens included) expand at one arc per clock on hits. A token of one arc takes
two cycles. The sustained all-hit rate, counted as ARC_SUM over ARC_CYCLES, must
be at least 990 arcs per 1,000 cycles for frames of tokens of two or more arcs.


Word formats
============

The external memory holds 64-bit words at 24-bit word addresses.

Node word:

=========  ====================================================================
Bits       Field
=========  ====================================================================
[23:0]     Address of the first arc, even.
[39:24]    Arc count, 1 to 65,535.
[51:40]    Final weight, 0xFFF when the node is not final.
[63:52]    Zero.
=========  ====================================================================

Arc word:

=========  ====================================================================
Bits       Field
=========  ====================================================================
[23:0]     Destination node address.
[35:24]    Weight.
[47:36]    Input label, the senone index (0 to 4,095).
[63:48]    Output label, the word id (0 for none).
=========  ====================================================================

Token (one word of a token macro). A token index has 11 bits. Bit 10 selects the
macro of the bank (0 for X0, 1 for X1) and bits [9:0] the address.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[23:0]     Node address.
[39:24]    Cost.
[49:40]    Word link, a record slot.
[60:50]    Index of the next token in the bin list.
[61]       Word link valid.
[62]       The token has a hash entry.
[63]       Hash way of that entry.
=========  ====================================================================

Hash entry (one word of a hash way). The set of node *x* is
``x[9:0] XOR x[19:10]``. Set and tag together identify the node, because the
tag holds ``x[19:10]``.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[31]       Valid.
[30:17]    Node tag, ``x[23:10]``.
[16:6]     Token index.
[5:0]      Cost key.
=========  ====================================================================

Word-link record (one word of the record macro, at its slot):

=========  ====================================================================
Bits       Field
=========  ====================================================================
[15:0]     Word id.
[25:16]    Predecessor slot.
[26]       Predecessor valid.
[31:27]    Zero.
[47:32]    Frame number (low 16 bits).
[63:48]    Cost of the successor that wrote the record.
=========  ====================================================================

Cache. A line holds the four words at ``address & ~3``. The cache has 512 lines.

=========  ====================================================================
Address    Use
=========  ====================================================================
[23:11]    Tag (13 bits).
[10:2]     Line index.
[1]        Low bit of the bank address, which is ``{address[10:2], address[1]}``.
[0]        Data bank.
=========  ====================================================================

A tag entry (512 x 16) holds the valid bit in [15] and the tag in [12:0]. Bits
[14:13] are zero.

Scores. Senone *i* is in word ``i[11:2]`` of a score bank, in bits
``[16*i[1:0]+15 : 16*i[1:0]]``.


Search rules
============

This section is the reference. The reference model computes exactly these
steps, and the results of the chip must equal it for every frame, counter and
record.

Arithmetic and settings
-----------------------

Costs are 16-bit unsigned, and every addition saturates at 65,535 (written
*sat* below). N is ``DIST_ENTRIES``. The beam shift *s* is BEAM.SHIFT clipped to
6 to 16. The decay shift *K* is BEAM.DECAY_SHIFT (1 to 15), and 0 is taken as
1.

Frames
------

Frames are numbered from 0 after RST_N or ENGINE_RESET, and frame *f* uses one
full score bank S[0..4095]. The tokens of the current bank are held in 32 bin
lists, each with a head and a count. Before frame 0 the current bank is taken to
hold one token: node START_NODE, cost 0, word link invalid, in bin 0.

At the start of a frame:

* The base is the best cost of the current bank, which is BEST_COST of the
  previous frame. It is 0 for frame 0 and 0 when the current bank is empty.
  COST_BASE is increased by the base (32 bits, wrapping).
* L = min(65535, floor(2^27 / A)), where A is the number of arcs expanded in
  the previous frame. A is 0 for frame 0, which gives L = 65535.
* Every hash entry is made invalid, the next bank is emptied (total count 0,
  every bin empty), best and best-final are set to none, and the frame
  counters are cleared.

Subtracting the base keeps the costs of the best paths near zero however long
the utterance runs, and the host recovers an absolute cost as the register cost
plus COST_BASE.

Token order
-----------

Tokens are taken bin by bin from 0 to 31. In each bin the walk starts at the
head, follows ``next`` and takes exactly ``count`` tokens. A bin list is last
in, first out, so the token pushed last is read first.

Expansion
---------

For each token *t*, let c0 = t.cost - base and let *n* be the node word at
t.node.

* If n.final is not 0xFFF, fc = sat(c0 + n.final). If fc is below the cost of
  best-final (strictly, with none counting as infinite), best-final becomes
  {t.node, fc, t.link, t.link_valid}.
* For k = 0 to n.count - 1, the arc at n.first + k gives a successor with cost
  c = sat(sat(c0 + weight) + S[input label]), destination node, output label and
  inherited link w_in = {t.link, t.link_valid}. The arc count of the frame
  rises by one for each arc.

Every successor then goes through the following steps in order.

Beam test
---------

The threshold unit follows the adaptive pruning of *Optimization of Weighted
Finite State Transducer for Speech Recognition*, section IV.B, in fixed point.
Its state is a threshold index idx and a distribution table P[0..N-1] of 16-bit
shares. P[i] estimates the share of successors whose cost lies in the lowest
i + 1 of N equal steps of the beam, whose width is 2^s. The unit acts on every
successor:

1. q = floor(c * N / 2^s). A value of q of N or more lies outside the whole
   beam.
2. The successor passes when q <= idx.
3. share = P[idx], taken before this successor's update.
4. Every entry is updated. For each i in 0..N-1, if q <= i then
   P[i] = P[i] + ((65535 - P[i]) >> K), else P[i] = P[i] - (P[i] >> K).
5. The index steps. If share > L and idx > 0, idx falls by one. Otherwise, if
   share < L and idx < N - 1, idx rises by one.
6. A successor that did not pass is counted in PRUNED and goes no further.

The unit makes step 2 as c < ceil((idx + 1) * 2^s / N), which holds exactly
when q <= idx. The threshold depends only on idx and *s*, so the unit takes it
from a table of per-entry thresholds selected by the index and shift registers
and compares it with the cost.

The estimate of next-frame tokens is A * share / 2^16, and L is the share at
which that estimate equals the 2,048 tokens of a bank, so the beam narrows while
the estimate is above the capacity and widens while it is below.

RST_N, ENGINE_RESET and every write of BEAM set idx to BEAM.THRESHOLD_INIT
(clipped to N - 1) and P[i] to floor((i + 1) * 65535 / N). The state otherwise
persists from frame to frame.

Hash lookup
-----------

For a passing successor, key = c >> (s - 6), which is below 64 because q <= idx
< N implies c < 2^s. Its bin is key >> 1. The set and tag of the destination are
formed as in section Word formats, and both ways of the set are read. A way hits
when its entry is valid and its tag equals the destination's tag, and way 0 is
tested first.

Action
------

* On a hit with a key below the entry's key, the successor will merge into the
  token at the entry's index.
* On any other hit, MERGE_DROPPED counts the successor and nothing changes.
* On a miss with fewer than 2,048 tokens in the next bank, the successor will
  be pushed at index = count.
* On a miss with 2,048 tokens, victim maintenance runs, and the successor will
  then replace the victim if c is below the victim's cost. Otherwise
  DROPPED_FULL counts it and nothing else changes.

Victim maintenance keeps the victim at the head of the worst bin and in the bin
its cost belongs to. Let wb be the highest bin with a count above zero, V the
head of wb, and vb = (V.cost >> (s - 6)) >> 1. While vb < wb, V is moved to the
head of bin vb (head[wb] = V.next, count[wb] decreases, V.next = head[vb],
head[vb] = V, count[vb] increases), MOVED counts the move, and wb, V and vb are
formed again. A token has a better bin than its list only after a merge lowered
its cost. The moves stand even when the successor is dropped afterwards.

Word link
---------

If the action will write (merge, push or replace) and the output label is not
0, the successor needs a record. If every slot is live (section Word-link
records), the successor is dropped and counted in WLR_DROPPED, and nothing of
the action happens (victim moves already made stand). Otherwise a slot *r* is
allocated and the record {word = output label, predecessor = w_in, frame = f,
cost = c} is written there, and the successor's link w_out is *r*, valid. If
the output label is 0, w_out = w_in. In both cases, if the action writes and
w_out is valid, its slot is marked live in the map of the next bank.

Apply
-----

* Merge. The token at the entry's index takes cost c and link w_out, and its
  other fields stay. The entry's key becomes key. The token stays in its bin
  list. MERGED counts the merge.
* Push. Token[index] = {destination, c, w_out, next = head[bin], flags}, then
  head[bin] = index, count[bin] and the total count rise by one, and PUSHED
  counts the push. The first invalid way of the set, way 0 first, receives the
  entry {valid, tag, index, key} and the token's flags record the entry and its
  way. If neither way is free, SET_CONFLICTS counts the conflict and the token
  has no entry.
* Replace. head[wb] = V.next and count[wb] falls by one. If V has an entry, that
  entry (way V.way, in the set of V.node) is made invalid. The successor takes
  V's index and is pushed to its own bin as in a push, with the total count
  unchanged. Its hash entry goes to the lowest way of its set that is free after
  V's invalidation, excluding V.way when V's entry was in another set, because
  the single write port of that way is used to invalidate V in the same cycle.
  If no way qualifies, SET_CONFLICTS counts the conflict and the successor has
  no entry. REPLACED counts the replacement.
* Best. After a merge, push or replacement, if c is below the cost of best
  (strictly, with none counting as infinite), best becomes {destination, c,
  w_out}.

A token without a hash entry cannot be merged into, so a later successor for its
node becomes a separate token.

Frame end
---------

At the end of a frame the banks and the bin tables swap. BEST_NODE and
BEST_COST take best, or node 0, cost 65,535 and an invalid link when the new
current bank is empty (the base of the next frame is then 0). BEST_FINAL_NODE
and BEST_FINAL_COST take best-final, or valid 0, node 0, cost 65,535 and an
invalid link when there is none. A becomes the arc count of the frame, and
TOKEN_COUNT the total count. The liveness map of the bank that becomes the next
bank is cleared. FRAME_COUNT rises by one, the held score bank is released
(empty), and IRQ_STATUS.frame_done is set. The per-frame counters are latched
into their registers.

Every successor ends in exactly one counter, so ARC_SUM = PRUNED + MERGED +
MERGE_DROPPED + PUSHED + REPLACED + DROPPED_FULL + WLR_DROPPED, and TOKEN_COUNT =
PUSHED. SET_CONFLICTS and MOVED count events within those actions.

A frame whose current bank is empty still takes a score bank and runs with no
tokens. The search stays empty after that until ENGINE_RESET.


Word-link records
=================

The record macro has 1,024 slots. Each slot has a pending bit (written and not
yet drained by the host) and a live bit for each token bank (tokens of that bank
may link it). The three maps are register vectors. A counter keeps the number
of slots live in either bank. It rises in the cycle in which a slot first
becomes live in either bank, and at the swap it takes the count of the map that
becomes the current one, so the all-live test reads a single flop. Live bits are
only set during a frame and only cleared at the swap, so they may cover tokens
that were later merged over or replaced.

The allocation pointer wp is 0 after RST_N and ENGINE_RESET. When every slot is
live in either bank, the successor is dropped as described above. Otherwise the
allocator looks at the slot at wp:

* A slot live in either bank is skipped, and wp advances by one.
* A pending slot that is not live stops the back end until the host drains it
  (STATUS.record_stall is 1 meanwhile).
* A slot neither live nor pending is taken, and wp becomes the next slot
  (modulo 1,024).

The slot of every record is therefore fixed by the successor order alone. The
host drains records in the order they were written, and a slot is rewritten only
after it has been drained and while no token links it, so a live token's link
always names its own record. A stop for a pending slot always ends, because the
host can drain it. Without the all-live drop the search would wait for good once
live links held every slot, because the links of the current bank are only
released at the swap.

The readout follows the oldest pending slot. After a pop the head moves within
its group of 16 slots in one cycle, and to any other group in two, through a
search of the 64 group flags over the whole ring that starts after the head's
group. The record reaches WLR_WORD and WLR_INFO at most seven clk cycles after
the pop, and a record stored into the head slot is loaded as it is stored. A
read of the record macro for the readout needs a cycle without a store, so when
a store is due the allocator holds the free slot back for one cycle, which can
cost the engine that cycle. At the fastest SPI timing the next transaction's
first read is sampled 32 clk cycles after the pop.


Frame sequencing
================

``engine_ctrl`` runs the frames through these states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Work and exit
   * - IDLE
     - Waits for CTRL.RUN, a full score bank and no reset in progress, then
       takes the older full bank (it becomes held) and starts the frame.
   * - SWEEP
     - 1,024 cycles. Both hash write ports clear every set, the threshold unit
       computes L with a serial divider, and the next bin table is cleared.
   * - EXPAND
     - ``token_reader`` walks the bins, ``arc_fetch`` expands and the back end
       inserts.
   * - DRAIN
     - Every arc has been issued. Waits until the back end is idle.
   * - SWAP
     - One cycle. Frame end as in section Search rules, then IDLE.

Clearing CTRL.RUN lets the frame in progress finish and stops the next one from
starting.


Resets
======

RST_N is asserted asynchronously and released through a two-flop synchronizer
(``bagley_reset_sync``) in each of the clk, rck and sck domains. RCK and SCK run
whenever RST_N is high, so those releases complete. The sclk logic has no
synchronizer because SCLK runs only during a transaction. Its framing is cleared
asynchronously while RST_N is low or CS_N is high, and it leaves reset when CS_N
falls, timed as a recovery check against the first rising SCLK edge. Each domain
can also be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - RST_N
     - Every register takes its reset value, the SPI framing is idle and the
       memory port is idle with CMD at 0. The external memory must be reset
       with the chip, abandoning a partial request and any beats it still owes.
       After the release the tag sweep runs (512 cycles) and STATUS shows the
       engine reset until it ends.
   * - CTRL.ENGINE_RESET
     - The search stops at once. The pipeline, the bin tables, the threshold
       state (to its initial value), the word-link state (every record
       discarded, wp = 0, both maps cleared), the engine counters, FRAME_COUNT,
       COST_BASE, BEST_* and CACHE_MISSES are cleared, and frame 0 is pending
       again. The tags are swept invalid (512 cycles). The memory port finishes
       a CMD burst in progress and discards the beats still owed on an
       outstanding line before it accepts a new request. The held score bank is
       released (empty), while full banks stay full. STATUS.engine_reset stays
       1 until all of this is done. CTRL.RUN, BEAM, START_NODE, IRQ_ENABLE and
       IRQ_STATUS keep their values.
   * - CTRL.SCORE_RESET
     - The sck domain is reset through its synchronizer, together with the clk
       side of the score FIFO and ``score_writer``. The bank being filled and
       any full bank not yet taken become empty, and the next frame goes to
       bank 0 if both banks are empty. The held bank stays held until its frame
       ends. SCORE_DROPPED is cleared. SD beats are ignored until the sck side
       has left reset, and STATUS.score_reset stays 1 until then.
   * - CS_N high
     - The SPI bit counter and shift register return to idle. A completed write
       (address, data and request toggle) sits in holding flops that only
       RST_N resets, so CS_N rising right after the last bit does not lose it.

No port accepts a transfer while the logic behind it is in reset. SD beats, DQ
beats and SPI commands are then ignored. An access in the first cycle after a
reset ends is served normally. The outcome of a reset in mid-traffic at each
port is given in *Bagley-ASR interface*, section Resets at the ports.


Scan and test
=============

The chip has two modes, functional (TEST_MODE and SCAN_EN low) and scan shift
(both high). Every flop is a scan flop, stitched after placement into four
chains from SCAN_IN[i] to SCAN_OUT[i]. The SCAN_OUT outputs are tied low in the
RTL. The stitching puts a two-input AND (``sg13g2_and2_1``, sized by the
placement's repair) between each chain's last element and its SCAN_OUT pad, with
TEST_MODE on its other input, so SCAN_OUT is 0 in functional mode, as in the
RTL. TEST_MODE gates the outputs rather than SCAN_EN because it stays high
through shift and capture, so the captured bit shows at SCAN_OUT before the
first shift edge. The chains shift at 20 MHz (50 ns) on CLK_IN and are balanced
in length.

In TEST_MODE the rck, sck and sclk trees are driven by clk through
``bagley_test_clock_mux`` (the kit's ``sg13g2_mux2_2``), which takes clk from a
tap of the clk tree near its own domain. The trees behind the muxes are small
and arrive earlier than the main tree, so the chains are ordered by domain and a
lockup latch (``sg13g2_dllrq_1``) is placed at every change of domain.
Falling-edge flops (the MISO launch flop) stand at the head of their chain. The
clock gates take SCAN_EN as their test enable, so every gated clock runs during
shift. ``bagley_reset_sync`` passes RST_N straight through in TEST_MODE, so the
reset is controlled from the pin. The bypass is a kit mux (``sg13g2_mux2_2``)
after the two synchronizer flops, so that synthesis cannot merge RST_N into the
reset logic behind the synchronizer. During shift RST_N must be high and CS_N low,
which keeps the asynchronous clears inactive.

The macros are not in the chains. Their read data flops are.

In shift the AND adds about 0.4 ns to the path from the chain end to the pad,
which has 40 ns of the 50 ns period since the tester strobes the outputs 10 ns
before the next edge. In functional mode the scan outputs have no timing path.


Floorplan
=========

Core and die
------------

The core is square at 52% utilization, taken as standard-cell area plus macro
area over the core area less the keep-out. The macro areas come from the kit's
LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 28 8 24

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 9
     - 2,375,515
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - 2
     - 528,335
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 1
     - 45,309
   * - Total
     -
     - 12
     - 2,949,159

The synthesized netlist holds 997,196 um2 of standard cells, with every flop
counted at the size of its scan flop. The core is sized for that area plus
11.5% for the clock tree, repair and hold buffers that the routed layout holds,
1,111,874 um2, so the core area is (2.949 + 1.112) / 0.52 + 0.09 = 7.900 mm2,
where 0.09 mm2 is the keep-out. Its side of 2,810.7 um is rounded to the grid
common to the cell sites and rows (30.24 um), which gives a core of 2,812.32 um
square. The routed layout of release 1.1 (run 16) held 52.11% utilization. The
outline is frozen, so release 1.3, with about 4% more cell area, keeps that core
and holds 52.68% (run 23, and run 29o on the layout with the supply feeds as bars).

The core lies 362.88 um inside the die edge on each side. The pads stand 140 um
inside the edge and are 180 um deep, and the rest, rounded up to the grid, holds
the core ring and the pad connections. The die is 3,538.08 um square. Between
the corner cells each side is 2,898.08 um long and holds 18 pads of 80 um, with
fillers between them.

The process monitor keep-out is 300 x 300 um in the core's northeast corner,
from 2,875.20 to 3,175.20 um in both x and y. It is empty on every layer and
holds no row, cell, macro, wire, via, grid strap or fill. The grid's straps stop
at its edge, and the cell rows end 1 um short of it, because a cell's well and
implant reach past its outline. The monitor takes its supplies from the core
ring, which runs along the keep-out's north and east sides.

Pads
----

Each side carries 12 signal pads and 6 supply pads. North and south have 2 VDD,
2 VSS, 1 IOVDD and 1 IOVSS, and east and west have 1 VDD, 1 VSS, 2 IOVDD and 2
IOVSS, so every side has at least one pad of each kind. The memory port is on
the west and south sides, the score port and SPI on the east side, and clock,
reset and test on the north side beside the keep-out. The signal order is given
in *Bagley-ASR interface*, section Pins. Corner and filler pads are added by
the flow.

The kit's LEF gives the inputs of the output pads (``sg13g2_IOPadOut30mA`` and
``sg13g2_IOPadTriOut30mA``) no antenna gate area, so neither the router's
antenna repair nor the sign-off's antenna check sees them. The flow therefore
places an antenna diode (``sg13g2_antennanp``) at the core edge in front of the
data input of each output pad and of the enable input of the MISO pad, 13
diodes in all. The GDS is judged for these pins by a strict copy of the kit's
antenna deck (``make check-antenna``).

Macro rows
----------

The macros stand in four rows with every pin edge facing the logic. The kit
macros have their pins on the bottom edge, so the north rows are placed as
drawn (R0) and the south rows mirrored about the horizontal axis (MX).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Row
     - Pins
     - Macros
   * - North outer
     - down
     - Scores 0 and 1, toward the east and ending west of the keep-out.
   * - North inner
     - down
     - Token bank A0, hash way 0, token bank A1.
   * - Central band
     -
     - Pipeline logic, threshold unit, register file, word-link store.
   * - South inner
     - up
     - Token bank B0, hash way 1, token bank B1.
   * - South outer
     - up
     - Cache data 0 and 1 and the tags, from the southwest corner.

The word-link store stands at the east end of the band, turned so that its pins
face west (R270). The memory port logic lies in the southwest corner between the
pads and the cache, the SPI and score logic beside the east pads, and the reset
and test logic beside the north pads. The channels between outer and inner rows
hold the read data flops of the outer macros.

The four rows take 2 x 336.46 + 2 x 385.37 = 1,444 um of the 2,812 um core
height, which leaves about 1,370 um for the band and the two channels. Over a
macro only Metal5 (horizontal) is free for signals, so no wire crosses a macro
row from north to south. The inner rows are 784.48 + 685.49 + 784.48 = 2,254 um
wide and leave two vertical channels of 60 to 80 um between their macros, below
the pin centres of the outer macros, with the rest of the width at the row
ends. Those channels carry the score and cache read data to the band.

Power
-----

The core ring is on TopMetal1 and TopMetal2 and is fed by the six VDD and six
VSS pads. TopMetal1 straps run north to south and TopMetal2 straps east to west
over the core, Metal5 straps cross the Metal4 supply pins of every SRAM and the
logic rows, and Metal1 follows the cell rows. Every strap and rail stops at the
edge of the keep-out. Where the ring does not reach a supply pad by itself, the
core straps in front of the pad are extended into its supply bus. A VDD pad on
the north or south side joins the ring's outer loop on TopMetal2 through bars of
at most 20 um, 5 um apart, since the kit asks for a slit in any TopMetal2 wider
than 30 um. Static IR drop is at most 3% of 1.2 V on each rail, fed at the point
10 um inside each supply pad on the strap or bar that enters it nearest the
pad's middle, and the grid stays within the DC
electromigration limits of the technology LEF. The I/O supplies IOVDD and IOVSS
run only in the pad ring and have their ports on the bond pins of their pads.

Signals route on Metal1 to Metal5 only. Each signal port stands on the Metal5
shape of its pad's pin, the highest signal layer, which the pad's own stack
joins to its bond opening on TopMetal2.

The GDS holds the kit's seal ring and the fill. Activ and GatPoly fill stand
only where no cell, macro or pad stands, and metal fill keeps 0.45 um from
every wire and from other fill on its layer, and off the memories (Metal1 to
Metal4) and pads. Nothing is filled
over the keep-out on any layer.


Clock tree
==========

CLK_IN enters on the north side, directly above the keep-out. A trunk of sized
buffers runs from the pad down the west side of the keep-out, 25 um clear of
it, to the channel above the north inner row, along that channel to the eastern
inner channel, down it to the middle of the band and west to the middle of the
core. There it feeds an H-tree that reaches the four macro rows and the
channels. The tree stays off the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Budget
     - Value
   * - Insertion, CLK_IN pad to every flop and SRAM clock pin
     - at most 3.5 ns at each corner
   * - Spread of arrival over all of them (skew)
     - at most 0.6 ns at each corner
   * - SRAM clock pins (14, both ports of the two-port macros)
     - scheduled about 0.15 ns ahead of the mean flop arrival, within the
       spread
   * - CLK_IN pad (sg13g2_IOPadIn, rising, slow)
     - 0.13 ns of the insertion

CK_OUT is clk inverted by ``bagley_clock_invert`` (the kit's ``sg13g2_inv_4``),
which hangs on the clock net of the CMD flops, so its insertion is theirs. CMD
is launched on the rising edge of clk, so the rising edge of CK_OUT falls in the
middle of the CMD window. CK_OUT leaves on lead 1 of the package, the
northernmost pad of the west side, next to CMD[4]. CMD and CK_OUT use the same
pad at the same load, so the pad delays cancel except for the 0.2 ns between the
pad's rising and falling delay. Every nanosecond of insertion by which the CMD
flops trail the inverter is lost from the CMD setup margin.

The test clock muxes take clk from taps near the rck, sck and sclk logic
(section Scan and test).

Each SRAM clock pin has a buffer of its own, fed from the point of its branch
that brings the pin nearest to 0.15 ns ahead of the mean flop arrival. The lead
gives the read path that much more time and takes as much from the paths into
the macro, and 0.15 ns balances the two. On the routed design, a pin that leads
the latest clk flop by more than 0.47 ns gets a weaker buffer. That threshold
keeps 0.1 ns of the 0.6 ns spread in hand and 30 ps for extraction. Where a
weaker buffer would slow the pin's edge past 0.5 ns (the macros allow 0.595 ns
at the slow corner), the buffer is kept and a delay cell goes ahead of it
instead.

Up to run 8 the SRAM clock pins were scheduled 0.3 ns ahead of the flops, which
took 0.27 ns more from the paths into the macros than the read paths needed, and
put the spread at 0.567 ns. The figures below are those of the final layout of
release 1.3, from the SRAM clock-pin report and the sign-off run 23. On the
layout with the supply feeds as bars, the insertion, spread, hold cells and
setup slack are the same (runs 29 and 29o); its other rows were not compared.

Each clock gate is a node of the tree. The placement puts the gate beside its
registers, and the tree builder hangs the leaf buffers below it, so the gated
registers are balanced against every other flop and SRAM clock pin.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Routed clock tree (run 23)
     - Value
   * - Insertion, slow / fast
     - 3.060 ns / 1.193 ns
   * - Spread of arrival (skew), slow / fast
     - 0.391 ns / 0.157 ns
   * - SRAM clock pin arrival, slow / fast
     - 2.670 to 2.834 ns / 1.036 to 1.109 ns
   * - SRAM clock pin lead over the mean clk flop, slow
     - 0.09 to 0.26 ns
   * - Worst hold slack into the SRAMs, slow / fast
     - +0.240 ns / +0.104 ns
   * - Hold delay cells
     - 886, 0.85% of standard-cell area
   * - Clock gates, of them added for power
     - 90, 41
   * - Lead of a new gate's clock pin over its registers, slow
     - 0.54 to 0.81 ns
   * - Worst setup slack, slow, mode func
     - +0.919 ns
   * - Worst hold slack, both modes
     - +0.099 ns


Margins
=======

The figures below are read from the kit's Liberty at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C for cells and pads, -55 C for the
SRAMs), at 0.1 ns input transition. The SRAM figures rest on the kit's Liberty
models of the macros and are estimates until checked against the routed
database.

SRAM read
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock to output, 5 fF load
     - 1024x64
     - 2P 1024x32
     - 512x16
   * - Slow
     - 7.33 ns
     - 7.46 ns
     - 6.30 ns
   * - Fast
     - 2.69 ns
     - 2.74 ns
     - 2.31 ns

Read data is registered in the first flop after the macro. With the 5% late
derate the two-port macro's 7.46 ns becomes 7.83 ns, and after the capture
flop's setup (0.21 ns) and the uncertainty (0.3 ns) 1.66 ns of the cycle remain
for the read data route and the derate on the clock paths. The 1024x64 macro
leaves 1.80 ns and the tag macro 2.88 ns. The 0.15 ns lead of the SRAM clock
pins adds that much to each. Any logic between a macro and its flop would
consume this margin, which is why there is none. The lead costs the SRAM input
paths 0.15 ns of setup, which they can spare because the macros' input setup
times are small or negative.

Clock gate enables
------------------

A gate's latch must hold its enable before the clock edge reaches the gate,
which leads the gated registers by the gate's own delay and the leaf stage
below it, 0.54 to 0.81 ns at the slow corner in the routed layout. Because the
two clock paths part high in the tree, the OCV derate applies to most of the
insertion. Every enable of the gates added for power is therefore a register or
a small decode of registers, and the worst of their setup slacks at the gate is
+2.77 ns at the slow corner (run 23, the layout tool's clock report). An enable taken from the insert stage's
commit decision would instead arrive late in the cycle, which is why the record
data register and the live-slot counters stay on the free clock.

SRAM hold
---------

The macros' input hold requirement is 0.99 ns for data and 0.85 ns for address
at the slow corner, and about 0.37 ns and 0.34 ns at the fast corner. A
launching flop's clock-to-output is 0.31 ns at slow after derating. A path with
no logic, with the macro clocked 0.15 ns early, therefore has a hold slack of
0.31 + 0.15 - 0.99 - 0.05 = -0.58 ns on data and -0.44 ns on address at the slow
corner. No schedule within the 0.6 ns spread covers that, so a macro input whose
path lacks that much delay gets a delay cell (``sg13g2_dlygate4sd3_1``,
16.33 um2, 0.60 ns at slow and 0.28 ns at fast after derating), which brings the
data slack to +0.02 ns at slow. A launching flop at the early end of the spread
loses part of the lead, and such a pin can need a second cell. At the fast
corner the lead is about 0.06 ns, and the repair adds a cell wherever a macro
input is short of 0.1 ns of hold there. Hold is repaired after the clock tree only where a path
needs it, and the count of hold cells is given in section Clock tree. A cell on
every macro address, data and enable input bounds the count.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Inputs with a delay cell
     - Per macro
     - Macros
     - Pins
   * - 1024x64 (address, data, MEN, WEN, REN)
     - 77
     - 9
     - 693
   * - 2P 1024x32 (read port 12, write port 44)
     - 56
     - 2
     - 112
   * - 512x16 (address, data, MEN, WEN, REN)
     - 28
     - 1
     - 28
   * - Total
     -
     -
     - 833

833 cells take 13,600 um2, 1.4% of the 997,196 um2 of synthesized cells,
against the limit of hold cells under 8% of standard-cell area (about 4,900
cells). The token store masks add at most 256 pins (1.8% in all), and a second
cell on every pin would still stay under 4%. The other bit masks are tied.

Pads
----

Every output pad is a 30 mA pad (MISO the tri-state one). The board loads every
output with 10 pF and MISO with 9.5 pF at most. These loads are beyond the
max_capacitance of every output pad at the slow corner (0.66, 2.10 and 2.63 pF
for the 4, 16 and 30 mA output pads, 0.70 pF for the 30 mA tri-state pad), but
they lie within the delay tables of the 30 mA pads, which reach 30 pF for the
output pad and end at 10 pF for the tri-state pad. That end includes the
tri-state pad's own pin of 0.34 pF, which is why MISO's load is held to 9.5 pF.
The sign-off configuration lists each output PAD pin with that reason.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pad delay at 10 pF (rise / fall)
     - Slow
     - Fast
   * - sg13g2_IOPadOut30mA
     - 4.11 / 3.91 ns
     - 1.83 / 1.46 ns
   * - sg13g2_IOPadTriOut30mA
     - 4.24 / 4.08 ns
     - 1.88 / 1.53 ns

The margins left at each port after these pad delays, and the placement of the
CK_OUT inverter that the CMD window needs, are derived in *Port and memory
timing budget*.
