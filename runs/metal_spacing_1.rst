Metal spacing 1: the whole-die spacing deck, and the top on the partitions' base views
======================================================================================

Why
---

A top GDS built from a clean checkout of commit ``675bc85`` (``exuma_rsd``, base variant, on the
partitions' closure views) has two M2 edges closer than 18 nm at (423.927, 245.205) um and two M3
edges closer than 18 nm at (429.791, 244.620) um, both in channel LAUNCH beside bank 3, while
sign-off's drc check passed on it. That check runs the flow's ASAP7 deck on a draw of the die's
10 um windows (a fifth of them on the top), and its default draw covers neither place. The deck
itself drops every M1 to M3 spacing marker that touches an edge shorter than 36 nm (its M*.S.1 to
M*.S.6 all carry a ``not_interacting`` filter on short or long edges), so a gap at a line end is
reported by none of its rules.

The deck and its test
---------------------

``signoff/rules/metal_spacing.drc`` reads the whole GDS and marks every pair of shapes of one
layer closer than the kit's minimum: on M1 to M3, 18 nm in any direction at any edge length; on
M4 to M7, the kit's minimum across the tracks (24 nm on M4 and M5, 32 nm on M6 and M7). Every
level's configuration, both revisions, lists it under ``[decks] own``, so sign-off's drc check runs
it on the level's ``files.gds`` and fails on any marker (item ``own/metal_spacing``).

``make metal-spacing-case`` (run by ``make ci``) draws 4 gaps of 12 nm on each of M2 and M3 (long
sides, a line end against a side, two line ends, two wide shapes) and holds the deck to exactly
those 8 markers::

    metal_spacing_case: markers {'M2.S.1': 4, 'M3.S.1': 4}, expected {'M2.S.1': 4, 'M3.S.1': 4}
    metal_spacing_case: PASS, the deck marks the 8 gaps drawn and nothing else

With the flow deck's filter put into the deck for the trial (``space(18.nm).polygons.
not_interacting(edges.with_length(0..36.nm))``), the test fails::

    metal_spacing_case: markers {'M2.S.1': 1, 'M3.S.1': 1}, expected {'M2.S.1': 4, 'M3.S.1': 4}
    metal_spacing_case: FAIL

The flow's deck, run alone on the same case, reports only the wide pair on each layer.

Partitions
----------

The partitions' routed base layouts of this commit (``make final-rsd_bank``, ``make
final-rsd_lookup``, 6 threads each; the bank's router ended with no violation after 8 rounds, the
lookup's after 10): ``signoff run signoff/rsd_bank.toml --only drc -D layout=base`` and the same
for the lookup, each with an output folder of its own::

    rsd_bank    PASS  drc  4 of 4 items passed, 822 s   own/metal_spacing: 7 rules ran, no marker
    rsd_lookup  PASS  drc  4 of 4 items passed, 851 s   own/metal_spacing: 7 rules ran, no marker

The deck took 74 s and 1.0 GB on the bank's GDS. The closure-round layouts, on whose views the
top is built by default, were not built here.

The top on the base views
-------------------------

The closure rounds take hours each, so the top was built on the partitions' routed base views
(``make final-exuma_rsd FINAL_ROUND_rsd_bank=final FINAL_ROUND_rsd_lookup=final
final_variant=base`` with the base GDS files as ``ADDITIONAL_GDS``, 8 threads), at commit
``98e681e``'s scripts. On these views the tree's repair inserted 4,671 hold buffers (the top of
run 12, on the closure views, 27 after global routing), and the global route ended with no
overflow, 14.36% of its resources used, worst setup +13.73 ps and hold -16.61 ps after the hook.

Detailed route, 25 rounds at 8 threads::

    15996 8082 7507 4283 3575 3155 2993 2865 2657 2520 2005 1323 935 774 580 542 509 2280 1088 908 795 684 682 682 682

The route took 3 h 13 min (the last rounds beside the trial below) and left 682 violations, 662
of them in LAUNCH and 641 between y = 236 and 260 um (M3 shorts 112, end-of-line keep-outs on M3
105, M4 72 and M5 51, V3 cut spacings 47, M5 shorts 41, M2 keep-outs 39, M3 spacings 37). The
flow's final report reads setup -57.84 ps (TNS -1,295.71 ps) and hold -8.64 ps at ``fill_data[75]``
into the lookup; the timing of this top on base views decides nothing here.

