Top level, second placement
===========================

The top's floorplan, pins, launch FIFO placement and power grid for the partitions at 45%
(158.544 x 155.52 um banks, 76.788 x 332.64 um lookup) and RTL change 2, taken through synthesis,
floorplan, placement and clock tree on 4 threads:

::

   make cts-exuma_rsd TOP_BUILD=$PWD/build/exuma_rsd_dev4 TOP_VIEWS=$PWD/build/exuma_rsd_dev_views2 TOP_CORES=4

These are development runs, only for judging the floorplan. The views are those of the placed
partitions (the bank's and the lookup's ``3_place`` databases of commit ``3fc068e``): their LEF as
``scripts/abstract.tcl`` wrote it, and, for timing, the Liberty and clock latency of the earlier
views in ``build/dev_views_new`` (the bank's closure layout, the lookup's clock-tree database),
whose pins match. A view written from a placed partition has no clock tree, so its clock pin
weighs 823 fF, against 14 fF on a built tree, and it slowed the trunk to the banks to 946 ps in
the first such run. Every figure at a partition's edge is an estimate. A run that counts for
sign-off needs the partitions' final abstracts.

Cause of the 3,541 gcells over the banks
----------------------------------------

The fourth route's congestion report (``build/exuma_rsd/reports/asap7/exuma_rsd/base/congestion.rpt``)
puts 3,534 gcells of overflow inside the bank outlines, the corner of X and Hm left out, and 3,487
of them in gcells of no capacity. The guides of the routed
database (``5_1_grt.odb``) give the layers over the banks, in gcells:

======  ======  ======  ======  ======  ======
M2      M3      M4      M5      M6      M7
======  ======  ======  ======  ======  ======
5,518   4,043   6,418   2,808   218     22
======  ======  ======  ======  ======  ======

M2 to M6 carry the partitions' obstructions, and M7 held almost nothing. The global router gives
the top no M7 over a partition either: its resource table for that database reads 524,753 on M7
with M7 as the top layer and 1,813,369 with M8 as the top layer. With every supply wire taken off,
M7 still had 592,235, so the M7 straps are not the cause. On a 200 um die holding one bank, M7
read 395,945 with M7 as the top layer, 708,705 with M8, and 1,090,625 with the bank's M6
obstruction left out of its LEF: the router blocks the layer above a macro's obstructions
completely when it is the top routing layer, and by about half otherwise.

With no track over any partition, every top net whose straight way crosses a bank, and every net
that a full channel pushes aside, is counted over the bank. By the nets in the report:

===========================================================  ========
Nets                                                         Gcells
===========================================================  ========
launch chain and FIFO wires over bank 2, beside LAUNCH       2,153
and the east end of Hm
four nets from X straight over bank 1 to the north ends      972
of banks 1 and 3 (``core_rst``, ``cfg_watermark[3]``,
``cfg_watermark[5]`` and ``cfg_age_limit[11]``)
other nets                                                   378
pin access within 1.2 um of a bank edge                      31
===========================================================  ========

Pin access along the bank edges is a small part, and the straps are none. The fix is in the
floorplan: every top net needs a path along the channels. The north strip carries the pins that
MX turns to the north ends of banks 1 and 3, and the launch FIFO lies beside both chain ends in
LAUNCH instead of in the east end of Hm.

Floorplan
---------

From ``2_1_floorplan.log``::

   [INFO FLW-0905] Die 433.458 x 346.680 um (1.2503:1), hit strip 3.780 um, channels 11.934 and 11.880 um, north strip 11.880 um.
   [INFO FLW-0906] u_bank0 at (92.496, 11.904) to (251.040, 167.424), R0
   [INFO FLW-0906] u_bank3 at (262.992, 179.304) to (421.536, 334.824), MX
   [INFO FLW-0916] u_lookup feeds banks 2 and 3 around 170.580 um of its height, Hm's centre is at 173.340 um.
   [INFO FLW-0906] u_lookup at (3.792, 2.784) to (80.580, 335.424), R0
   [INFO FLW-0913] Channel X is 11.916 um wide.
   [INFO FLW-0913] Channel V is 11.952 um wide.
   [INFO FLW-0913] Channel LAUNCH is 11.922 um wide.
   [INFO FLW-0913] Channel south is 11.904 um wide.
   [INFO FLW-0913] Channel Hm is 11.880 um wide.
   [INFO FLW-0913] Channel north is 11.856 um wide.
   [INFO FLW-0950] Power grid: 3 partition spines at 42.186, 171.768, 342.264 um, 89 M7 straps, 43 M9 straps (supply pins).

