============================
Bagley-ASR integration notes
============================

Bagley-ASR is the chip ``bagley_chip`` in IHP SG13G2. A ring of 72 pads, 18 on each side, stands
around a flat core of about 55,900 standard cells and 12 SRAM macros, and the core runs at 100 MHz
from CLK_IN. The die is 3,538.08 um square and the core 2,812.32 um square. The functions of the
pins, the memory, score and SPI protocols and the registers are given in *Bagley-ASR interface*.
These notes give what the board and the chip integration need beyond that.

Measured figures name the run that made them, and they stand in tables.


Pads and supplies
=================

Each side holds 12 signal pads and 6 supply pads of 80 um at a pitch of 161 um, between the
corner cells. The pads stand 140 um inside the die edge and are 180 um deep. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut30mA`` and MISO ``sg13g2_IOPadTriOut30mA``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 8 8 8 8 24

   * - Supply
     - Pad cell
     - Nominal
     - West
     - South
     - East
     - North
     - Leads
   * - VDD
     - sg13g2_IOPadVdd
     - 1.2 V (core)
     - 1
     - 2
     - 1
     - 2
     - 8, 21, 33, 47, 57, 69
   * - VSS
     - sg13g2_IOPadVss
     - 0 V (core)
     - 1
     - 2
     - 1
     - 2
     - 11, 22, 34, 44, 58, 70
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - 3.3 V (pads)
     - 2
     - 1
     - 2
     - 1
     - 3, 15, 26, 40, 52, 62
   * - IOVSS
     - sg13g2_IOPadIOVss
     - 0 V (pads)
     - 2
     - 1
     - 2
     - 1
     - 4, 16, 29, 39, 51, 65

The corners are 1.08 V, 1.2 V and 1.32 V for VDD and 3.0 V, 3.3 V and 3.6 V for IOVDD. VDD and VSS
feed the core ring on TopMetal1 and TopMetal2. IOVDD and IOVSS run only in the pad ring, and their
ports stand on the bond pins of their six pads. The static IR drop was judged with the grid fed at
every one of the six VDD and six VSS pads, so each of them must be bonded.

Ordered pad list
----------------

``pads.txt`` lists the 72 pad cells of the routed layout, one a line, in the order of the leads of
the 72-lead QFN. Corner and filler cells are not listed, and ``make handoff`` fails on a layout
that holds other than 72 pads.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - lead
     - Lead of the package that the pad is bonded to, 1 to 72.
   * - side
     - west, south, east or north.
   * - x (um), y (um)
     - Centre of the pad, with the origin at the lower-left corner of the die. A pad is 80 um
       along its side and 180 um deep.
   * - pad
     - Instance name, such as ``u_pad_DQ_3`` or ``u_pad_vdd_0``.
   * - cell
     - Pad cell.
   * - kind
     - ``signal`` or ``supply``.
   * - signal
     - Chip port of a signal pad, or the supply net (VDD, VSS, IOVDD or IOVSS) of a supply pad.

The leads are numbered as the package numbers them, counterclockwise in the top view. Lead 1 is
the pad at the north end of the west side.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - Leads
     - Side
     - Direction
     - Pads in order
   * - 1 to 18
     - west
     - north to south
     - CK_OUT, CMD[4], IOVDD, IOVSS, CMD[3], CMD[2], CMD[1], VDD, CMD[0], RCK, VSS, DQ_VALID,
       DQ[15], DQ[14], IOVDD, IOVSS, DQ[13], DQ[12]
   * - 19 to 36
     - south
     - west to east
     - DQ[11], DQ[10], VDD, VSS, DQ[9], DQ[8], DQ[7], IOVDD, DQ[6], DQ[5], IOVSS, DQ[4], DQ[3],
       DQ[2], VDD, VSS, DQ[1], DQ[0]
   * - 37 to 54
     - east
     - south to north
     - IRQ, MISO, IOVSS, IOVDD, MOSI, CS_N, SCLK, VSS, SD_START, SD_VALID, VDD, SD[0], SD[1],
       SD[2], IOVSS, IOVDD, SD[3], SCK
   * - 55 to 72
     - north
     - east to west
     - CLK_IN, RST_N, VDD, VSS, TEST_MODE, SCAN_EN, SCAN_IN[3], IOVDD, SCAN_IN[2], SCAN_IN[1],
       IOVSS, SCAN_IN[0], SCAN_OUT[3], SCAN_OUT[2], VDD, VSS, SCAN_OUT[1], SCAN_OUT[0]

