Top level, second global route
==============================

Global routes of the second placement (run *Top level, second placement*), on the same views of
the placed partitions, so these are development runs for judging the floorplan and none counts
for sign-off. Each judged route ran 30 rounds in a session of its own on the clock-tree database,
with the top's layer settings (``flow/exuma_rsd/grt_pre.tcl``), and dumped the per-layer
congestion map (the GUI's routing heat map, written offscreen). The last one also ran as the
flow's own stage with its repair. Overflow is the router's total over all layers.

==========================================  ==========  ==========  =====================================
Route                                       Vertical    Overflow    Where
                                            tracks
==========================================  ==========  ==========  =====================================
first placement, buffers left by the        75%         95,166      everywhere along LAUNCH and over
scan stitch                                             (round 10)  banks 2 and 3 beside it
the same, 90% of the vertical tracks        90%         90,820      the same
                                                        (round 10)
stitch buffers removed                      90%         5,220       the two ends of LAUNCH and the
                                                                    banks' corners beside them
FIFO balanced to the target                 90%         81          where LAUNCH meets the south
                                                                    channel and the north strip
FIFO bits also in the rows under            90%         33          X beside banks 0 and 1 and at the
LAUNCH's ends                                                       mouth of Hm, one gcell in Hm
==========================================  ==========  ==========  =====================================

Crossing Hm in LAUNCH
---------------------

Every bit of the launch chain has one pin on bank 2's east edge (28 to 111 um up the die) and one
on bank 3's (235 to 318 um), so one of its two wires crosses the 124 um between them in LAUNCH,
576 wires in 11.922 um. With the platform's 75% of the tracks, the 730 vertical tracks past the
straps leave 548. At round 10 of the first route 1,594 nets crossed Hm with a pin in LAUNCH:
1,004 and 467 were two-pin nets of buffer chains, most of them without a load, which the placer
had put on the scan chains in name order before the stitch moved every scan input. A test with
M8 declared as a routing layer of no capacity, which gives M7 over the banks half its tracks,
changed nothing (92,791 at round 10): a wire from LAUNCH can reach M7 over a bank only through a
horizontal layer, and over a bank there is none.

Hold buffers at the ends of LAUNCH
----------------------------------

With the stitch's buffers removed the middle of LAUNCH cleared by the last round (1 gcell), and
5,220 remained at its two ends, from the congestion report::

   LAUNCH south  461 gcells, vertical 437
   LAUNCH north  406 gcells, vertical 376
   banks        4,309 gcells, at y 0 to 40 um in bank 2 and 300 to 335 um in bank 3

The clock tree had put 5,666 hold buffers in, 4,871 of them in LAUNCH, which filled its rows to
55%. The FIFO's registers came at 602 ps on average, beat register A's at up to 658 ps, against
about 605 ps for the registers of banks 2 and 3, and nearly every bit's chain input took two
buffers. Legalized far from their flops, into the
south channel and the north strip, they pulled each FIFO scan and data net down or up the end of
LAUNCH. Balanced no later than the top's target, the FIFO came at 562.9 ps with 4,641 hold
buffers, and the route kept 81: at y 11 to 13 um and 333 to 336 um, where LAUNCH meets the
channels across its ends. The FIFO's bit walk had skipped the rows of the south channel and the
north strip under LAUNCH's ends, since they start west of LAUNCH, and had crowded the first rows of
LAUNCH with the farthest bits. With those rows taken in, the route keeps 33.

Last route
----------

From the congestion session's log::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              715200        213940           29.91%             1 /  0 /  1
   M3             1059226        266909           25.20%             1 /  0 /  1
   M4              695972        236138           33.93%             1 /  0 /  7
   M5              742908        154705           20.82%             0 /  2 / 23
   M6              433495         93252           21.51%             0 /  0 /  0
   M7              549007         57894           10.55%             0 /  1 /  1
   Total          4195808       1022838           24.38%             3 /  3 / 33
   [INFO GRT-0018] Total wirelength: 651581 um

The 33 lie in channel X beside the west edges of banks 0 and 1 (M5 at y 142 to 147 um and 193 to
195 um), at the mouth of Hm beside X (M4), and at one gcell in the east end of Hm. LAUNCH itself
is clear. In X the lookup's four feeds leave 84 um of its east edge (131 to 216 um up the die) for
the 42 um that the banks' inputs and Hm take between them (152 to 194 um), so about 580 wires turn
up or down X near Hm. The flow's own stage, timing-driven and on 4 threads, ended its 30 rounds
with 52::

   M4              695972        228356           32.81%             1 /  0 /  4
   M5              742908        153804           20.70%             0 /  4 / 37
   M6              433495         94929           21.90%             1 /  0 /  1
   M7              549007         53095            9.67%             0 /  1 / 10
   Total          4195808       1004885           23.95%             2 /  5 / 52

The stage's repair then found 430 slew and 74 capacitance violations on the global route's
parasitics and put 1,626 buffers on 430 nets, and its incremental route stopped on the overflow::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So no timing after the global route was read. After the clock tree, on the placement's estimate,
the top had -0.01 ps of setup slack and -62.0 ps of hold slack (run *Top level, second
placement*). The top was not routed in detail, since its global route is not free of overflow.

Not run: detailed routing, the global route on the partitions' final views, and sign-off.
