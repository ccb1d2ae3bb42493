Top level, third global route
=============================

Development runs of the top through clock tree and global route, on 4 threads, to remove the
overflow that run *Top level, second global route* left in channel X and at the mouth of Hm.
The partitions' views were written from their routed base layouts (``base/6_final`` of the bank
and the lookup, the same pins and outlines as their closure layouts) into
``build/exuma_rsd_dev_views3``, one corner a session, as ``make abstract-*`` writes them. At SS
the bank's registers come 391.5 ps after its clock pin on average (313.8 to 540.3 ps) and the
lookup's 360.5 ps (242.3 to 426.7 ps). None of these runs counts for sign-off, and no detailed
route was run on them.

::

   make cts-exuma_rsd TOP_BUILD=$PWD/build/exuma_rsd_dev<n> TOP_VIEWS=$PWD/build/exuma_rsd_dev_views3 TOP_CORES=4

Each global route was judged either as the flow's own stage (``do-5_1_grt``, with its repair)
or in a session of its own that routed 30 rounds and wrote the guides and the timing on the
global route's parasitics, before any repair.

Trunk from the foot of V
------------------------

From the foot of X the trunk reached banks 2 and 3 at about 280 ps. With their own trees of
391.5 ps their registers would come at about 670 ps, 70 ps after the window, and the trunk's
three lines along Hm started at the mouth of Hm beside the lookup's feeds. The ``core_clk`` pin
now sits at the foot of V, 252 um of wire from every bank pin, and the lookup gets a line of
its own along the south channel and up X. The first try shared one root buffer between the
banks' way and the lookup's, and let the repeater at Hm drive all three lines along Hm. A
second put each line's driver at the start of its wire, so that the wires ended on the banks'
14 fF pins, which was slower. The flow keeps the third (``flow/exuma_rsd/cts_post.tcl``).
Partition pins before padding, from ``4_1_cts.log``:

========================================  =======  =======  =======  =======  =======
Trunk (SS, placement estimate, ps)        Lookup   Bank 0   Bank 1   Bank 2   Bank 3
========================================  =======  =======  =======  =======  =======
from the foot of X (second global route)  173.4    197.3    202.9    279.6    281.4
foot of V, shared root                    213.7    206.3    212.0    216.2    218.1
foot of V, drivers at the wire starts     220.4    240.8    245.4    246.2    247.7
foot of V, root for V alone, last         211.6    204.3    210.1    209.3    211.2
repeater at the pins
========================================  =======  =======  =======  =======  =======

To land their registers on the top's 570 ps, the banks' pins need 178.5 ps and the lookup's
209.5 ps. The lookup gets there, and the banks come 26 to 33 ps late. After padding and
legalization::

   cts_post: top registers at 590.6 ps, launch FIFO registers at 582.5 ps
   [INFO RSZ-0032] Inserted 4204 hold buffers.
   worst slack max 2.14
   worst slack min -18.87

so the registers' means lie at 572 ps (lookup), 596 to 602 ps (banks), 591 ps (top) and 583 ps
(launch FIFO). Left 25 ps short of its target, the launch FIFO had come at 547 ps, under the
port registers' 560 ps; its line is now padded to the nearest pad. The block's window of 500 to
600 ps for every register is still missed inside the partitions, whose own trees spread over
184 ps (lookup) and 226 ps (bank) from their pins.

Hold after the tree
-------------------

The -62.0 ps after the tree of run *Top level, second placement* was at
``u_lookup/fill_data[189]``, a pin that the top's hold repair cannot reach, since the fill nets
are left without buffers (``place_pre.tcl``). Its need comes from the lookup's view. On the
routed views the lookup's fill pins read -32.9, -21.4 and -18.9 ps after the tree, and -1.7 ps
after the global route's repair (4 endpoints). Every other hold endpoint was repaired.

X and the mouth of Hm
---------------------

A first cut kept the top's cells out of X between the lookup's lowest and highest feed pins
(131.2 to 215.6 um) and out of the first 12 um of Hm. The crossbar scheduler then went into Hm
west of V, where the feeds of banks 2 and 3 run, and its nets to the lookup crossed the banks::

   Total          4163783       1224243           29.40%            12 /  6 / 6088
   [INFO GRT-0018] Total wirelength: 795311 um

That change was taken out. With the trunk at the foot of V instead, and no other change, the
flow's own stage ended its first route of the new placement with no overflow::

   Total          4163751        990355           23.79%             0 /  0 /  0

Its repair after the route then found 2,133 setup misses, the worst -710.2 ps at
``u_launch_fifo.g_store[0].beat[223]``, and was stopped.

Chain wires sent round the banks
--------------------------------

A session on the final trunk's placement routed without overflow too, and then read
-3,696.7 ps of setup and -589.3 ps of hold on the global route's parasitics. The worst path
runs from bank 1 through bank 3 to the launch FIFO::

   1  101.89  126.96  283.23 1292.20 v u_bank3/chain_out_data[195] (rsd_bank)
             2822.48  944.97 2237.16 v place27723/A (BUFx3_ASAP7_75t_L)
   1  167.76  112.50   87.96 2624.93 v place27722/Y (BUFx3_ASAP7_75t_L)
             6227.17 2077.61 4702.54 v _14415_/B (OR2x2_ASAP7_75t_SL)

The two nets span 98 and 134 um but load 102 and 168 fF. Their guides went from LAUNCH round
bank 2 or bank 3 through the north strip, V and the south channel. By the guides, 381 nets ran
more than 100 um longer than their box (192,268 um in all), and only 384 nets crossed the
middle of Hm in LAUNCH, where every one of the 576 chain bits must cross. The top's global route
held back 10% of M3, M5 and M7, so LAUNCH looked full to the router at about two thirds of the
crossings it needs. Keeping the top's cells out of LAUNCH between the chain outputs of banks 2
and 3 (111.3 to 235.4 um), where the placement's 724 repair buffers stood, made it worse: 44
gcells over, 401 nets sent round, -3,620.2 ps. That change was taken out too.

With every vertical track given to the global route (``flow/exuma_rsd/grt_pre.tcl``), the same
placement routes in 74 s instead of about 10 minutes:

==============================================  ==============  ===============
Same placement, session before repair           10% held back   none held back
==============================================  ==============  ===============
overflow (gcells)                               0               0
wire length (um)                                630,327         401,444
nets more than 100 um longer than their box     381             48
nets crossing the middle of Hm in LAUNCH        384             594
setup (ps)                                      -3,696.7        -250.2
hold (ps)                                       -589.3          -3.9
==============================================  ==============  ===============

The -250.2 ps path is the top's last scan flop in the launch FIFO to ``scan_out[22]`` on the
south edge, in the func mode. The flow's own stage then repaired it, from ``5_1_grt.log`` and
its metrics::

   Total          4542594        629291           13.85%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 211 hold buffers.
   globalroute__timing__setup__ws -42.4589
   globalroute__timing__hold__ws -1.68293
   globalroute__global_route__wirelength 403270

That is within 5% of the 1,176 ps period (58.8 ps), on one endpoint (``scan_out[22]``) for
setup and on four of the lookup's fill pins for hold. The picture (runs/exuma_rsd_grt_3.png:
partitions grey, the top's registers green, its other cells blue, pins red) shows the placement
after the tree: the launch FIFO in the two outer thirds of LAUNCH, the scheduler in X and the
feeds' long-wire buffers in Hm.

Not run: the detailed route, any run on the partitions' closure views, and sign-off. The
global route with every vertical track has not been shown to route in detail; LAUNCH's middle
then carries about 600 vertical wires in about 730 tracks.
