Lookup closure 1: the closure ECO stops in its detailed route
==============================================================

The timing closure ECO (``make closure-rsd_lookup``) ran on the lookup's routed base layout of
route 5 and on sign-off's parasitics of that layout at SS and FF. Its repair worked as on the bank.
Its detailed route stopped in the first round with an error of the router, so no closure layout
was written, and the lookup's final layout for this revision stays the base layout of route 5.
``signoff/rsd_lookup.toml`` and the top's views read that layout.

Repair
------

From the closure's log::

   closure: timing before repair (53 s)
   closure: max endpoints violated 27
   closure: min endpoints violated 7
   [INFO RSZ-0051] Resized 40 instances: 2 up, 0 up match, 0 down, 38 VT
   [INFO RSZ-0032] Inserted 9 hold buffers.
   closure: timing after repair (76 s)
   closure: max endpoints violated 4
   closure: min endpoints violated 2
   closure: cells added 39, removed 0, swapped in place 36, resized 1, moved 0, rewired 39 (82 s)
   closure: destroyed the wires of 96 nets, 135 nets touched (82 s)

So even a routed closure layout would have kept 4 setup and 2 hold endpoints failing on the base
parasitics.

Route
-----

The detailed router found an access point for every pin, then stopped at 30% of its first round::

   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 145301
   [INFO DRT-0081]   Complete 482 unique inst patterns.
       Completing 30% with 463 violations.
   [ERROR DRT-1231] Pin g_lane\[3\].u_lane.u_slots.g_slot\[5\].entry\[27\]$_DFF_P_/SE does not have access point
   Error: closure.tcl, 279 DRT-1231

The flop named is one that the closure did not touch. A database written just before the route
shows the same master, place and orientation as in the base layout, no new or changed cell within
1.5 um and two rows of it, and its scan enable net (``net6921``, 45 pins, driven by a buffer that
the repair left as it was) still carrying its routed wire. Clearing
the pin access that the base route had stored in the database, as the functional ECO stage does
before its route, gave the same error at the same place, so that change was not kept. The cause
inside the router was not found.

========================  ===================  ==========================================
Figure                    Base, route 5        Closure 1
========================  ===================  ==========================================
setup, flow final report  -45.1 ps             not reached (4 endpoints on sign-off
                                               parasitics after repair)
hold, flow final report   -21.9 ps             not reached (2 endpoints after repair)
layout                    GDS                  none, router error DRT-1231
========================  ===================  ==========================================

Open
----

- The lookup keeps its base layout's timing misses, listed under ``rsd_lookup:slack``.
- A closure route that the router completes: routing only the touched nets with every other wire
  held, as the functional ECO stage does, or a full detailed route of the repaired placement (about
  1.5 hours and 19 GB on this machine) were not tried.
