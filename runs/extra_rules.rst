=======================================================
The kit's extra rules: fill spacing and TopMetal2 slits
=======================================================

Release 1.3's GDS broke rules of the kit's extra deck (``sg13g2_maximal.drc``) that the sign-off
did not run, since its configuration turned those rules off for a design of over 10,000 cells:
the spacing of metal fill (M1Fil.b to M4Fil.b, 0.42 um) and the widest TopMetal2 allowed without
a slit (Slt.c.TM2, 30 um). This record gives the causes, the mends and the runs that judged them.


Causes
======

Fill spacing. ``flow/gds_fill.py`` placed the 2 um and 1 um squares of Metal1 to Metal4 in cells
whose box was the square alone, and relied on their 2.45 um and 1.45 um steps for the spacing.
The fill step chooses the grid's origin itself and may shift it between rows and polygons of the
free area, so squares of one pattern came closer than the rule. On release 1.3's GDS, at a place
that the deck marks for M2Fil.b (591.255, 1894.450 um), two 1 um squares on Metal2 stood 0.36 um
apart (590.075 to 591.075 um and 591.435 to 592.435 um in x, overlapping by 0.15 um in y). A probe that fills five 200 um tiles
around five marked places anew and measures the space between the fill shapes of each layer
(KLayout's space check at 0.42 um, not the kit's deck) found 3, 1, 3 and 1 pairs on Metal1 to
Metal4, and none on Metal5, whose squares sat in boxes of their pitch.

TopMetal2 slits. The grid script joins each VDD pad on the north and south sides to the ring's
outer loop with a TopMetal2 feed as wide as the pad's supply bus: 65 um along the pad edge and
60.38 um deep (for the pad at x = 723 um: 690.5 to 755.5 um, on a centre line at y = 311.69 um).
A plate of that size needs a slit.


Mends
=====

- 25aca80: the feed is drawn as parallel bars of at most 20 um, 5 um apart (TM2.bR asks 5 um
  between lines wider than 5 um that run side by side over 50 um), centred on the bus: three bars
  of 18.33 um. The sign-off's feed point in each supply pad is taken on the strap or bar nearest
  the pad's middle, which is the middle bar here and moves four feed points of other pads from
  the last strap found to the one nearest the middle. The configuration names the new points and
  ``make check-sources`` passes. The configuration no longer turns the extra rules off.
- 33356d0: every metal square stands in a box of its pitch, at least half the spacing inside its
  edges. On Metal1 to Metal4 the 2 um and 1 um squares stand 0.225 um inside their 2.45 um and
  1.45 um boxes, and the free area keeps the other 0.225 um from the wires, so however the fill
  step shifts the boxes between rows and polygons, no two squares come closer than 0.45 um and
  no square comes closer than 0.45 um to a wire. The fill step aligns its boxes to the edges of
  the free area, so each margin and each tile's inset is a multiple of the kit's 5 nm grid (225
  and 110 nm on Metal1 to Metal4, 450 and 225 nm on Metal5), and so are the boxes and squares.

Two fills came before 33356d0 and were replaced:

- 25aca80 held the 2 um and 1 um squares of Metal1 to Metal4 to one grid for each tile. That kept
  their spacing, but took 15 to 16 % of the fill area on Metal2 to Metal4 (on the eight tiles of
  the probe named below), and run 28's density deck found 7 windows of 800 um in the logic band
  under the kit's 25 % local density: Metal2 21.96 to 24.24 %, Metal3 23.57 to 24.20 % (M2Fil.h,
  M3Fil.h).
- 6de1c42 put the squares in boxes as 33356d0 does, but inset each tile's free area by 112 nm on
  Metal1 to Metal4 (half of 225 nm, rounded down to the database unit of 1 nm), and the boxes
  followed those edges off the 5 nm grid: run 28d's main deck marked 1.14 to 1.28 million fill
  squares a layer on Metal1 to Metal4 (metal1_filler_Offgrid to metal4_filler_Offgrid). Its
  spacing and density were met (run 28d's density deck and the kit's density deck by hand found
  no marker). be70cdf reverted it.

The floorplan changed (the feeds), so the layout was built again from the floorplan. Placement,
tree, routing and the scan output change followed from it; synthesis was unchanged. 33356d0
changes only the fill of the GDS.


Probes
======

A probe, run by hand and not part of any check, fills anew the eight 200 um tiles that hold eight
places that the kit's extra deck marks for M1Fil.b to M4Fil.b on release 1.3's GDS (three on
Metal2, two on Metal3, two on Metal4, one on Metal1), on the routed layout of 25aca80, with each fill script in
turn. It measures with KLayout's own checks, not the kit's deck, the space between the fill shapes
of each metal and from the fill to the wires (0.42 um), the fill vertices off the 5 nm grid, and
the fill area:

