Top level, global route with moved ports
=========================================

The first top placement overflowed channel X in a global route estimate (25,026 gcell overflows,
run *Top level, first placement*). The lookup drove its lane buses from bands along its whole east
edge, and the banks took their feeds along the lower half of their west edges, so every lane bus
and every bank feed ran along X to the scheduler at mid-height. The ports were moved (DR-20 in
the review table):

- the lookup's ``slot_*``, ``grant_*``, ``lane_*`` and ``evt_*`` ports sit within about 50 um of
  mid-height on its east edge, every other track, lanes 0 and 1 below the shared ports and lanes
  2 and 3 above them (``flow/rsd_lookup/pins.tcl``);
- each bank's ``bank_in_*`` ports sit at the west end of its north edge, every other track,
  which faces Hm at the corner where X meets Hm for banks 0 and 1, and where V meets Hm for
  banks 2 and 3 (``flow/rsd_bank/pins.tcl``).

Both partitions were placed again, their views written from the placed databases
(``TOP_ABSTRACT_STAGE=3_place``), and the top placed on them. The estimate is the same scratch
global route as before: M2 to M7, the platform's 0.25 adjustment, 10 rounds of congestion
repair.

Results
-------

The tool's summary::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              602669        110624           18.36%             6 /  0 / 4599
   M3              759609        142983           18.82%             0 /  7 / 1444
   M4              588765        111073           18.87%             7 /  1 / 1305
   M5              558065         74379           13.33%             1 /  4 / 357
   M6              369342         42424           11.49%             4 /  0 / 397
   M7              353265         23804            6.74%             0 /  2 / 63
   Total          3231715        505287           15.64%            18 / 14 / 8165

==================  ==================  ==================
Region              First placement     Moved ports
==================  ==================  ==================
X                   4,646               36
LAUNCH              556                 417
Hm west             17                  1,655
Hm east             19                  12
V, south            0                   0
over partitions     19,078              6,045
all                 25,026              8,165
==================  ==================  ==================

Channel X is clear. Nearly two thirds of what is left lies within 30 um of the corner where X
meets Hm (x 85 to 115 um, y 150 to 195 um), over the west ends of banks 0 and 1 and in Hm
between them. The nets there are the lane buses (``lane_entry``, ``lane_program``), the
crossbar's multiplexer outputs (``u_xbar.g_bank[*].entry_next``) and the banks' feeds
(``bank_in_entry``). Every lane bit fans out to the four banks' multiplexers, and the feeds of
all four banks leave the same corner, so the corner carries the whole crossbar. Over a partition
only M7 is free and it runs upright, so any horizontal demand there is overflow.

The rest is bank 2's chain output into the launch FIFO in LAUNCH (``chain_2_data``, 417 in
LAUNCH and about 1,100 in the corner of Hm east and LAUNCH), and two nets per bank row that
cross a bank horizontally (70 gcells a 20 um bin at y 100 and 280 um). These were routed around
nothing, since 10 rounds were too few.

Next
----

The real top route (``GLOBAL_ROUTE_ARGS`` in ``flow/exuma_rsd/config.mk``) runs 30 rounds and is
allowed to go on with overflow, so that every level reaches a routed database and a whole
sign-off run. The crossbar's corner needs more than pin moves: the 4x4 multiplexer sits where
four lane buses meet four feeds. Placing the multiplexer inside the lookup, so that the lookup
drives one bus for each bank and the corner carries point-to-point buses only, is the change to
weigh next. It moves a stage across the boundary and needs a review of its own.

Not checked
-----------

This is an estimate on placed partitions with ideal clocks; the placement was not repeated after
the clock tree. The two bank-crossing nets were not traced to their drivers.
