Lookup route 5: the clock tree balanced again on the global route
==================================================================

The lookup's routed tree of runs/rsd_lookup_route_4.rst spread its registers over 338.8 ps at SS,
against 79 ps on the tree's own estimate, and its IR drop read 2.764% against the partition's 2.0%.
This record finds both causes on that run's databases, and follows the first runs of the lookup at
its new outline (76.788 x 332.64 um, 45.0% at floorplan) to global route.

Where the routed arrivals part from the estimate
------------------------------------------------

Each gated group's mean register arrival was measured at SS on the clock-tree database (placement
parasitics, the clock wires estimated on M3 and M4 as the tree hooks do) and on the routed database
with its extracted parasitics. Lane 0's groups moved by 11 to 12 ps, but those of lanes 1 to 3 and of
the bank multiplexer by 100 to 196 ps. Almost all of the difference lies above the clock gates, in
the branch nets of the tree and in the balance chains:

.. list-table:: Clock gate input at SS (ps)
   :header-rows: 1

   * - Gate
     - Tree estimate
     - Global route
     - Routed
   * - lane 2, slot 5
     - 307.7
     - 515.8
     - 496.5
   * - bank multiplexer, bank 1
     - 317.2
     - 471.1
     - 459.8

The branch net ``clknet_1_1_0_core_clk`` drives eleven leaf buffers over the upper half of the
lookup. Its slew at the far leaf read 49.0 ps on the estimate, 352.9 ps at global route and 356.9 ps
routed. One balance chain hop, ``clock_balance_net_238`` (39.7 um between its pins), was routed with
23.6 fF and 3.03 kOhm, where other clock nets of the same span read 5.5 to 10 fF and 0.63 to 0.77
kOhm, so it was detoured threefold. The global route's parasitics already gave the routed arrivals
within 20 ps, so the tree can be balanced there, before detailed routing.

The fix is a hook after the flow's global route (``flow/rsd_lookup/grt_post.tcl``). It measures each
group's mean on the global route's parasitics, moves every group to the lowest common arrival that its
balance chain allows by taking out or adding chain buffers of about 24 ps, routes the changed nets
incrementally and measures again, three rounds at most. Only then are slew, setup and hold repaired,
each followed by an incremental route.

Where the IR drop came from
---------------------------

The worst nodes of the VSS analysis all lie on one rail, at y = 80.46 um between x = 30.4 and 43.6 um,
up to 19.3 mV. That rail is the first below the macro columns (their bottom edge is at 81.6 um), just
outside the rows' halo of 1.08 um. The macro grid had the same halo, so the core's M5 straps stopped
at 80.52 um and never crossed the rail, whose cells (clock leaf buffers among them) drew their current
along M1 and M2 from beyond the columns. The macro grid's halo is now 0.54 um, so the core straps cross
that rail (``flow/common/pdn.tcl``). The bank's grid takes the same change.

The new outline at global route
-------------------------------

With the feeds of all four banks on every other track around Hm's centre, the first global route
(clock tree as before, four threads) ended one gcell over on M5 after 30 extra rounds and stopped:

::

   M5              642530        145871           22.70%             0 /  1 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing gcells lie at x = 60 to 72 um, y = 165 to 180 um, among the bank multiplexer's nets
(``u_steer.g_bank[*].entry_next``) beside the feed pins. The feeds now take every third track
(``flow/rsd_lookup/pins.tcl``), and the next placements routed with no overflow.

Two trees were then built on the same placement at four threads and balanced again at global route:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers' mean at the tree
     - Groups at global route, before
     - After balancing
     - Registers' mean
   * - as before
     - 372.7 ps
     - 360.4 to 472.4 ps
     - 400.3 to 427.0 ps
     - 415.0 ps
   * - with buffers every 30 um
     - 409.2 ps
     - 398.4 to 449.0 ps
     - 419.5 to 449.2 ps
     - 441.7 ps

Buffers every 30 um along the tree's wires added 37 ps of insertion and balanced no better, so the
tree stays as it was. Both trial runs then stopped in the repair (``EST-0104 inconsistent parasitics
state``), since the hook opened the incremental route before ``repair_design``; the hook now repairs
first and opens the incremental route after, as the flow's own step does.

The lookup's route stage
------------------------

The route stage then ran at eight threads on the new placement with the tree as before. The tree
and the first global route repeated the four-thread trial exactly (372.7 ps at the tree, groups
from 360.4 to 472.4 ps at global route, no overflow). The hook balanced the groups to 400.3 to
427.0 ps in three rounds (12 chain buffers out, 119 in), registers' mean 415.0 ps. Its repair then
stopped again with EST-0104, and a new estimate of the parasitics cleared it:

::

   grt_post: repair_design_helper stopped (EST-0104), estimating the parasitics again
   [INFO RSZ-0038] Inserted 13 buffers in 5 nets.
   [INFO RSZ-0094] Found 139 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1327 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   worst slack max -63.04
   worst slack min -18.30

Setup repair left 4 of 139 endpoints, the worst at ``fill_ready``'s register, and hold repair 15
buffers with a few endpoints at -18.6 ps, inside 5.4% and 1.6% of the period. The incremental
routes after each repair ended with no overflow, so the detailed route started.

.. list-table:: Lookup at global route, SS (ps)
   :header-rows: 1

   * - Figure
     - Route 4 (no repair)
     - Route 5
   * - clock groups at global route
     - not balanced there
     - 400.3 to 427.0
   * - setup after repair at global route
     - not repaired
     - -63.0
   * - hold after repair at global route
     - -149 before repair, not repaired
     - -18.3
   * - overflow
     - 0
     - 0

The detailed route was stopped twice by the kernel's out-of-memory killer at about 18 GB (signal 9),
while the bank's detailed route and other runs shared the machine's 47 GB, and was started again
each time once 21 GB were free. The third start ended with no violation after ten passes (20,969,
4,720, 4,032, 528, 104, 33, 12, 8, 8, 0) in 1 h 24 min at eight threads, 19.2 GB at its peak.

The flow's final report on the routed database, with the flow's own extraction:

::

   worst slack max -45.10
   tns max -553.90
   setup violation count 43
   hold violation count 6
   max slew violation count 62

The worst hold path (-21.86 ps) ends at lane 1's output register ``lane_program[15]``, whose clock
leaf arrives at 319 ps. The worst slews (up to 462.7 ps against 320 ps) lie on nets of lane 2's
entry data. The closure ECO and the whole sign-off run of this layout were not run in this
revision.

.. list-table:: Lookup routed, flow's final report, SS (ps)
   :header-rows: 1

   * - Figure
     - Route 4
     - Route 5
   * - setup
     - -313.1
     - -45.1
   * - TNS
     - -38,955.8
     - -553.9
   * - hold
     - -181.0
     - -21.9
   * - router violations
     - 0
     - 0
