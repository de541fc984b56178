====================
Bagley-ASR interface
====================

Bagley-ASR has three external partners. A host microcontroller loads the senone
scores over the score port and controls the search through the registers over
SPI, and it is interrupted by IRQ at the end of every frame. An external
read-only memory holds the transducer and returns four-word lines on request
over the memory port. A tester uses the scan pins. This document gives
everything seen at the pins and registers. The search rules that produce the
register values are in *Bagley-ASR specification*, section Search rules.


Operation
=========

After RST_N the host waits until STATUS.engine_reset is 0, writes BEAM,
START_NODE and IRQ_ENABLE, and sets CTRL.RUN. It then sends score frames
whenever a score bank is empty. The engine runs one frame for each full bank,
oldest first, and sets IRQ_STATUS.frame_done at the end of each. The host then
reads the frame's results (BEST_*, TOKEN_COUNT, the counters), drains the
word-link records, clears the interrupt and sends further frames. Frame 0 starts
from the single token at START_NODE.


Pins
====

Every pin goes through a pad of the kit's IO library. Inputs use
``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut30mA``, and MISO uses
``sg13g2_IOPadTriOut30mA`` with its enable driven from CS_N (driven while CS_N
is low). Each side has 18 pads, 12 signals in the order below and 6 supplies
spread among them, and the ordered pad list of the hand-off gives the position
of every pad. Bus bits run from the highest bit in the stated direction. Pad
instances are named ``u_pad_<PIN>`` (``u_pad_DQ_3`` for a bus bit) and
``u_pad_vdd_0`` to ``u_pad_vdd_5``, with ``vss``, ``iovdd`` and ``iovss``
likewise.

North side, from the keep-out at the northeast corner westward, with 2 VDD,
2 VSS, 1 IOVDD and 1 IOVSS:

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - Pin
     - Dir
     - Pad
     - Function
   * - CLK_IN
     - in
     - In
     - Core clock, 100 MHz (20 MHz in scan shift).
   * - RST_N
     - in
     - In
     - Chip reset, active low, asserted asynchronously.
   * - TEST_MODE
     - in
     - In
     - 1 selects the test clocks and bypasses the reset synchronizers.
   * - SCAN_EN
     - in
     - In
     - 1 shifts the scan chains and opens every clock gate.
   * - SCAN_IN[3:0]
     - in
     - In
     - Scan chain inputs.
   * - SCAN_OUT[3:0]
     - out
     - Out30mA
     - Scan chain outputs, 0 while TEST_MODE is low.

East side, from north to south, with 1 VDD, 1 VSS, 2 IOVDD and 2 IOVSS:

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - Pin
     - Dir
     - Pad
     - Function
   * - SCK
     - in
     - In
     - Score port clock, 50 MHz.
   * - SD[3:0]
     - in
     - In
     - Score nibble.
   * - SD_VALID
     - in
     - In
     - Marks a beat.
   * - SD_START
     - in
     - In
     - Marks the first beat of a frame.
   * - SCLK
     - in
     - In
     - SPI clock, 25 MHz at most.
   * - CS_N
     - in
     - In
     - SPI select, active low.
   * - MOSI
     - in
     - In
     - SPI data to the chip.
   * - MISO
     - out
     - TriOut30mA
     - SPI data from the chip, high impedance while CS_N is high.
   * - IRQ
     - out
     - Out30mA
     - Interrupt, active high level.

West side, from north to south, with 1 VDD, 1 VSS, 2 IOVDD and 2 IOVSS:

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - Pin
     - Dir
     - Pad
     - Function
   * - CK_OUT
     - out
     - Out30mA
     - Memory clock, clk inverted.
   * - CMD[4:0]
     - out
     - Out30mA
     - Request beat. CMD[4] marks a beat, CMD[3:0] carries a nibble.
   * - RCK
     - in
     - In
     - Return clock from the memory, 100 MHz.
   * - DQ_VALID
     - in
     - In
     - Marks a return beat.
   * - DQ[15:12]
     - in
     - In
     - Return data, high bits.

South side, from west to east, with 2 VDD, 2 VSS, 1 IOVDD and 1 IOVSS:

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - Pin
     - Dir
     - Pad
     - Function
   * - DQ[11:0]
     - in
     - In
     - Return data, low bits.

