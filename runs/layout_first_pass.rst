First pass from the clock tree to GDS
=====================================

The placed and clock-tree design was taken through global and detailed routing, a change on the
routed database, the GDS merge with seal ring and fill, and a whole sign-off run. The decisions
below were made on the RTL of commit 62805f0 (58,000 synthesized cells, 69,000 after scan, tree
and repair, die 3538.08 um square). The final build is of commit a948222, with 16 distribution
table entries (52,900 synthesized cells, die 3507.84 um square), and its figures close this record.
Figures are those of ``make -f flow/flow.mk route eco final gds`` at 4 threads, with parasitics
extracted by the layout tool unless sign-off is named.

Global routing
--------------

The first global route overflowed by 108,078 tracks on 45,818 gcell edges, every one of them
vertical (Metal2 and Metal4) and spread in rows across the whole band between the macro rows::

    Metal2    470727   133996   28.47%   0 /  7 / 45237
    Metal4   1373679   183930   13.39%   0 / 10 / 62152
    [WARNING GRT-1285] 1449 nets must cross the edge of the area from (0.0, 0.0) to (3538.1, 1569.6) um,
    but at these settings the router counts 953 tracks across it

The congestion report gave a vertical capacity of 0 at gcells such as (1296.0, 1814.4) um, which lies
exactly on a Metal5 strap (core origin plus 32 strap pitches of 45.36 um). The grid joined each
Metal5 strap to the Metal1 rail under it through one via array along the whole overlap
(``via1_2_2874320_220_1_7010``, 7,010 cuts), so Metal2 to Metal4 carried a wall every 22.7 um.
Doubling the Metal2 capacity changed nothing (106,619 tracks), which ruled out the layer
adjustments. With the long arrays taken out of a copy of the database the same route overflowed by
186 tracks. The grid now joins strap and rail through arrays of at most 8 cuts
(``add_pdn_connect -max_columns 8``), and the route has no overflow: 114 gcell edges exceed the
adjusted capacity by 189 tracks, all within the free tracks.

Detailed routing and the pad feeds
----------------------------------

The first detailed route left 156 markers, all on the supply feeds at the east and west pads: 136
cut spacing and 18 cut shorts on TopVia2 at the VSS pads, where the feed stacked a via column onto
the via array of the ring's own connection, and 2 TopMetal2 shorts at the VDD pads, where the feed
crossed the ring's VSS connection into the pad's ground bus. The feed step now skips a pad that the
ring already reaches and any strap whose feed would cross another net on its layer (16 feeds from 12
pads, all pads fed). The route then closed with 0 markers and 0 antenna violations.

=============================  ===============  ===============  ===============  ===============
Stage (functional mode)        Setup, slow      Hold, slow       Setup, fast      Hold, fast
=============================  ===============  ===============  ===============  ===============
clock tree (placement wires)   +0.767           +0.142           +2.609           +0.050
global route, before repair    +0.998           -0.262 (-0.583)  +2.410           -0.098 (-0.235)
global route, after repair     +0.961           +0.267           +2.410           +0.091
routed, extracted              +0.972           +0.246           +2.397           +0.092
=============================  ===============  ===============  ===============  ===============

Worst slack in ns, total negative slack in brackets. Repair on the global routes added 515
buffers for slew and capacitance, 1,061 in setup repair and 192 hold buffers. Antenna repair on the
global routes placed 6 diodes, and the router cured the rest with 378 jumpers and 7 diodes. The router
started from 29,043 violations and ended with none after 22 s of detailed routing. Wire length is
5.06 m with 562,871 vias. The route stage takes 2 min 20 s, the stages from the floorplan to the
route 3 min 20 s.

Sign-off on the routed design
-----------------------------

``signoff run --only slack,electrical,clocks`` on the routed database met every functional check
and found three kinds of miss::

    fail hold/shift/slow_1p08V_125C: -2.1239 ns (at least 0), SD[3] to u_core.u_score_port.word_low[59]$_DFFE_PN0P_/D;
         138 of 21181 endpoints miss, by 169.1 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_MISO/pad 1.035e+04 fF (at most 1e+04)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_5_19_0__001220_/X 9 (at most 8)

In scan shift the tester's inputs have a hold time of 0 ns at the CLK_IN port, while the flops
behind the test clock muxes are clocked 2.1 to 3.1 ns later. The memory clock buffers of the tree
had been hung on a branch that already drove seven buffers. The MISO load is the board's 10 pF
plus the pad's own pin, against the end of the tri-state pad's delay table at 10 pF.

The change on the routed design
-------------------------------

``flow/eco.tcl`` repairs the routed database in the shift mode. Its first trial mended all 148
hold misses with 897 delay cells, and sign-off then found the functional setup at rck short::

    fail setup/func/slow_1p08V_125C: -1.2726 ns (at least 0), DQ[8] to u_core.u_mem_port.u_capture.beat_data[8]$_DFF_PN0_/D;
         17 of 21185 endpoints miss, by 19.25 ns in all

The change therefore leaves the DQ inputs alone. It gives the overloaded clock buffer a twin for
the memory clock buffer beyond the limit, and weakens the two memory clock buffers that led the
latest clk flop by more than 0.57 ns, because the extracted tree spread 0.635 ns at the slow corner
against the limit of 0.6 ns. The final change adds 757 delay cells for 131 endpoints and routes
1,124 nets again, with 0 markers and 0 antenna violations.

=====================================  ================  ================
Clock figure (extracted)               Routed            After the change
=====================================  ================  ================
insertion, slow / fast                 3.156 / 1.229 ns  3.145 / 1.229 ns
spread, slow / fast                    0.635 / 0.210 ns  0.557 / 0.210 ns
hold cells in standard-cell area       0.51 %            1.27 %
=====================================  ================  ================

GDS
---

The kit's fill script had not finished the metal layers of this die after 15 minutes, so the fill
is our own (``flow/gds_fill.py``): Activ and GatPoly tiles where no cell, pad or memory stands, 4 um
squares on Metal1 to Metal5 and 8 um squares on both top metals, clear of every wire by the
filler spacing, and none in the process monitor keep-out. The merge, seal ring and fill take under
two minutes. The kit's density rules are judged by the whole sign-off run.

Final build
-----------

The same scripts on commit a948222 gave the figures below. A twin clock buffer was not needed, and
one memory clock buffer was weakened. The die shrank, so the supply feed points under ``[power]``
in the sign-off configuration were read again from the layout.

=======================================  ================================================
Figure                                   Value
=======================================  ================================================
global route overflow                    0 (47 gcell edges over the adjusted capacity by
                                         55 tracks, all within the free tracks)
global route, slow: setup / hold         +0.917 / -0.248 ns (TNS -1.023)
global route, fast: setup / hold         +2.415 / -0.121 ns (TNS -0.672)
after repair, slow / fast hold           +0.172 / +0.084 ns
routed, extracted, slow: setup / hold    +0.918 / +0.117 ns
routed, extracted, fast: setup / hold    +2.486 / +0.048 ns
router markers, antenna violations       0, 0 (4 + 7 diodes, 339 jumpers)
wire length, vias                        4.64 m, 504,641
change in shift mode                     808 delay cells for 132 endpoints, 0 markers
clock insertion, slow / fast             3.097 / 1.185 ns (limit 3.5)
clock spread, slow / fast                0.559 / 0.187 ns (limit 0.6)
hold cells in standard-cell area         1.62 % (limit 8)
run time, floorplan to GDS               4 min 7 s (detailed route 29 s, change 6 s)
=======================================  ================================================

