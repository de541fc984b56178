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
- 25aca80 also held the smaller squares to one grid for each tile. That kept their spacing, but
  took 15 to 16 % of the fill area on Metal2 to Metal4 (on the eight tiles of the probe named
  below), and run 28's density deck
  found 7 windows of 800 um in the logic band under the kit's 25 % local density: Metal2 21.96 to
  24.24 %, Metal3 23.57 to 24.20 % (M2Fil.h, M3Fil.h).
- 6de1c42 put every metal square in a box of its pitch, at least half the spacing inside its
  edges; on Metal1 to Metal4 the 2 um and 1 um squares stood 0.225 um inside, and the free area
  kept the other 0.225 um from the wires, so the fill step could shift the grid without bringing
  two squares closer than 0.45 um. On eight tiles (the five above and three in the logic band)
  the probe found no pair under 0.42 um on any layer, with fill areas within 2 % of the fill
  before 25aca80, and the kit's density deck passed on the whole GDS (run 28d, and by hand). But
  the fill step placed the 2.45 and 1.45 um boxes at origins off the 5 nm grid: run 28d's main
  deck marked 1.14 to 1.28 million fill squares a layer on Metal1 to Metal4 (metal1_filler_Offgrid
  to metal4_filler_Offgrid). be70cdf reverts it, so the tree holds 25aca80's fill and its density
  miss. A fill that meets spacing, grid and density at once has not been built; one way is to keep
  the boxes and give the fill step origins on the 5 nm grid.

The floorplan changed (the feeds), so the layout was built again from the floorplan. Placement,
tree, routing and the scan output change followed from it; synthesis was unchanged.


Runs
====

Run 28: ``signoff run signoff/bagley.toml --record -j 8`` on the working build of 25aca80, the
first whole sign-off with the kit's extra rules on this die. Every check that had ended when this
record was written passed, LVS 24 of 24 among them, with the mutant bar open; its drc had not
ended. Of the drc's parts, five of the six parts of the extra rules (the fill and slit rules among
them), the main deck's front and back end and the wells found no marker, the density deck found
the 7 windows above, and the sixth part of the extra rules had run for over 100 minutes. Run 28d:
``signoff run signoff/bagley.toml --only drc,lvs -j 8`` on the GDS of 6de1c42, the same DEF:
stopped by hand once its main deck's back end had reported the off-grid fill.

Windows cut out of the GDS of 25aca80 around eight marked places (30 um around each fill place,
60 um around each feed), each run alone through the kit's ``sg13g2_maximal.drc``, gave no
M1Fil.b to M4Fil.b and no Slt.c.TM2 marker. They gave markers of other rules along the cut edges
(widths, enclosures and wells of shapes cut in two), which a window cannot judge, so these runs
stand only for the absence of the two faults in those places.