The memory clock CK_OUT leaves on lead 1, next to CMD[4]. CLK_IN and RST_N are on leads 55 and 56,
directly north of the process monitor keep-out.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 8 18 62

   * - Pin
     - Dir
     - Frequency
     - Use and limits
   * - CLK_IN
     - in
     - 100 MHz, 20 MHz in scan shift
     - Core clock (clk). The CMD margins assume a duty cycle of 50 %, and a shorter high phase
       takes the same amount from the CMD setup margin.
   * - CK_OUT
     - out
     - 100 MHz
     - Memory clock, clk inverted in the core. It rises in the middle of the CMD window and
       takes the same clock insertion as the CMD flops. It keeps running in scan shift.
   * - RCK
     - in
     - 100 MHz
     - Return clock from the memory, which launches DQ and DQ_VALID. Asynchronous to clk.
   * - SCK
     - in
     - 50 MHz
     - Score port clock. Asynchronous to clk.
   * - SCLK
     - in
     - 25 MHz at most
     - SPI clock in mode 0. It runs only during a transaction.

Every clock is constrained with 0.3 ns of setup and 0.05 ns of hold uncertainty, and the derates
are 5 % on cells and wires. RCK and SCK must run whenever RST_N is high, because the reset
synchronizers of their domains release on their edges. Inputs are timed with a 1.0 ns edge at the
pin. Inside the core, the insertion from the CLK_IN pad to every flop and SRAM clock pin is at
most 3.5 ns and the spread of arrival at most 0.6 ns, at each corner. The SRAM clock pins are
clocked about 0.15 ns ahead of the flops for the read path (*Bagley-ASR specification*, section
Clock tree).


Board loads
===========

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 32

   * - Outputs
     - Pad cell
     - Board load
     - Note
   * - CK_OUT, CMD[4:0], IRQ, SCAN_OUT[3:0]
     - sg13g2_IOPadOut30mA
     - 10 pF
     - The pad's delay table reaches 30 pF.
   * - MISO
     - sg13g2_IOPadTriOut30mA
     - 9.5 pF at most
     - The kit characterizes its tri-state pads to 10 pF, and that includes the pad's own
       0.34 pF pin.

The board load lies above the Liberty capacitance limit of every output pad (2.63 pF for the 30 mA
pad and 0.70 pF for the tri-state pad at the slow corner) but within its delay table, and the
outputs are timed from those tables. At 10 pF the edge at the pin is 2.4 to 2.5 ns (10 to 90 %) at
the slow corner and 1.2 ns at the fast one, and the pad delay is 3.9 to 4.2 ns at the slow corner
(*Port and memory timing budget*, section Pads). The CMD window assumes that CMD and CK_OUT see the
same load, so that their pad delays cancel (*Port and memory timing budget*, section Forwarded
memory clock).


Port timing
===========

Times are at the pins. In mode func TEST_MODE and SCAN_EN are low, and in mode shift both are
high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Pins
     - Mode
     - Reference
     - Requirement
   * - CMD[4:0]
     - func
     - CK_OUT rising
     - 2.5 ns setup and 1.0 ns hold at the memory.
   * - DQ[15:0], DQ_VALID
     - func
     - RCK rising
     - Change 1.0 to 4.5 ns after the edge, captured on the next rising edge.
   * - SD[3:0], SD_VALID, SD_START
     - func
     - SCK rising
     - Change 2 to 9 ns after the edge, captured on the next rising edge.
   * - MOSI, CS_N
     - func
     - SCLK falling
     - Change 0 to 10 ns after the falling edge, captured on the rising edge.
   * - MISO
     - func
     - SCLK falling
     - Launched on the falling edge and valid 12 ns after it (8 ns before the next rising edge).
       The pad's enable follows CS_N and has 16 SCLK periods before the first sample.
   * - IRQ
     - func
     - CLK_IN rising
     - Level from a clk flop, settled within one period (output delay 0).
   * - SCAN_IN[3:0]
     - shift
     - CLK_IN rising
     - Change at most 10 ns after the edge, at 20 MHz.
   * - SCAN_OUT[3:0], MISO, IRQ, CMD[4:0]
     - shift
     - CLK_IN rising
     - Strobed 10 ns before the next rising edge.
   * - TEST_MODE, SCAN_EN
     - both
     - none
     - Held for the whole of a mode.
   * - RST_N
     - both
     - none
     - Asynchronous, with 10 ns from the pin to every reset synchronizer and no hold check.

