Top level, second routing run
=============================

``make route-exuma_rsd`` on 8 threads, from synthesis, last with the flow of commit ``c3e0e9d``, with development views: the bank's from
its routed database (``make abstract-rsd_bank``) and the lookup's from its clock-tree database of
runs/rsd_lookup_route_3.rst, written one corner a session by ``scripts/abstract.tcl``.

Changes from runs/exuma_rsd_route_1.rst
---------------------------------------

Fill feed. The fill port's 258 nets were buffered in the four rows under the lookup, and their
wires turned aside there (3,321 gcells over at the lookup's south end). They are now left
unbuffered (``set_dont_touch`` on their nets before global placement), since each port sits
2.3 um under its lookup pin and the lookup registers it. On a first try with the rows kept, the
placer filled those rows with the register block's counters, whose wires crossed the feed (2,004
gcells over at the fifth round of congestion repair). The rows under the lookup are now cut in
the floorplan, which leaves the feed alone there.

Crossbar region, tried and taken out. A region of channel X beside the lookup's lane pins (y 112
to 217 um, 3 um clear of the banks) held the crossbar's 828 cells, since the placer had put
about 400 of them into Hm. With them packed into X, the fifth round of congestion repair read
44,847 gcells over, 14,225 of them at the corner of X and Hm, mostly ``lane_entry`` and the
multiplexers' outputs. The first global route call had not ended after 27 minutes and was
stopped. The region is not kept.

Repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR``), because its incremental
routes stop on the overflow that the top keeps.

Clock tree
----------

The lookup's views give its registers 585.3 ps after its clock pin at SS (the tree of
runs/rsd_lookup_route_3.rst). From ``4_1_cts.log``::

    cts_post: u_lookup clock pin at 198.5 ps, -208.8 ps short
    cts_post: u_bank0 clock pin at 280.7 ps, -29.5 ps short
    cts_post: u_bank2 clock pin at 335.2 ps, -84.0 ps short
    cts_post: top registers at 573.5 ps, launch FIFO registers at 602.0 ps
    [INFO RSZ-0032] Inserted 9171 hold buffers.
    worst slack max -118.22
    worst slack min -106.97

The lookup's registers land about 210 ps after the top's, so hold repair at the tree ran out at
-107.0 ps with 9,171 buffers. Its tree has to come back to the plan's 300 ps before the top can
be balanced.

Why channel X cannot carry the crossbar
---------------------------------------

The crossbar's multiplexer for a bank takes bit i of all four lanes. The lookup's lane pins
span about 100 um of its east edge (lanes 0 and 1 below its shared pins, lanes 2 and 3 above),
so each of the 128 entry bits and 16 program bits needs vertical wiring along that span, and
the multiplexers' outputs run on to the banks' west pins and along Hm. Only channel X's own 12
um carry that vertical wiring: M7 over the lookup and the banks is free, but a wire reaches it
only from a gcell that also has capacity on a lower layer, and over a partition the top has
none below M7. This leaves X's M3, M5 and M7 tracks for several hundred vertical wires at
mid-height, against the demand of the lane buses and the outputs together.

Global route
------------

With the feed unbuffered and the rows under the lookup cut, the first global route call (10
rounds, overflow allowed) ended with 11,855 gcells over, against 12,855 in
runs/exuma_rsd_route_1.rst::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              600718        117387           19.54%             5 /  1 / 6650
    M3              759794        160181           21.08%             1 /  9 / 1891
    M4              587164        113624           19.35%             5 /  1 / 2273
    M5              558251         78927           14.14%             1 /  5 / 530
    M6              369168         42779           11.59%             3 /  0 / 446
    M7              353395         20743            5.87%             0 /  2 / 66

=======================  ============  ============
Region                   route 1       this run
=======================  ============  ============
X                        54            52
V                        0             0
Hm west                  1,867         2,056
Hm east                  28            27
LAUNCH                   603           545
over the banks           6,979         9,175
lookup's south end       3,321         0
corner of X and Hm       5,714         6,179
all                      12,852        11,855
=======================  ============  ============

The stage then stopped in its one incremental call, the one around power recovery, with
``[ERROR GRT-0116] Global routing finished with congestion``: the flow gives
``-allow_congestion`` to its first call only. Two more attempts ran the stage again from
synthesis:

- with ``-allow_congestion`` added to every call by the top's global route hook, the incremental
  call went on with congestion and left no routes, and the estimate after it stopped with
  ``[ERROR EST-0005] Run global_route before estimating parasitics for global routing``;
- with the incremental calls skipped (nothing changes between them once repair is skipped and
  power is not recovered), the estimate after the first call passed, but antenna repair, which
  found no violation (``ANT-0002 Found 0 net violations``, and the kit has no antenna rules),
  dropped the routes and the next estimate stopped with the same ``EST-0005``.

Antenna repair is now skipped at the top as well. With that, the global route stage ended
(10 min 7 s for the first call, the same 11,856 gcells over) and detailed routing started.

Detailed route
--------------

The first pass of the detailed router took 18 min 10 s on 8 threads and left 63,361
violations, most of them shorts and end-of-line keep-outs on every layer from M2 to M7::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1538      0   1842      0   1257      0   1852      0
    Short                0   2749    199   3450    100   3875    496   3305    529   4945   1098   1916
    eolKeepOut           0   4587      0   1340      0   3889      0   4445      0   6859      0   2907

The run was stopped during the second pass, at 47,724 violations, to give the cores to the
lookup's detailed route: with six passes of this size left, it could not end within the round,
and a routed database with this many violations would not pass sign-off's DRC. The top has no
routed database, GDS or whole sign-off run.
