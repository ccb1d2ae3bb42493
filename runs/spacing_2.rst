Spacing 2: every same-layer spacing rule of the kit, on the whole die
=====================================================================

Why
---

The deck of run *Metal spacing 1* measured only the minimum spacing: M1 to M3 at 18 nm, M4 to M7
across the tracks. The kit's other same-layer spacing rules (corner to corner, tip to side, tip
to tip, line ends on adjacent tracks, via spacing, the front-end layers) were read only by the
flow's deck in sign-off's draw of 10 um windows, and that deck drops M1 to M3 markers at short
edges. A 19.1 nm corner-to-corner gap on M2 (M2.S.6, 20 nm) and two M4 wires 20 nm apart tip to
tip (M4.S.2, 40 nm) got no marker from the earlier deck.

The deck
--------

``signoff/rules/spacing.drc`` replaces ``metal_spacing.drc`` in every level's configuration of
both revisions (``[decks] own``), so sign-off's drc check runs it on the level's whole GDS and
fails on any marker (items ``own/spacing/RULE``). It holds every rule of the *ASAP7 design rule
manual* (release 1p7) whose spacing is between shapes of one layer, 102 report categories in
all:

- front end: WELL.S.1 and S.2, FIN.S.1 (exact pitch), GATE.S.1 (exact pitch) to S.3, ACTIVE.S.1,
  S.2A and S.2B, GCUT.S.3, SDT.S.1;
- middle of line: LISD.S.1 to S.3 and SRAM.LISD.S.4, LIG.S.1 to S.5, V0.S.1 to S.4;
- M1 to M3: S.1 to S.6, each edge classed by its length (a tip is 36 nm or less, split at 24 nm);
- V1 to V3: S.1 (aligned 18 nm, not aligned 27 nm) and the corner rules S.2 to S.4 by the 5 nm
  end-cap of the metal above;
- M4 to M7: S.1 across the tracks (24 and 32 nm), S.2 along them (40 nm), S.3 and S.4 line ends on
  adjacent tracks, S.5 parallel run (44 nm);
- V4 to V9 and M8, M9: spacing and corner rules, M8 and M9 by edge length.

The manual's text was read from the kit's copy of the manual; its figures were not. Where the
text leaves a rule open, the deck's header states the reading taken: S.3 and S.4 of M4 to M7,
ACTIVE.S.2A (nets are not extracted: two transistors' ACTIVE count as one net only where LISD
crosses the gap), and V4 to V7 S.1 and S.2, one value, run as one rule. Corner-to-corner rules
count only shapes that face each other neither along x nor along y, so a line end beside the
side of a wire on the next track is spacing (S.1 or S.2), not a corner. Rules between two layers
(GATE to ACTIVE, LIG to LISD and the like) are not in the deck.

The case and its test
---------------------

``tests/cases/spacing_case.py`` draws a 3 um tile for each rule with one breach in it (the two
examples above among them, and the earlier deck's four 12 nm gaps on M2 and M3), and 22 tiles of
legal layout: wires at each metal's pitch with line ends 31 nm and more apart, vias under their
metal on a grid, M8 and V4 to V9 at their spacing, and two cell instances whose M1 and M2 rails
touch. ``tests/spacing_case.py`` (``make spacing-case``, run by ``make ci``) holds the deck to
every tile: each rule marked in its own tile, in each tile only the rules listed for it (where a
breach also breaks a second rule, as capped vias closer than 23 nm do with their caps, the tile
lists both), nothing in a legal tile, and no marker outside the tiles::

    spacing_case: 195 markers in 130 tiles; 108 tiles of breaches cover 102 rules, 22 legal tiles
    spacing_case: PASS, the deck marks each rule where it is broken and nothing in the legal tiles

Every one of the deck's 102 report categories has a tile. Seen failing on changed decks (the
test takes a deck as its second argument):

- with the M1 to M3 corner rule removed, 6 tiles differ (M1.S.6, M2.S.6, M3.S.6 unmarked, and
  the capped-via tiles lose their cap markers);
- with tips taken as edges over 36 nm, as a filter on short edges would, 19 tiles differ
  (LISD, LIG and M1 to M3 S.2 unmarked in their tiles and 30 false markers in each legal tile).

Two readings were mended while the test was written: KLayout's ``not_opposite`` option marked a
line end beside a parallel wire as a corner (6 markers in each M1 to M3 legal tile), and a first
S.4 of M4 to M7 marked every side under 40 nm; the S.4 check now takes only steps that end at an
inner corner of the joined wires.

A stock block
-------------

The requirements' bar is "no violation beyond a stock block's". The flow's own design ``gcd``,
built with the stock ASAP7 flow (``make -C $FLOW_HOME DESIGN_CONFIG=designs/asap7/gcd/config.mk``,
2 threads), routes with no violation. On its final GDS (21 s):

