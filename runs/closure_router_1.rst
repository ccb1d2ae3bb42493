Closure router 1: why the closure ECO's detailed route stops with DRT-1231
==========================================================================

Both timing closure ECOs stopped in the detailed router on a scan pin of a flop that the ECO had
not touched (runs/rsd_lookup_closure_1.rst, runs/rsd_bank_closure_2.rst)::

   [ERROR DRT-1231] Pin g_lane\[3\].u_lane.u_slots.g_slot\[5\].entry\[27\]$_DFF_P_/SE does not have access point

This record gives the cause, found on the databases written just before the closure's detailed
route, and the change to ``flow/common/closure.tcl`` that followed. The experiments ran on 4
threads, one detailed route at a time, outside the flow.

Cause
-----

Pin access is not missing. The router reports ``#stdCellPinNoAp = 0``, and each named pin has a
stored preferred access point. The flops' masters, places and orientations are those of the base
layout, and their neighbours are unchanged.

The stop comes from a wire that the closure keeps from the base route. The base route leaves its
wires cut at the edges of its tiles, which lie on gcell lines (570 DBU apart). Where such a line
crosses a pin, one piece of the net's wire can end on a sliver of the pin a few nm wide, while every
access point of the pin lies on the other side of the line. When a later detailed route cuts a tile
on that line, the tile on the sliver's side takes the pin in without an access point and stops.
A base route never meets this, since it starts with no wires, and the functional ECO stage holds
its kept nets as fixed shapes, so its router never sees them as wires.

===========  ========================================================================================
Partition    Evidence
===========  ========================================================================================
lookup       The SE pin's M2 shape runs over x 35,905 to 36,923. ``net6921`` keeps one M2 path from
             35,433 to 35,910 and one from 35,910 to 35,937. 35,910 is 63 gcells, an edge of round
             0's tiles of 7 gcells, and the pin's access point is at x 36,909.
bank         The SI pin runs over x 44,909 to 45,032, and ``_03703_`` ends at 45,030, 79 gcells, an
             edge of the tiles shifted by 5 gcells (79 mod 7 is 2), which round 2 uses. That is the
             round in which the bank stopped. The access point is at x 44,937.
===========  ========================================================================================

A scan of the kept wires for a segment end or via on a gcell line across one of the net's own
pins lists 44 nets in the lookup and 33 in the bank. Both lists hold the nets named above.

Experiments
-----------

===  ===========================================================  ==============================================
Run  What ran                                                     Outcome
===  ===========================================================  ==============================================
E1   the lookup before its route, ``detailed_route`` as the       DRT-1231 on the same SE pin in round 0, 7
     closure runs it, on 4 threads instead of 8                   minutes in: the thread count does not matter
E2   as E1, with the 44 listed wires destroyed                    round 0 1,521 violations, round 1 707, round 2
                                                                  under way when stopped at 45 minutes, no
                                                                  DRT-1231
E3a  the bank before its route, a first router step with tiles    the tool aborts on an assertion
     shifted by 5 gcells (``drt::step_dr``)                       (``initDR_mergeBoundaryPin``), no result
E3b  the bank, a skipped first step, then the shifted step        DRT-1231 on ``u_bins.g_bin[16].u_record.q[3]``
                                                                  SI within 3.5 minutes; that pin is on the
                                                                  scan's list (x 53,010, 93 gcells)
E3c  as E3b, with the 33 listed wires destroyed                   the shifted round finishes with 889
                                                                  violations in 28:48, no DRT-1231
===  ===========================================================  ==============================================

Change
------

``flow/common/closure.tcl`` now destroys, before the detailed route and before each antenna
re-route, the kept wire of every net that ends on a gcell line across one of its own pins, and
routes those nets again. On the lookup's closure it took 5 seconds::

   closure: destroyed the wires of 96 nets, 135 nets touched (79 s)
   closure: destroyed the wires of 44 nets cut on a gcell line at a pin (85 s)
   closure: 179 nets to route (86 s)

The scan removes more wires than needed: in the bank's first two rounds the router passed five of
the listed wires without stopping. It compares the wire's geometry with the pin shape only, since
the router's full list of access points is not reachable from Tcl or Python.

The same session found that the lookup's closure ran on 8 threads while its hash counted 4,
because the lookup's stage settings set ``NUM_CORES`` after the closure's own. ``flow/closure.mk``
now sets the closure's thread count last.

Not run
-------

No closure ECO ran to its end with the change, so neither partition has a closure layout, and the
final layouts stay the routed base layouts. E2 and E3c show only that the router gets past the
rounds where it stopped. Routing the whole block again from no wires was not tried.