In functional use TEST_MODE and SCAN_EN are held low and SCAN_IN is ignored.
SCAN_OUT is 0 whenever TEST_MODE is low, from power-up on, and follows the last
element of each chain while TEST_MODE is high. In release 1.1 SCAN_OUT followed
the chains in functional use too.


Port timing
===========

Times are at the pins. The board loads every output with 10 pF, except MISO,
which it must load with 9.5 pF at most. The kit characterizes its tri-state
pads to 10 pF, and that figure includes the pad's own pin of 0.34 pF.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pins
     - Requirement
   * - CMD[4:0]
     - 2.5 ns setup and 1.0 ns hold to the rising edge of CK_OUT.
   * - DQ[15:0], DQ_VALID
     - Change 1.0 to 4.5 ns after RCK rises. Captured on the next rising edge
       of RCK.
   * - SD[3:0], SD_VALID, SD_START
     - Change 2 to 9 ns after SCK rises. Captured on the next rising edge of
       SCK.
   * - MOSI, CS_N
     - Change 0 to 10 ns after SCLK falls. Captured on the rising edge of
       SCLK.
   * - MISO
     - Launched on the falling edge of SCLK, valid 12 ns after it.
   * - IRQ
     - Level output from a clk flop, settled within one clk period.
   * - Scan pins in shift
     - Inputs change at most 10 ns after the rising edge of CLK_IN, outputs
       are strobed 10 ns before the next one.
   * - RST_N, TEST_MODE, SCAN_EN
     - Asynchronous or static, with no timing requirement. TEST_MODE and
       SCAN_EN are held for the whole of a mode.


Memory port
===========

The chip reads 64-bit words from the external memory in lines of four words.
The line at line address *a* (the word address shifted right by two) holds the
words 4a to 4a + 3.

Request
-------

A request is six consecutive beats. CMD is launched on the rising edge of clk
and the memory samples it on the rising edge of CK_OUT, half a period later. In
each beat CMD[4] is 1 and CMD[3:0] carries one nibble of a 24-bit field whose
top two bits are 0 and whose low 22 bits are the line address, most significant
nibble first.

======  ========  ==================
Beat    CMD[4]    CMD[3:0]
======  ========  ==================
0       1         {0, 0, a[21:20]}
1       1         a[19:16]
2       1         a[15:12]
3       1         a[11:8]
4       1         a[7:4]
5       1         a[3:0]
======  ========  ==================

CMD is 0 whenever no request is being sent. At most one request is outstanding.
A new request starts only after every beat of the previous line has been
received, so CMD is 0 for at least one beat between requests.

Line
----

The memory returns the line as 16 beats, each a rising edge of RCK with DQ_VALID
high. Beat *j* carries bits [16k + 15 : 16k] of word *j* / 4 of the line, with
k = *j* mod 4, so word 0 comes first and each word's low halfword first. The
first beat may follow the last CMD beat after any number of RCK cycles, and
DQ_VALID may be low between beats. DQ is ignored while DQ_VALID is low and
whenever no line is owed.

Resets
------

The external memory must be reset together with the chip. While RST_N is low it
abandons a partial request and every beat it still owes, and after RST_N rises
it sends no beat of an earlier request. CMD is 0 from the assertion of RST_N.
Without this rule a memory that counts beats would take the next request's first
nibbles as the rest of a cut request, and a late line would be filed as the
first new one.

On ENGINE_RESET the chip finishes a CMD burst in progress, so the memory never
sees a cut request, and it receives and discards the beats still owed on an
outstanding line before it sends a new request. The memory must therefore
always complete a line it has been asked for.


Score port
==========

A beat is a rising edge of SCK with SD_VALID high. SD_START is read only in a
beat. Four beats make a score, least significant nibble first, and a frame is
4,096 scores in senone order (16,384 beats). Beat *b* of a frame carries bits
[4m + 3 : 4m] of score *b* / 4, with m = *b* mod 4. Scores 4k to 4k + 3 form
one 64-bit bank word, score 4k in bits [15:0]. SD_VALID may be low between
beats, and the port takes beats at the full SCK rate with no flow control.

* SD_START marks the first beat of a frame. Beats before the first SD_START
  after a reset, and beats after the end of a frame up to the next SD_START,
  are ignored.
* A frame goes to an empty bank. If both banks are empty it goes to bank 0
  after RST_N or SCORE_RESET and otherwise to the bank not filled last. The
  bank is filling until its last word is written, and then full.
