Top level, fourth routing run
=============================

``make route-exuma_rsd`` on 8 threads, with the views of runs/exuma_rsd_route_3.rst, the global
route bounded at 15 rounds and detailed routing at 3 (commit ``69819fc``), then with a new trunk
(``24d1019``) and with the clock nets' non-default rule taken off (``c5a5e75``).

Trunk
-----

A study on copies of the third run's placed database traced the trunk stage by stage, at SS on
the placement estimate with clock wires on M5. A BUFx12 LVT repeater every 85 um took about
53 ps a stage, 36 to 48 ps of it in the cell, so the lookup's pin (four stages) came at 198 ps
and the pins of banks 2 and 3 (seven stages, about 430 um from ``core_clk``) at 334 ps. The pad
of banks 0 and 1 sat on their pins and drove two 14 fF pins at 100 ps of slew. The top's own
registers came at 424 ps from the builder, but a balancing chain spread along a straight line
across bank 0 was legalized up to 78 um into the channels, and the builder hung some registers
on its long repair wires and others two levels below, so their arrivals spread from 575 to 736
ps.

=========================================================  =======  ==========  ==================  ======
Tree (SS, placement estimate)                              Lookup   Banks       Top mean/min/max    FIFO
=========================================================  =======  ==========  ==================  ======
third run                                                  198.3    280 to 336  619.2 / 575 / 736   603.1
BUFx16f SLVT trunk                                         151.9    262 to 270  622.8 / 578 / 740   583.7
third run's trunk, balancing chains kept off partitions    198.4    280 to 336  579.9 / 503 / 648   603.2
both, and pads ahead of each line at 25 ps a pad           151.4    253 to 281  583.6 / 506 / 651   608.5
pads at 30 ps a pad, rounded down                          151.3    251 to 255  583.6 / 506 / 651   582.0
and leaf balancing, clusters of 30 within 50 um            151.3    251 to 255  592.3 / 572 / 606   578.4
and a target of 570 ps (the flow's change)                 151.7    251 to 256  567.2 / 547 / 581   578.8
=========================================================  =======  ==========  ==================  ======

The flow now builds the trunk of ``BUFx16f_ASAP7_75t_SL``, pads each branch ahead of its first
repeater, keeps a balancing chain beside its driver where the straight way crosses a partition,
balances the leaves of the top's ungated tree and of each launch FIFO gate
(``flow/exuma_rsd/clock_procs.tcl``), and clusters up to 30 sinks within 50 um. From
``4_1_cts.log`` of the run with the new trunk::

    cts_post: u_lookup clock pin at 151.7 ps, -8.0 ps short
    cts_post: u_bank0 clock pin at 250.9 ps, -4.7 ps short
    cts_post: u_bank2 clock pin at 253.1 ps, -6.9 ps short
    cts_post: top registers at 567.2 ps, launch FIFO registers at 578.8 ps
    [INFO RSZ-0032] Inserted 3643 hold buffers.
    worst slack max -140.18
    worst slack min -55.76

With the partitions' own trees (lookup 426.3 ps, bank 323.8 ps after their pins) the registers'
means land at about 578 ps (lookup) and 575 to 580 ps (banks). Their own spreads are not changed
by the trunk: the lookup's registers lie 339 to 492 ps after its pin, so from ``core_clk`` they
spread from about 491 to 644 ps, past the plan's window at both ends.

The placed top has 16,281 cells besides its 10,410 taps, against 19,709 with the multiplexer.

Global route and the non-default rule
-------------------------------------

With the new trunk, the global route went through its 15 rounds and then, on the congested
channels, took the builder's non-default rule off one clock net and ran the 15 rounds again,
net after net (``GRT-0273 Disabled NDR (to reduce congestion)``, the launch FIFO's gate nets
first). After about 30 minutes it had done so for seven nets and was stopped. The tree's hook
now takes the rule off every clock net of the top before the route.

Global route without the rule
-----------------------------

With the rule off, the global route ended its 15 rounds in 5 min 19 s, without a loop. From
``5_1_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              604457         96399           15.95%             4 /  1 / 2570
    M3              759794        146169           19.24%             1 /  7 / 1944
    M4              587164        135192           23.02%             6 /  1 / 2213
    M5              558251        105279           18.86%             0 /  8 / 798
    M6              369168         55154           14.94%             4 /  0 / 484
    M7              353395         23199            6.56%             0 /  4 / 232
    Total          3232229        561392           17.37%            15 / 21 / 8241

By the boxes of runs/exuma_rsd_route_3.rst, the report's entries sum to 3,541 over the banks,
2,581 at the corner of X and Hm, 961 in LAUNCH, 81 in Hm, 25 in the south channel and 4 in X.
Against the second run's 11,855 the overflow is 30% lower, and X itself is clear.

Detailed route
--------------

The detailed router ran its four passes (rounds 0 to 3) in 43 min 52 s on 8 threads, at 9.4 GB.
The violations fell from 41,588 after the first pass to 18,171, 10,126 and 7,026, against
63,361 after the second run's first pass. Those left, from ``5_2_route.log``::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    101      0    101      0     68      0    226      0
    EOL                  0     95      0     90      0     75      0     22      0     17      0      0
    Metal Spacing        5     73      0    120      0     73      0     50      0     33      0     38
    Recheck              0      6      0      6      0      2      0      0      0      0      0      0
    Short                0    452     25    251      7    602     80    281     60   1268     17    104
    eolKeepOut           0    387      0    306      0    825      0    727      0    382      0     51

This is the top's first routed database, ``5_route.odb``, taken as it is with these violations,
since the stage is bounded at four passes. The picture shows it (runs/exuma_rsd_route.png:
partitions grey, the top's registers green, its other cells and fill blue, pins red).
