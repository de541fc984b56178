First synthesis and the distribution-table size
===============================================

The first synthesis of the full RTL at the slow corner, with DIST_ENTRIES at its default of 32,
gave 58,338 cells. Two trial syntheses of the same RTL sized the threshold unit's share of it.

============  =======  ==========================================
DIST_ENTRIES  Cells    Note
============  =======  ==========================================
16            54,263   nearest the planned 33,000
32            58,338   first synthesis
64            66,834
============  =======  ==========================================

Each table entry costs about 255 cells, against about 200 in the plan. The count is far above the
plan's 35,000 for reasons the table size cannot reach. By unit, after the integration at 15:12:

===============  ======  =========  ===========================================================
Unit             Cells   Registers  Cause
===============  ======  =========  ===========================================================
wlr_unit         17,052  3,346      pending bits and both live maps, 3,072 registers
insert_unit      15,309  3,095      both bin tables, the queue, live and latched frame counters
threshold_unit   8,586     598      table update, 32 entries
arc_fetch        4,810              node queue and arc buffer as enable muxes
others           <1,700             each
===============  ======  =========  ===========================================================

DIST_ENTRIES is therefore set to 16, which comes nearest 33,000 without cutting function. The
remaining excess is recorded as a miss of the estimate in the README.

The final RTL, with the union-live counter and the one-cycle insertion, synthesizes to 51,551 cells
and 9,767 registers at DIST_ENTRIES 16 (``placement.rst``).