* A frame whose first beat finds no empty bank is discarded whole.
  SCORE_DROPPED rises by one and IRQ_STATUS.score_dropped is set. The next
  SD_START begins a new frame and is tested again.
* SD_START in the middle of a frame restarts the frame in the same bank. The
  partial data is discarded.
* The engine takes the older of two full banks. A held bank is released
  (empty) at the end of its frame or by ENGINE_RESET.

The bank states are visible in STATUS. The host should start a frame only when
it knows a bank to be empty, either from STATUS or by counting frame_done
interrupts against the frames it has sent.


SPI
===

SPI runs in mode 0 (SCLK low when idle, data sampled on the rising edge and
changed on the falling edge), most significant bit first, with one command for
each period of CS_N low. CS_N must fall at least half an SCLK period before the
first rising edge and must stay high for at least one SCLK period between
transactions. The host releases RST_N before it first lowers CS_N.

The first byte is the command. Bit 7 is 1 for a read and 0 for a write, and bits
[6:0] are the register address.

* Write. The 32 data bits follow on rising edges 9 to 40. The holding flops take
  the address and data at the 40th rising edge, and the register is written in
  clk a few cycles later. CS_N may rise at once after the 40th edge. A
  transaction that ends before the 40th edge writes nothing.
* Read. Rising edges 9 to 16 are dummy clocks, which cover the hand-over from
  sclk to clk and back. The register value is taken whole in one clk cycle
  shortly after the 8th rising edge. Data bit 31 is launched on the falling
  edge after the 16th rising edge and bit 0 after the 47th, so the host samples
  them on rising edges 17 to 48. Reads have no side effects.

MISO is driven only while CS_N is low, and is 0 outside the 32 data bits of a
read. Edges after the 40th of a write or the 48th of a read are ignored until
CS_N rises.


Registers
=========

Registers are 32 bits wide at word addresses 0x00 to 0x7F. Unlisted addresses
read 0 and ignore writes, and unused bits read 0. WLR_POP reads 0. N is ``DIST_ENTRIES`` (16 in
this build), and the reset values depend on it where noted. The last column
gives the outcome of ENGINE_RESET. "Cleared" means the register returns to its
RST_N value.

