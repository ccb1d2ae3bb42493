Top level, first routing run
============================

``make route-exuma_rsd TOP_VIEWS=build/dev_views_cts`` on commit ``92b3b15``, 8 threads, from
synthesis. The partitions' views came from their clock-tree databases (``4_cts``, written one
corner a session by ``scripts/abstract.tcl``), since their routing was not done yet; the top's
flow stages hash those views, so ``make final-exuma_rsd`` on the routed views runs every stage
again. The run was stopped in global routing, during the incremental route after
``repair_design``, to give the machine to the partitions' detailed routing: with this overflow
no detailed route of the top could end within the session.

Clock tree
----------

The views give the partitions' registers 441.9 ps (lookup) and 351.3 ps (bank) after their
clock pins at SS. From ``4_1_cts.log``::

    clock: round 0, 18 groups of core_clk from 399.7 to 544.5 ps
    clock: round 2, 18 groups of core_clk from 507.8 to 526.0 ps
    cts_post: u_lookup clock pin at 198.9 ps, -65.8 ps short
    cts_post: u_bank0 clock pin at 230.9 ps, -7.2 ps short
    cts_post: u_bank2 clock pin at 338.1 ps, -114.4 ps short
    cts_post: top registers at 579.7 ps, launch FIFO registers at 601.7 ps
    [INFO RSZ-0032] Inserted 5627 hold buffers.
    worst slack max -106.68
    worst slack min 19.81

The top's own registers meet the plan's window (579.7 ps; the launch FIFO, 601.7 ps, is 1.7 ps
over its 600 ps). The lookup's registers land at about 641 ps (198.9 + 441.9) and those of banks 2
and 3 at about 690 ps (338.1 + 351.3), 61 and 110 ps after the top's, so the groups' means alone
spread by more than the plan's 100 ps of skew. The one
setup miss, -106.7 ps, is the launch FIFO output gate's enable from ``launch_ready``
(runs/exuma_rsd_cts_1.rst).

Global route
------------

Ten rounds of congestion repair, overflow allowed. The tool's summary::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              602479        118184           19.62%             7 /  1 / 5423
    M3              759609        156540           20.61%             1 /  9 / 2233
    M4              588765        118195           20.08%             8 /  1 / 3823
    M5              558065         78080           13.99%             1 /  5 / 764
    M6              369342         44011           11.92%             4 /  0 / 508
    M7              353265         22295            6.31%             1 /  2 / 104
    Total          3231525        537305           16.63%            22 / 18 / 12855

By region, from ``congestion.rpt`` (each gcell's overflow, by its centre; the corner is x 85 to
115 um, y 150 to 195 um, and overlaps the others):

=======================  ============  =============================
Region                   This run      Moved ports, earlier estimate
=======================  ============  =============================
X                        54            36
V                        0             0
Hm west                  1,867         1,655
Hm east                  28            12
LAUNCH                   603           417
over the banks           6,979         6,045 (both partitions)
over the lookup          3,321
corner of X and Hm       5,714         about 5,000
all                      12,852        8,165
=======================  ============  =============================

The corner of X and Hm still carries the whole crossbar, as in runs/exuma_rsd_grt_1.rst. New
here: 3,321 gcells over the lookup's south end (x 0 to 40 um, y below 12 um), all of them the
``fill_data`` feed from the top's ports into the lookup, with its port buffers. Channel V stays
clear.

Diagnosis and next step
-----------------------

The flow passes ``GLOBAL_ROUTE_ARGS`` (with ``-allow_congestion``) to its first global route
call only; each incremental call after repair resets the setting, and the lookup's stage stopped
there with ``GRT-0116``, and with ``EST-0005`` when every call was let go on
(runs/rsd_lookup_route_2.rst). The top's stage, with far more overflow, would stop the same way,
so the top cannot pass its global route stage in the stock flow until its overflow is gone. The crossbar
corner needs a floorplan or partition change (the 4x4 multiplexer moved into the lookup, as
the run record of the global route proposes) before the top can route clean; the ``fill_data``
feed needs its ports moved to the lookup's fill pins. Neither is made in this run.
