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

Global route and the non-default rule
-------------------------------------

With the new trunk, the global route went through its 15 rounds and then, on the congested
channels, took the builder's non-default rule off one clock net and ran the 15 rounds again,
net after net (``GRT-0273 Disabled NDR (to reduce congestion)``, the launch FIFO's gate nets
first). After about 30 minutes it had done so for seven nets and was stopped. The tree's hook
now takes the rule off every clock net of the top before the route.