.. list-table::
   :header-rows: 1
   :widths: 7 17 8 15 53

   * - Addr
     - Name
     - Access
     - RST_N value
     - Content and ENGINE_RESET
   * - 0x00
     - ID
     - RO
     - 0x42414731
     - Identifier ("BAG1").
   * - 0x01
     - CTRL
     - RW
     - 0x00000000
     - Fields below. RUN is kept.
   * - 0x02
     - STATUS
     - RO
     - 0x00000102
     - Fields below. Reads 0x00000100 once the tag sweep after RST_N is done.
   * - 0x03
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - Fields below. Kept.
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - Same bits as IRQ_STATUS. Kept.
   * - 0x05
     - START_NODE
     - RW
     - 0x00000000
     - [23:0] node of the start token. Kept.
   * - 0x06
     - BEAM
     - RW
     - 0x000010CC
     - Fields below (THRESHOLD_INIT resets to N/2). Kept.
   * - 0x07
     - FRAME_COUNT
     - RO
     - 0x00000000
     - [15:0] frames completed, wrapping. Cleared.
   * - 0x08
     - BEST_NODE
     - RO
     - 0x00000000
     - [23:0] node of the best write of the last frame. Cleared.
   * - 0x09
     - BEST_COST
     - RO
     - 0x00000000
     - [15:0] cost, [25:16] word link, [26] link valid. Cleared.
   * - 0x0A
     - COST_BASE
     - RO
     - 0x00000000
     - Sum of the bases subtracted so far, wrapping. Cleared.
   * - 0x0B
     - TOKEN_COUNT
     - RO
     - 0x00000000
     - [11:0] tokens in the current bank. Cleared.
   * - 0x0C
     - ARC_SUM
     - RO
     - 0x00000000
     - Arcs expanded in the last frame. Cleared.
   * - 0x0D
     - THRESHOLD
     - RO
     - 0xFFFF0008
     - [5:0] idx now, [31:16] L. Reset idx is THRESHOLD_INIT clipped to N - 1.
       Back to the reset value.
   * - 0x0E
     - BEST_FINAL_NODE
     - RO
     - 0x00000000
     - [23:0] node, [31] valid. Cleared.
   * - 0x0F
     - BEST_FINAL_COST
     - RO
     - 0x0000FFFF
     - As BEST_COST. Cleared.
   * - 0x10
     - PRUNED
     - RO
     - 0x00000000
     - Successors outside the beam in the last frame. Cleared.
   * - 0x11
     - MERGED
     - RO
     - 0x00000000
     - Merges in the last frame. Cleared.
   * - 0x12
     - MERGE_DROPPED
     - RO
     - 0x00000000
     - Hits without improvement in the last frame. Cleared.
   * - 0x13
     - PUSHED
     - RO
     - 0x00000000
     - Pushes in the last frame. Cleared.
   * - 0x14
     - REPLACED
     - RO
     - 0x00000000
     - Replacements in the last frame. Cleared.
   * - 0x15
     - DROPPED_FULL
     - RO
     - 0x00000000
     - Misses dropped against the victim in the last frame. Cleared.
   * - 0x16
     - SET_CONFLICTS
     - RO
     - 0x00000000
     - Tokens filed without a hash entry in the last frame. Cleared.
   * - 0x17
     - MOVED
     - RO
     - 0x00000000
     - Victim moves in the last frame. Cleared.
   * - 0x18
     - WLR_DROPPED
     - RO
     - 0x00000000
     - Successors dropped with every record slot live. Cleared.
   * - 0x19
     - SCORE_DROPPED
     - RO
     - 0x00000000
     - Score frames discarded since RST_N or SCORE_RESET. Kept.
   * - 0x1A
     - CACHE_MISSES
     - RO
     - 0x00000000
     - Cache misses since RST_N or ENGINE_RESET, counting live. Cleared.
   * - 0x1B
     - ARC_CYCLES
     - RO
     - 0x00000000
     - Cycles from the first to the last arc issue of the last frame, both
       included (0 without arcs). Cleared.
   * - 0x1C
     - DIST_SHARE
     - RO
     - 0x00008FFF
     - [15:0] P[idx] now. The reset value is floor((idx + 1) * 65535 / N).
       Back to the reset value.
   * - 0x20
     - WLR_COUNT
     - RO
     - 0x00000000
     - [10:0] pending records. Cleared.
   * - 0x21
     - WLR_HEAD
     - RO
     - not specified
     - [9:0] slot of the oldest pending record.
   * - 0x22
     - WLR_WORD
     - RO
     - not specified
     - Bits [31:0] of the oldest pending record.
   * - 0x23
     - WLR_INFO
     - RO
     - not specified
     - Bits [63:32] of the oldest pending record.
   * - 0x24
     - WLR_POP
     - WO
     - 0x00000000
     - Any write drains the oldest pending record.

BEST_NODE, BEST_COST, TOKEN_COUNT, ARC_SUM, BEST_FINAL_NODE, BEST_FINAL_COST,
the counters PRUNED to WLR_DROPPED and ARC_CYCLES are latched at the end of each
frame and hold the values of the last completed frame while the next one runs. COST_BASE changes at the start of each frame and
FRAME_COUNT at its end. The 32-bit counters wrap. When WLR_COUNT is 0 the values
of WLR_HEAD, WLR_WORD and WLR_INFO are not specified.

CTRL (0x01):

======  ==============  ======  ===============================================
Bits    Field           Reset   Meaning
======  ==============  ======  ===============================================
[0]     RUN             0       1 lets frames start.
[1]     ENGINE_RESET    0       Writing 1 starts an engine reset. Reads 0.
[2]     SCORE_RESET     0       Writing 1 starts a score reset. Reads 0.
======  ==============  ======  ===============================================

Every write of CTRL sets RUN to bit 0 of the data, so a reset request must carry
the wanted RUN value along. Clearing RUN lets the frame in progress finish.

STATUS (0x02):

======  ==============  =======================================================
Bits    Field           Meaning
======  ==============  =======================================================
[0]     frame_active    A frame runs, from taking a score bank to its end.
                        The bank fields change with it at the take, and
                        follow it one clk cycle later at the frame end and
                        two cycles later at ENGINE_RESET.
[1]     engine_reset    An engine reset, or the tag sweep after RST_N, is in
                        progress.
