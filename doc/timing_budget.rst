Port and memory timing budget
=============================

Every chip port is timed at its package pin. A port delay counts from the edge of its clock at
that clock's own pin, so the clock pad, the test clock mux and the clock tree are part of each
path, and so is the pad of the data port. The figures below come from the kit's Liberty tables
at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C, SRAM view -55 C) corners. Delays that enter
a budget are derated by 5% (late paths up, early paths down), and uncertainty is 0.3 ns for setup
and 0.05 ns for hold.

Pads
----

Every output is a 30 mA pad driving the board's 10 pF, or 9.5 pF at most on MISO, which exceeds
the pads' own Liberty limit (2.63 pF for ``sg13g2_IOPadOut30mA`` and 0.70 pF for
``sg13g2_IOPadTriOut30mA`` at the slow corner) but lies within their delay tables. The tables end
at 30 pF for the plain pad and at exactly 10 pF for the tri-state pad at the slow corner, and the
tri-state pad's own 0.34 pF pin counts against that end, so the board may load MISO with 9.5 pF
at most. Output figures are for a 0.1 ns edge at the pad's core input.
Inputs are driven with a 1.0 ns edge and load the pad with 24 fF.

.. list-table:: Pad delays (ns)
   :header-rows: 1

   * - Pad and arc
     - Slow rise
     - Slow fall
     - Fast rise
     - Fast fall
   * - ``sg13g2_IOPadOut30mA`` c2p to pad, 10 pF
     - 4.11
     - 3.91
     - 1.83
     - 1.46
   * - ``sg13g2_IOPadTriOut30mA`` c2p to pad, 10 pF
     - 4.24
     - 4.08
     - 1.88
     - 1.53
   * - ``sg13g2_IOPadTriOut30mA`` enable to pad, 10 pF
     - 4.22
     - 3.67
     - 1.89
     - 1.32
   * - ``sg13g2_IOPadIn`` pad to p2c
     - 0.13
     - 1.07
     - 0.05
     - 0.75

The output edge at the pin is 2.4 to 2.5 ns (10 to 90%) at the slow corner and 1.2 ns at the
fast one. Note that the input pad passes a falling edge about 0.9 ns later than a rising one at
the slow corner (0.7 ns at the fast one). A clock whose falling edge launches or captures data
(CK_OUT, the MISO launch) therefore arrives later than its rising edge by that amount.

Interfaces
----------

The margins in the table are what is left for the data route and for the clock's insertion
delay after the external window, the data pad, uncertainty, the flop's own figures and derates.
The insertion delay counts from the clock's pin to the register and includes the clock pad. A
setup margin grows with the capturing clock's insertion delay, and a hold margin shrinks by it.
An output's margin shrinks by the launching clock's insertion delay.

.. list-table:: Port windows and remaining margin
   :header-rows: 1

   * - Port
     - Clock and edge
     - External window
     - Setup margin at slow (ns)
     - Hold margin at fast (ns)
   * - DQ[15:0], DQ_VALID
     - RCK rise, 10 ns
     - changes 1.0 to 4.5 ns after the edge
     - 3.87 plus the rck insertion
     - 1.00 less the rck insertion
   * - SD[3:0], SD_VALID, SD_START
     - SCK rise, 20 ns
     - changes 2 to 9 ns after the edge
     - 9.37 plus the sck insertion
     - 2.00 less the sck insertion
   * - MOSI, CS_N
     - SCLK fall, captured on the rise, 40 ns
     - changes 0 to 10 ns after the fall
     - 8.37 plus the sclk insertion
     - about 20
   * - MISO
     - SCLK fall, captured on the next rise
     - valid 12 ns after the fall (8 ns before the rise)
     - 6.91 less the sclk insertion (falling edge)
     - about 20
   * - IRQ
     - CLK_IN rise, 10 ns
     - output delay 0
     - 5.04 less the clk insertion
     - 1.48 plus the clk insertion
   * - CMD[4:0]
     - CK_OUT rise
     - 2.5 ns setup, 1.0 ns hold
     - about 2.3 (see below)
     - about 2.8 (see below)

For DQ the hold margin binds. The rck insertion at the fast corner, including the RCK pad and the
test clock mux, must stay under 1.0 ns, or the flow adds hold delay on the DQ inputs. IRQ binds
at the slow corner. With the clk insertion at its limit of 3.5 ns, 1.54 ns remains for the route
from the IRQ flop to its pad. MISO and the SPI inputs leave several nanoseconds at 25 MHz.