.. list-table::
   :header-rows: 1

   * - Fill script
     - Pairs under 0.42 um, Metal1 to Metal5
     - Off-grid vertices, Metal1 to Metal4 (Metal5)
     - Fill area, Metal1 to Metal4 (um2)
   * - 25aca80 (one grid a tile)
     - none
     - none (none)
     - 38,496; 82,171; 75,465; 88,050
   * - 6de1c42's insets (112 nm)
     - none
     - 35,484; 36,860; 34,800; 43,384 (none)
     - 66,047; 93,513; 86,712; 101,933
   * - 33356d0
     - none
     - none (none)
     - 66,048; 93,538; 86,711; 101,948

Metal5's fill is the same in all three (103,272 um2). On Metal2 and Metal3, 33356d0's fill is
13.8 % and 14.9 % larger than 25aca80's on these tiles.

The same probe on the whole GDS of 33356d0 (KLayout's space check at 0.42 um between the fill
shapes of each metal, and a count of fill vertices off the 5 nm grid on every fill layer) found no
pair on Metal1 to Metal5 and no off-grid vertex on any of the nine fill layers.


Runs
====

Run 28: ``signoff run signoff/bagley.toml --record -j 8`` on the working build of 25aca80, the
first whole sign-off with the kit's extra rules on this die. Every check that had ended passed,
LVS 24 of 24 among them, with the mutant bar open. The run was stopped before its drc gave a
verdict. Of the drc's parts, the six parts of the extra rules (the fill and slit rules in the
sixth; the first took 5,662 s, by its log read after the run had stopped), the main deck's front
and back end and the wells found no marker, and the density deck found the 7 windows above. Run
28d: ``signoff run signoff/bagley.toml --only drc,lvs -j 8`` on the GDS of 6de1c42, the same DEF:
stopped by hand once its main deck's back end had reported the off-grid fill.

Windows cut out of the GDS of 25aca80 around eight marked places (30 um around each fill place,
60 um around each feed), each run alone through the kit's ``sg13g2_maximal.drc``, gave no
M1Fil.b to M4Fil.b and no Slt.c.TM2 marker. They gave markers of other rules along the cut edges
(widths, enclosures and wells of shapes cut in two), which a window cannot judge, so these runs
stand only for the absence of the two faults in those places.

Run 29: ``signoff run signoff/bagley.toml --record -j 8`` on the working build of 33356d0 (run
28's DEF, the new fill). It gave SIGNOFF OPEN with 28 checks passed and
the mutant bar open (25 of 30, the same five survivors). Its drc ran 863 of the kit's rules, the
six parts of the extra rules among them, and the density deck, in 7,338 s, and found no marker.
Its density deck gives the global densities Activ 38.63 %, GatPoly 17.59 %, Metal1 47.69 %,
Metal2 37.62 %, Metal3 51.20 %, Metal4 53.16 %, Metal5 55.47 %, TopMetal1 30.16 % and TopMetal2
26.25 %. LVS passed 24 of 24 items. Every figure that it recorded equals run 23's (setup
+0.919 ns, hold +0.099 ns, power 24.84 mW). ``signoff_run29.txt`` holds its summary lines.

Run 29o: the steps of ``make signoff`` that follow the sign-off, but its verdict step, run one by
one on run 29's build: 32 passed and 1 failed, ``check-races-low``, a listed miss; each failing
case failed as it must. ``make check-clock`` gave the figures of run 24 (insertion 3.060 ns slow
and 1.193 ns fast, spread 0.391 and 0.157 ns, 886 hold cells, 0.85 %), ``make check-layout``
52.68 % utilization and no shape in the keep-out, and ``make check-em`` passed with the worst
TopMetal2 at 0.323 mA/um of 16, on a VDD strap near the east side.

Run 29a: ``make check-antenna`` on run 29's GDS: no marker on the final GDS, none without the 13
pad diodes, and 36 without all 21 antenna diodes, as the check asks.

Run 29c: ``.ci/run`` on a clean clone of 33356d0: 27 passed, 0 failed, in 31 minutes.

Run 30: ``make signoff`` from a clean clone of ea59541, build/ empty, in 164 minutes. The flow
built the same DEF as run 29 byte for byte, with the same fill counts. Its sign-off run gave SIGNOFF
OPEN with 29 checks passed, record 17 of 17 and lock 3 of 3 among them, drc with no marker in
6,985 s (the kit's extra rules and density included) and LVS 24 of 24, and the mutant bar open.
The project's own checks and the verdict step that follow gave 33 passed and 1 failed: ``check-races-low``, a
listed miss. ``signoff_run30.txt`` holds its summary lines.

Run 30c: ``.ci/run`` on a clean clone of ea59541: 27 passed, 0 failed, in 30 minutes.