[2]     score_reset     A score reset is in progress.
[4:3]   bank0_state     Score bank 0. 0 empty, 1 filling, 2 full, 3 held.
[6:5]   bank1_state     Score bank 1, coded as bank 0.
[7]     record_stall    The engine waits for the host to drain a record.
[8]     frame0_pending  Frame 0 has not ended since RST_N or ENGINE_RESET.
======  ==============  =======================================================

IRQ_STATUS (0x03) and IRQ_ENABLE (0x04):

======  ==============  =======================================================
Bits    Field           Set by
======  ==============  =======================================================
[0]     frame_done      The end of a frame.
[1]     record_written  A word-link record written.
[2]     score_dropped   A score frame discarded.
[3]     record_dropped  A successor dropped with every record slot live.
======  ==============  =======================================================

Writing 1 to a bit of IRQ_STATUS clears it. An event in the same clk cycle as
the clear leaves the bit set.

BEAM (0x06):

=======  ===============  =====  ==============================================
Bits     Field            Reset  Meaning
=======  ===============  =====  ==============================================
[4:0]    SHIFT            12     Beam width 2^s, s clipped to 6 to 16.
[8:5]    DECAY_SHIFT      6      Decay shift K, 0 taken as 1.
[14:9]   THRESHOLD_INIT   N/2    Initial idx, clipped to N - 1.
=======  ===============  =====  ==============================================

BEAM reads back as written, and the clipping applies where the fields are used.
Every write of BEAM sets the threshold state to its initial value at once.

The L field of THRESHOLD is set during the sweep of each frame, so it shows the L
of the frame in progress, or of the last frame between frames. It reads 65,535
after RST_N and ENGINE_RESET, which is also the L of frame 0.


IRQ
===

IRQ is the OR of IRQ_STATUS AND IRQ_ENABLE, registered in clk. It follows a
change of either register one clk cycle later and stays high until the host
clears the bits or their enables.


Word-link records
=================

A record is written for every successor with an output label that merges, is
pushed or replaces a token. Its fields are given in *Bagley-ASR specification*,
section Word formats. WLR_WORD holds the word id in [15:0], the predecessor slot
in [25:16] and the predecessor valid bit in [26]. WLR_INFO holds the frame
number in [15:0] and the cost in [31:16].

The host drains the records in the order they were written. WLR_COUNT gives the
number pending, WLR_HEAD the slot of the oldest, and WLR_WORD and WLR_INFO its
content. A write to WLR_POP clears its pending bit and moves the readout to the
next pending slot in ring order, which is the next in write order. A read in any
SPI transaction that starts after a WLR_POP transaction has ended returns the
new oldest record. A WLR_POP while WLR_COUNT is 0 is ignored.

A slot is reused only after it has been drained and while no token links it. The
host therefore keeps, for each slot, the record it drained last from it, and
resolves the predecessor slot of a record, and the word link in BEST_COST or
BEST_FINAL_COST, to that record. A backtrace first drains every pending record.

When the next slot to be written has not been drained the engine stops and
STATUS.record_stall is 1 until the host drains it. A host that otherwise drains
only at frame ends must drain when record_stall is set, or the frame will not
end.


Resets at the ports
===================

The effects of each reset inside the chip are listed in *Bagley-ASR
specification*, section Resets. At the ports they are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - At the ports
   * - RST_N
     - CMD goes to 0 at once and the memory is reset with the chip. SD beats on
       the first two rising SCK edges after RST_N rises are ignored, and the
       next SD_START from the third edge on is taken. A transaction with
       CS_N low is cut and its write, if not completed, is lost. Every register
       takes its RST_N value.
   * - CTRL.ENGINE_RESET
     - A CMD burst in progress finishes and owed DQ beats are discarded. The
       score port is not affected, except that the held bank becomes empty.
       SPI and the configuration registers are not affected, and the other
       registers follow the register map.
   * - CTRL.SCORE_RESET
     - SD beats are ignored until the sck side leaves reset, and the frame being
       filled is lost. STATUS.score_reset clears a few clk cycles later, so a
       frame started while it reads 1 is either ignored whole or taken whole.
       The host starts frames once it reads 0. The memory port and SPI are not affected.
   * - CS_N high
     - The SPI framing returns to idle. A write completed at the 40th edge is
       still performed.