Each budget was met in both modes at all three corners in run 23.
The margins left at each port are derived in *Port and memory timing budget*, section Interfaces.


Reset
=====

RST_N is the only chip reset. It is asserted asynchronously and released through a two-flop
synchronizer in each of the clk, rck and sck domains. The SPI logic takes RST_N directly and leaves
reset when CS_N falls. The chip has no reset output, so the board must reset the external memory's
interface from the same source.

#. Hold RST_N low. CMD is 0 from the assertion, and a transaction with CS_N low is cut.
#. Reset the external memory's interface while RST_N is low. The memory must abandon a partial
   request and every beat it still owes, and after RST_N rises it must send no beat of an earlier
   request. Otherwise it would take the next request's first nibbles as the rest of a cut one, or
   a late line would be filed as the first new one.
#. Release RST_N with CLK_IN, RCK and SCK running and CS_N still high.
#. After the release the tag sweep takes 512 clk cycles (5.12 us), and STATUS reads 0x00000102
   until it ends and 0x00000100 after. SD beats on the first two rising SCK edges after the
   release are ignored, and the next SD_START from the third edge on is taken.
#. The host writes BEAM, START_NODE and IRQ_ENABLE and sets CTRL.RUN
   (*Bagley-ASR interface*, section Operation).

In TEST_MODE the reset synchronizers are bypassed and RST_N acts directly. The outcome of each
reset at the ports is given in *Bagley-ASR interface*, section Resets at the ports.


Scan access
===========

Every flop is a scan flop, and the flops are stitched into four chains from SCAN_IN[i] to
SCAN_OUT[i], ordered by clock domain with a lockup latch at each change of domain. The MISO launch
flop, which is clocked on the falling edge, stands at the head of its chain. The SRAM macros are not
in the chains, but their read data flops are. In scan shift the test clock muxes drive the rck, sck
and sclk trees from clk, and SCAN_EN opens every clock gate. The chains shift at 20 MHz on CLK_IN.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - During shift
   * - TEST_MODE, SCAN_EN
     - High for the whole of the shift.
   * - CLK_IN
     - 20 MHz (50 ns).
   * - SCAN_IN[3:0]
     - Data, changed at most 10 ns after the rising edge of CLK_IN.
   * - SCAN_OUT[3:0]
     - Data, strobed 10 ns before the next rising edge.
   * - RST_N
     - High, so that no asynchronous clear acts.
   * - CS_N
     - Low, which keeps the SPI framing's asynchronous clear inactive.
   * - RCK, SCK, SCLK, MOSI, DQ[15:0], DQ_VALID, SD[3:0], SD_VALID, SD_START
     - Held still at 0.

CMD and CK_OUT toggle during shift, because the CMD flops are in the chains and CK_OUT follows
clk, so the external memory must not respond to them while the chains shift. In functional use
TEST_MODE and SCAN_EN are held low, SCAN_IN is ignored and SCAN_OUT is 0, because each chain
reaches its pad through an AND with TEST_MODE. The hand-off holds no separate file of the chain
order, which is traced from the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Chains
     - Figure
     - Run
   * - flops in each chain
     - 2,441 to 2,442
     - 9
   * - lockup latches in all
     - 3
     - 9
   * - setup slack in shift, slow corner
     - +4.769 ns
     - 9
   * - hold slack in shift
     - +0.106 ns
     - 9


Process monitor keep-out
========================