CS_N also enables the MISO pad directly. The host samples MISO first on the 17th rising SCLK edge
after CS_N falls, so that path has 16 SCLK periods and is constrained as a multicycle path.

RST_N is asynchronous. Its delay from the pin to every reset synchronizer and to the SPI reset
pins is bounded at 10 ns, and it has no hold check. Crossings between clk, rck, sck and sclk are
bounded at 10 ns from the launching clock pin, without hold checks.

Forwarded memory clock
----------------------

CK_OUT is clk inverted by ``sg13g2_inv_4`` and driven through the same 30 mA pad as CMD at the
same 10 pF, so it rises in the middle of the CMD window, half a period after the clk edge that
launches CMD. The data and the clock share the CLK_IN pad and the clock trunk, and each passes
one output pad of the same type and load, so the pad delays of about 4.1 ns cancel. What does not
cancel is the following:

* the derates on the two pads, which cost 0.41 ns at the slow corner,
* the rise and fall mismatch between the CMD pad (either edge) and the CK_OUT pad (rising edge),
  at most 0.2 ns,
* the difference in clock insertion between the CMD flops and the inverter,
* the CMD flop's clock-to-output (0.35 ns derated) and the route to its pad.

CK_OUT rises on the falling edge of CLK_IN, which the input pad passes 0.88 ns later than the
rising edge at the slow corner after derating. With the inverter and the CMD flops at equal
insertion, the setup margin is 5.0 - 2.5 - 0.3 + 0.88 - 0.41 - 0.35 = 2.3 ns less the CMD route.
Hold is checked against the CK_OUT edge half a period before the launch, so at the fast corner
the margin is 5.0 - 1.0 - 0.05 + 0.15 - (1.92 - 1.39) - 0.74 = 2.8 ns. Both margins assume a
CLK_IN duty cycle of 50%. A shorter high phase moves the CK_OUT edge earlier and takes the same
amount from the setup margin.

The figures also assume that the inverter is clocked at the same insertion as the CMD flops.
Every nanosecond of tree insertion by which the CMD flops trail the inverter comes off the setup
margin and is added to the hold margin, and with the inverter ahead of the tree and the CMD flops
at a typical 2.5 ns of insertion the setup margin would be negative. The clock tree therefore
hangs the inverter on the clock net of the CMD flops, so that both see the same insertion.

SRAM figures
------------

The figures are for a 0.1 ns clock edge, a 0.1 ns data edge and 5 fF on each read data output,
the larger of the rising and falling values.

.. list-table:: SRAM clock-to-output and input hold (ns)
   :header-rows: 1

   * - Macro
     - Clock to output, slow
     - Clock to output, fast
     - Hold (ADDR, DIN and BM, enables), slow
     - Hold (ADDR, DIN and BM, enables), fast
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 7.33
     - 2.70
     - 0.85, 0.99, 0.41
     - 0.34, 0.35, 0.19
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 6.30
     - 2.32
     - 0.85, 0.68, 0.41
     - 0.34, 0.23, 0.19
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 7.46
     - 2.75
     - 0.85, 0.98, 0.41
     - 0.34, 0.34, 0.19

The write port of the two-port macro has the same figures as its read port. Setup at the
address and data pins is negative (-0.6 to -0.9 ns at the slow corner) and 0.45 ns at the
enables, so the input side of the macros is not critical.

The read path is critical. With the derate, the two-port macro's 7.46 ns becomes 7.83 ns, and with the
capture flop's setup of 0.21 ns and the uncertainty 1.66 ns of the cycle remain for the read
data route. The 1024x64 macro leaves 1.80 ns and the tag macro 2.88 ns. Scheduling the SRAM clock
pins 0.15 ns ahead of the flops adds that much to each.

Hold binds at the macro inputs at the slow corner. A launching flop's clock-to-output is 0.31 ns
there after derating, against a data hold of 0.99 ns, so a path with no logic misses by
0.99 + 0.05 - 0.31 = 0.73 ns, or 0.58 ns with the 0.15 ns SRAM lead. One
``sg13g2_dlygate4sd3_1`` (0.60 ns at the slow corner and 0.28 ns at the fast one, derated)
covers it with 0.02 ns to spare.

Shift mode
----------

In scan shift every flop is clocked by clk at 50 ns. The tester applies inputs at most 10 ns
after the clock edge at CLK_IN and strobes outputs 10 ns before the next one, so an output has
40 ns for the clk insertion, the flop and its pad, and an input has 40 ns for its pad and route.
Neither binds.