An access in the first cycle after a reset ends is served normally. That holds
for the first SCK beat after the sck side leaves reset (after RST_N or
SCORE_RESET), the first SPI transaction after RST_N rises or after CS_N falls,
and a frame waiting to start when ENGINE_RESET ends, which starts with its line
requests as soon as the reset is done.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is the one
below. Where the order between them is free, the possible outcomes are given
and the host must allow for each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two successors to one node on consecutive clocks
     - As in the sequential rules. The second sees the first's hash entry by
       forwarding and merges into its token or is counted in MERGE_DROPPED. It
       never becomes a second token, unless the first was filed without an
       entry (a set conflict).
   * - Two pushes into one bin on consecutive clocks
     - Both are filed in order. The bin is last in, first out, so the second
       is read first in the next frame.
   * - A merge into a token that is being replaced
     - When the replacement comes first, the victim's entry is invalid for
       every later successor, which misses and is pushed, replaces or is
       dropped. It never merges into the reused slot. When the merge comes
       first, victim maintenance sees the merged cost and moves the token to
       its better bin, and the successor is compared with the victim found
       after the moves.
   * - A replacement whose survivor can only use the victim's hash way (the
       victim's entry is in another set)
     - That way's write port invalidates the victim. The survivor is filed
       without a hash entry and SET_CONFLICTS counts it.
   * - A record needed when the slot at the allocation pointer is pending
     - The engine stops in order until the host drains that slot
       (STATUS.record_stall). No successor is lost.
   * - A record needed when every slot is live
     - The successor is dropped whole and counted in WLR_DROPPED, and
       IRQ_STATUS.record_dropped is set. Victim moves already made stand.
   * - A WLR_POP in the cycle of a record write
     - Both take effect and WLR_COUNT is unchanged, unless WLR_COUNT was 0, in
       which case the pop is ignored.
   * - A WLR_POP in the first cycles after a record is written into an empty
       queue, while the readout still moves to it
     - The pop drains that record. WLR_COUNT returns to 0 and the record is
       never read back.
   * - A SPI read of a counter while it counts
     - The value is one the counter held in a single clk cycle shortly after
       the 8th rising SCLK edge, never a mix of two values.
   * - A completed SPI write followed at once by CS_N high
     - The write is performed.
   * - A write of IRQ_STATUS in the cycle of an event on the same bit
     - The bit stays set.
   * - A register write during ENGINE_RESET
     - Performed at once. CTRL.RUN, BEAM, START_NODE, IRQ_ENABLE and
       IRQ_STATUS are not changed by the reset, so the written value stays. A
       BEAM write sets the threshold state from its new value, so the state
       ends initialized from the last BEAM value. A frame starts only after the
       reset is done. A further ENGINE_RESET gives the outcome of a single
       reset, and STATUS.engine_reset stays 1 until the last one is done.
   * - A BEAM or START_NODE write while a frame runs
     - The threshold state is set at once, and the results of that frame are
       not specified. START_NODE is used only in frame 0, so it should be
       written before RUN is set or during ENGINE_RESET.
   * - A score frame while the engine swaps banks
     - The frame's first beat chooses its bank, or is discarded, in the clk
       cycle in which it leaves the score FIFO, from the bank states at the
       start of that cycle. A bank released in the same cycle is not yet
       empty. SCK is asynchronous, so both outcomes are possible for a frame
       started near the end of a frame, and the host must send a frame only
       when it knows a bank to be empty.
   * - A bank filled in the cycle in which the engine takes a bank
     - The engine takes the older full bank that was full at the start of the
       cycle. The new bank is taken for the next frame.
   * - SCORE_RESET in the cycle in which the engine takes a bank
     - The bank is taken and its frame runs to its end, and the other bank
       becomes empty.
   * - A score frame during SCORE_RESET
     - SD beats are ignored until the sck side leaves reset. STATUS.score_reset
       clears a few clk cycles later, so a frame started while it reads 1 is
       either ignored whole or taken whole. The host starts frames once it
       reads 0.
   * - DQ beats with no line owed
     - Ignored.
   * - RST_N during a memory request
     - The chip drives CMD to 0. The external memory must be reset with the
       chip, abandoning a partial request and all owed beats, and sends no
       beat of the old request after RST_N rises.
   * - ENGINE_RESET during a memory request
     - The CMD burst finishes, owed beats are received and discarded, and
       STATUS.engine_reset stays 1 until then.