The die is 150,271 um2. ``place_macro`` left the banks with their M5 clock pin 6 nm off the M5
tracks (x 92.502 um), and pin access then stopped the global route on every bank's ``core_clk``
(``DRT-0073 No access point``). The floorplan now moves each partition by the pin's distance from
the nearest M4 and M5 track and checks both.

Launch FIFO
-----------

From ``3_3_place_gp.log``::

   [INFO FLW-0943] Launch FIFO: 576 bits, 6347 cells placed by bit, 20 shared cells left to the placer.
   [INFO FLW-0944] Launch FIFO: 6347 cells freed after global placement.
   [INFO FLW-0946] Removed 3939 buffers left without a load by the scan stitch.

Three faults showed on the way, each fixed in the flow:

- With the FIFO's cells fixed, the routability mode of global placement never converged: the
  overflow stood at 0.77 after 2,260 iterations and the wire length had grown eightfold. Without
  that mode the same placement ended at 0.10 in 377 iterations, so the top places without it.
- The bit walk first crossed two registers and took the counters' copies of the header
  (``launched_reason``) to their bits' places at the north end of LAUNCH. The counters followed,
  and a clock gate's enable from the register block ran up to them (-612.8 ps after the tree).
  The walk now crosses one register.
- The placer buffers the scan chains that the scan swap joined in name order, and the stitch
  after placement moves every scan input to the order of location. Over the FIFO, whose bits lie
  100 to 300 um apart in name order, 1,594 nets crossed Hm in LAUNCH, against the chain's own
  576. The buffers left without a load are now removed after the stitch.

Placement
---------

After detailed placement the top meets setup at the slow corner, worst slack +0.04 ps and no
failing endpoint (``3_5_place_dp.log``). The long-wire repair after the resizer
(``resize_post.tcl``) found 473 nets over 150 um and put 647 buffers on them. Cells and taps by
region, at placement:

==================  ===========  ============  ===========
Region              Rows (um2)   Cells, taps   Utilization
==================  ===========  ============  ===========
LAUNCH              3,580        1,467 um2     41.0%
X                   3,150        448 um2       14.2%
south channel       3,679        458 um2       12.4%
hit strip           757          121 um2       16.0%
Hm, west of V       1,672        151 um2       9.0%
Hm, east of V       1,666        28 um2        1.7%
V                   3,162        73 um2        2.3%
north strip         3,609        16 um2        0.5%
==================  ===========  ============  ===========

The picture (runs/exuma_rsd_place_2.png: partitions grey, the top's registers green, its other
cells blue, pins red) shows the FIFO in the south and north thirds of LAUNCH and the middle of
LAUNCH left to the wires that cross Hm.

Clock tree
----------

From ``4_1_cts.log``::

   cts_post: u_lookup clock pin at 173.0 ps, -18.0 ps short
   cts_post: u_bank0 clock pin at 243.7 ps, 13.8 ps short
   cts_post: u_bank2 clock pin at 275.3 ps, -17.8 ps short
   cts_post: top registers at 584.8 ps, launch FIFO registers at 577.6 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4460 hold buffers.
   worst slack max -0.01
   worst slack min -62.00

Balanced to their latest leaf, the FIFO's registers had come at 602 ps on average and beat
register A's at up to 658 ps, against about 605 ps for the registers of banks 2 and 3, and the
chain's hold repair then put two buffers on nearly every bit:
4,871 of 5,666 hold buffers stood in LAUNCH and crowded its ends. The FIFO's branches are now
balanced no further than the top's 570 ps target. Of the 4,460 hold buffers left, 2,789 are on
the FIFO's scan inputs, which the flow's 20 ps hold margin asks for. The hold miss of -62.0 ps
was not examined.

Not run: detailed routing, and any timing on the partitions' final views.