The keep-out is 300 x 300 um in the northeast corner of the core, from 2,875.20 to 3,175.20 um in
both x and y, with the origin at the lower-left corner of the die. It is empty on every layer. It
holds no row, cell, macro, wire, via, grid strap or fill. The core's TopMetal1, TopMetal2 and
Metal5 straps stop at its west and south edges. The cell rows end 1 um short of its west edge,
because a cell's well and implant reach past its outline. The monitor takes its supplies from the
core ring, which runs outside the core along the keep-out's north and east sides. The clock trunk
passes 25 um west of it.

The GDS that the sign-off judged holds no monitor. A GDS with the monitor merged into the keep-out
has to pass DRC and LVS again, and the monitor's shapes must keep the kit's spacing to the strap
ends and the row ends at the edge.


Hand-off views
==============

``make handoff`` writes the views from the final routed database into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content and use
   * - ``bagley_chip.gds``
     - The layout with the kit's seal ring and the fill, which is the GDS that the sign-off
       judged. It holds no process monitor.
   * - ``bagley_chip.v``
     - The routed netlist, with scan chains, clock tree, hold cells, antenna diodes and pads, and
       without corner, pad filler and filler cells. It serves gate-level simulation, test pattern
       generation and LVS against the GDS.
   * - ``pads.txt``
     - The ordered pad list (section Ordered pad list), for the bonding diagram and the board.
   * - ``clock_report.txt``
     - The SRAM clock-pin report. At the slow and fast corners it gives, for each SRAM clock pin,
       the insertion delay at the pin and at the flops that launch into it and capture from it,
       with the worst hold slack of those paths. At the slow corner it also gives each pin's lead
       over the mean clk flop insertion, with the worst setup slack of the paths into the memory
       and of its read paths.
   * - ``bagley_chip.lef``
     - The abstract of the chip, with its pins and obstructions over every layer that the layout
       occupies. It serves floorplans and package work that need the outline and pins only.
   * - ``bagley_chip_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models of the chip at the three corners, in mode func. Each is written in a
       session of its own, since with several corners loaded a model takes the slow corner's
       delays. The models leave out the path exceptions that name -through or -to points, so
       they can be tighter than the chip.
   * - ``bagley_chip_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The sign-off's own extraction of the routed layout at each corner (maximum RC at the slow
       corner, minimum at the fast one), from which each timing model is made. The 48 nets
       between a signal pad and its port carry no parasitics.
   * - ``bagley_func.sdc``, ``bagley_shift.sdc``, ``bagley_common.sdc``
     - The constraints of the two modes. Both source the common file, which holds the
       uncertainty, the derates, the board loads and the RST_N bound.


Figures
=======

The figures come from run 23, the whole sign-off run on the layout of release 1.3 before its
supply feeds changed, and from the project's own checks and clock report on that layout (run
record *Release 1.3*). Run 29, the whole sign-off on the layout of 25aca80 with the fill of
33356d0, recorded the same figures, and its own checks (run 29o) gave the same clock and
utilization figures.