=========  =======  ============================================================
Rule       Markers  What
=========  =======  ============================================================
V2.S.1     118      V2 on adjacent tracks, one track apart along: corners 25.5 nm
M1.S.2     84       cell pins: a short M1 edge 18 to 24 nm from a side (83 at the
                    top, between abutted cells; 1 inside OR5x1)
V1.S.1     76       as V2.S.1, on V1
M3.S.6     71       corners 18 to 20 nm
M2.S.6     57       corners, for example 8 by 18 nm apart (19.7 nm)
M1.S.6     40       corners between cell pins
M1.S.4     19       tips under 24 nm closer than 31 nm
M1.S.5     10       tips of 24 to 36 nm and under 24 nm closer than 31 nm
M3.S.2     8        a tip 21 nm from a side
M4.S.3     2        line ends on adjacent tracks closer than 40 nm
=========  =======  ============================================================

485 in all, none on the front-end layers. The flow's deck on the same GDS, whole (46 s), marks
nine M1.S.2 (under a blank category name), three V1.S.4, two LIG.S.4-5 inside DFFHQx4 (a cell
that the project's partitions do not use), 22 GATE.S.1 and five via rules that are not spacing.
So the router, held to the technology LEF, leaves breaches of the manual's rules that the LEF
does not give it (vias on adjacent tracks not aligned, corners of line ends, tips beside sides),
and the cells' pins break M1's tip rules where cells abut. Sign-off's drc check counts such
rules as ones that stock blocks break (drc_stock_markers); the project's deck fails on them.

Matched against gcd's routed signal nets (``scripts/marker_nets.py``, which reads the DEF's wires,
vias and patches at their layers' minimum width and counts the nets within 2 nm of each marker): all 118 V2.S.1 markers lie between vias of two nets; of the corners, 38 of
M2.S.6's 57 and 30 of M3.S.6's 71 lie within one net, whose shapes the router does not space
from each other, and 6 and 29 between two nets; the rest (13 and 12 corners, 70 of the 76 V1.S.1 pairs
and 5 M3.S.2) met no wire of a signal net there.

Trial: the router held to 27 nm between V1 and between V2
---------------------------------------------------------

The technology LEF gives V1 and V2 a cut spacing of 18 nm in any direction, where the manual
asks 27 nm of two vias that are not aligned. In a copy of the LEF outside the tree, with V1's and
V2's ``SPACING 0.018`` set to ``0.027`` (``TECH_LEF`` on the flow's command line), gcd again
routes with no violation, its total negative slack -6,586.77 ps against -6,527.24 ps (the
design's own clock is tighter than it can meet in either). The deck then marks::

    V2.S.1 0 (118)   V1.S.1 70 (76)   M2.S.6 40 (57)   M3.S.6 26 (71)   M3.S.2 14 (8)
    M1.S.2 82 (84)   M1.S.4 19 (19)   M1.S.5 11 (10)   M1.S.6 42 (40)   M4.S.3 2 (2)   M4.S.5 2 (0)

So the router keeps the manual's via rule where the LEF gives it to it, and the corners of M2
and M3 fall with the diagonal vias. The V1 pairs left stand 20 nm apart along x and 18 nm along
y, 26.9 nm corner to corner, which the LEF's 27 nm should forbid; why the router passes them was
not found. The cells' M1 markers do not change. Nothing of this is in the project's flow.


Not run
-------

- The partitions: the lookup's base layout of this commit routed again with no violation
  (router rounds 22418 4867 4148 661 186 99 14 10 10 0, as before). The deck, run alone on its
  GDS (``klayout -b -r signoff/rules/spacing.drc``, one thread, beside the partitions' routes),
  had not ended after 48 minutes at about 2.1 GB, where it takes 21 s on gcd and the earlier
  minimum-spacing deck took 74 s on the bank (a first start ran 22 minutes and was stopped to
  try a reading of the corner rules that reads only edges near convex corners; on gcd that
  reading changed the corner counts, M2.S.6 57 to 47 and M1.S.6 40 to 162, and ran no faster, so
  it was dropped). The run was stopped for lack of time, so the
  lookup's markers, and whether sign-off's drc check lets the deck run that long, are not known.
  Which rules take the time was not measured: the corner rules' candidate pairs include every
  pair of wires at the minimum spacing on M1 to M3, and they are filtered one by one in the
  deck's Ruby, which is the first suspect. The bank's base route was in its last router round
  and was not read.
- The top: the build cache was empty at the start of this run, and no top GDS exists, so the
  deck has not been seen failing at the two reported places, (423.927, 245.205) and
  (429.791, 244.620) um. The deck marks any gap under 18 nm there under M2.S.1 to S.5 or M3.S.1
  to S.5 by the lengths of the edges, as the tiles "M2 12 nm" and "M3 12 nm" show.
- A mend in the project's flow: the classes above come from the router and from the cells'
  abutment, at every level, stock block included. The trial shows that a variant of the
  technology LEF can hold the router to one of the missing rules; the others (corners, tips
  beside sides, line ends on adjacent tracks) and the cells' M1 pins were not tried, and every
  layout would have to be made again with such a LEF.