The deck on the merged GDS (``klayout -b -r signoff/rules/metal_spacing.drc``, 412 s, 1.5 GB)
marks 54 gaps: 49 on M3 and 5 on M2, at x = 421.7 to 430.1 and y = 241.1 to 257.0 um. Every one
lies within 0.3 um of a router violation on its layer, for example::

    M2.S.1  (424.395, 242.955)  router: Metal Spacing and end-of-line keep-outs, _01992_ and net38681
    M2.S.1  (424.395, 245.655)  router: Metal Spacing and end-of-line keep-outs, _02006_ and net38680

None lies at the two reported places, since this top is not the reported one: its partitions'
views, and so its hold buffers and its router's result, differ. The picture shows M2 to M5 of
LAUNCH from x = 419.5 to 433.5 and y = 240 to 250 um, bank 3's edge at the left, the markers in
red; M5 (violet) is full from edge to edge with the wires that cross Hm:

.. image:: metal_spacing_1.png
   :width: 450

A run of sign-off's drc check with ``--seed 1`` on this top was started and did not finish, so
whether that draw reports these gaps was not seen here.

Cause
-----

Every violation left after the 15th round but 14 lies in LAUNCH (528 of 542), 483 of them between
y = 236 and 260 um, at the south end of the cells that ``flow/exuma_rsd/launch_place.tcl`` lays out
beside bank 3's chain outputs (235 to 318 um). Both of the reported places lie in that band. The
layout there, read on the global-routed database:

- Each launch bit has one chain output on bank 2 and one on bank 3, mirrored about Hm, and its
  cells stand in one half of LAUNCH, so one wire of every bit runs the length of LAUNCH past Hm.
  500 signal nets with a pin in LAUNCH cross y = 236 to 246 um: 128 of bank 3's chain outputs
  and 370 nets of the buffers that the placement's repair put on them.
- The cells of the north half fill 58 to 70% of LAUNCH's rows from 236 um upward, against 2 to
  7% from 200 to 232 um, which are left to the wires that cross Hm. Each 4 um band from 236 to
  252 um holds 56 to 69 hold buffers.
- The global route's congestion report at its 5th iteration names the gcell at (429.78, 244.53)
  to (430.35, 245.10) um, vertical capacity 23 against a use of 24, at the M3 place; its final
  report has no overflow.
- The 15th round's violations there are mostly on M3 (95 shorts, 93 end-of-line keep-outs, 28
  end-of-line spacings, 26 metal spacings) and M4, between the crossing wires and the pins of the
  packed cells: the router runs out of vertical tracks where the full crossing traffic meets the
  first rows of cells. The rounds' reports show the mirror image in the south half at y = 80 to
  120 um (569 violations at round 5), which the router cleared by round 15.

So the gaps are the detailed router's leftovers: the router ends its 25th round
(``DETAILED_ROUTE_END_ITERATION = 24``) with violations, and the GDS is streamed from that
database as it stands. Every marker lies at one of those violations, and none elsewhere, so no
later step (fill, the final report, the merge with the partitions' GDS) added a gap here.

Trial: the halves spread from Hm
--------------------------------

In a work tree and build folder of its own, ``launch_bits.tcl`` stretched each half's places from
2 um off Hm's side of its bank, instead of from its pins' span, to the core's end, so that LAUNCH's
rows hold the cells at 41 to 51% from Hm outward, with no empty band. At global route it read
better on every count: 2,991 hold buffers at the tree, wire length 401,254 um against 423,467,
1,513 fewer nets routed, 13.63% of resources used, worst setup +17.00 ps and hold +1.90 ps after
the hook. The detailed route did not: after 5 rounds it had 3,418 violations against 3,155, and
they had moved to Hm's side of each half (south 2,890 at y = 100 to 160 um, north 317 at 200 to
240 um), where the whole crossing traffic now meets cells. The trial was stopped after round 5,
and the scripts are unchanged.

Not run
-------

- The top on the partitions' closure views, which is the default build and the layout of the
  report; the two reported places were not measured on it here.
- A mend of the crossing. What the trial shows is that the cells and the crossing traffic must not
  share rows at full load; moving the cells only moves the place where they meet. Candidates not
  tried: keeping a band of LAUNCH's width free of cells along the whole channel for the crossing
  wires (about a third of the width, at the rows' cost), or moving each bank's chain pins so that
  the two pins of a bit no longer mirror each other about Hm, which changes the banks' floorplans
  and needs the partitions laid out again.