.. list-table::
   :header-rows: 1
   :widths: 40 26 26 8

   * - Item
     - Limit (the specification's)
     - Measured
     - Run
   * - setup slack at the slow corner, func / shift
     - 0 at 100 MHz / 20 MHz
     - +0.919 / +4.767 ns
     - 23
   * - hold slack, func and shift
     - 0
     - +0.099 ns
     - 23
   * - clock insertion, CLK_IN pad to every flop and SRAM clock pin, slow / fast
     - 3.5 ns
     - 3.060 / 1.193 ns
     - 23
   * - spread of arrival, slow / fast
     - 0.6 ns
     - 0.391 / 0.157 ns
     - 23
   * - SRAM clock pin insertion, slow / fast
     -
     - 2.670 to 2.834 / 1.036 to 1.109 ns
     - 23
   * - SRAM clock pin lead over the mean clk flop, slow
     - about 0.15 ns
     - 0.09 to 0.26 ns
     - 23
   * - worst hold slack into the SRAMs, slow / fast
     - 0
     - +0.240 / +0.104 ns
     - 23
   * - hold cells
     - under 8 % of standard-cell area
     - 886 cells, 0.85 %
     - 23
   * - power, func, typical corner, workload run
     - 30.0 mW
     - 24.84 mW
     - 23
   * - static IR drop, worse of VDD and VSS
     - 3 % of 1.2 V
     - 0.61 % (7.3 mV, VDD)
     - 23
   * - current density, worst Metal1 / TopMetal2
     - 1 / 16 mA/um
     - 0.31 / 0.27 mA/um
     - 23
   * - utilization of the core less the keep-out
     - 52 %
     - 52.68 %
     - 23
   * - die area
     - 12,400,000 to 12,520,000 um2
     - 12,518,010 um2
     - 23
   * - cells, by the sign-off's count
     - 66,000
     - 55,880
     - 23
   * - DRC with density, LVS
     - no marker, every item
     - 0 markers, 24 of 24
     - 23
   * - load on the MISO pad, slow corner
     - end of its table, 10 pF
     - 9.85 pF with the 9.5 pF board load
     - 23

Power by supply
---------------

The sign-off reports power by cell, not by supply. Of the 24.84 mW of the workload run in run 23,
the core cells and SRAMs draw 8.76 mW from VDD. The pad cells draw 16.08 mW, most of it from IOVDD
in the output drivers that charge the board loads. CK_OUT alone takes most of it, since it drives
10 pF at 3.3 V and 100 MHz whether or not the memory port is busy. The scan output pads are held at
0 in func by the AND with TEST_MODE; in release 1.1 each followed the last flop of its chain and the
four took 1.39 mW. The core's share fell from 22.51 mW in release 1.0 to 8.24 mW in release 1.1,
and the clock gating of the specification is the reason; release 1.3's added logic brings it to
8.76 mW.


What the sign-off did not judge
===============================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What was left out
   * - Pad current in the IR drop
     - The static IR drop leaves out the pads' own current. IOVDD and IOVSS were not analysed,
       since they feed no logic cell or macro, so the I/O supplies and the pads' share of VDD are
       unjudged.
   * - Antenna at the output pads
     - The kit's pad LEF has no ANTENNAGATEAREA for the inputs of ``sg13g2_IOPadOut30mA`` and
       ``sg13g2_IOPadTriOut30mA``, so neither the sign-off's antenna check nor the router's repair
       sees those pins. The flow therefore places an ``sg13g2_antennanp`` diode beside the data
       input of each output pad and beside the enable input of the MISO pad, 13 diodes in all.
       The sign-off does not judge these pins. ``make check-antenna`` reads them from the GDS with
       a strict copy of the kit's antenna deck: on this layout it found no marker, with the 13
       diodes and without them, and 36 without all 21 antenna diodes (run 29a). It is not part of
       ``make signoff``.
   * - Extra DRC rules
     - A ``--release`` run leaves the kit's extra rules out of a design of over 10,000 cells, and
       no release run has been made on this layout. The whole sign-off without ``--release`` runs
       them: on this layout they found no marker (run 29, with the main deck and the density
       deck). The run record *The kit's extra rules: fill spacing and TopMetal2 slits* gives the
       runs.
   * - Glitch power
     - The activity comes from a simulation without cell delays, so glitch power is left out of the
       power figure and of the IR drop at that power.
   * - Typical-only views
     - Power and the IR drop are judged at the typical corner alone. The kit's extraction rules
       are nominal only, and the sign-off scales their capacitance by 1.12 for the slow corner and
       0.88 for the fast one. The SPEF files and timing models of the hand-off rest on that
       scaling.
   * - Abstract views
     - The pads and the SRAMs are timed by their Liberty views as given, and LVS, antenna and
       routing see them through their LEF and pins only. The output pads' slew at the pin is not
       judged, and their load is held only to the range of their delay tables.
   * - Scan
     - Equivalence and the RTL checks compare with SCAN_EN low, and the SCAN_OUT outputs are not
       compared, so ``make check-scan-low`` holds them at 0 through the workload run on the routed
       netlist. The crossing check does not search mode shift. A capture cycle (TEST_MODE high,
       SCAN_EN low) belongs to neither mode and is not timed. The project's scan shift simulation
       covers the shift through all four chains of the routed netlist.
   * - RST_N
     - It is timed by its 10 ns bound alone, with no port budget.
