rsd_lookup route 2: spread balancing chains, clock nets off M2
================================================================

``make final-rsd_lookup`` on 6 threads, from the clock tree, after the fixes of
runs/rsd_lookup_route_1.rst. Each attempt below ran the route stage again from the same clock
tree database.

Clock tree
----------

With the balancing chains spread from driver to gate (``4_1_cts.log``)::

    clock: round 0, 71 groups of core_clk from 240.5 to 408.0 ps
    clock: round 2, 71 groups of core_clk from 410.7 to 435.4 ps
    cts_post: 8703 registers, mean clock arrival 432.1 ps
    [INFO RSZ-0032] Inserted 4522 hold buffers.
    worst slack max -0.38
    worst slack min 4.43

Global route attempts
---------------------

===========================  ==========  ============================================================
Clock layers                 Overflow    What followed
===========================  ==========  ============================================================
M4 to M6                     357         ``[ERROR GRT-0116]`` in the first call: 347 gcells on M5, the
                                         only vertical layer left to the clock nets
M3 to M6                     0           setup repair from -545.6 to -38.6 ps (3 endpoints, the fill
                                         gate's enable); hold repair from -135.2 to -66.1 ps over 2,847
                                         endpoints (+3.6% area, ``RSZ-0064``); then ``GRT-0116`` in the
                                         incremental route after repair
M3 to M6, congestion         0           ``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion``: the same
allowed in the first call                ``GRT-0116``, since the flow passes the arguments to its first
                                         call only
M3 to M6, congestion         0           a hook of the lookup's own added ``-allow_congestion`` to every
allowed in every call                    global route call of the stage: the same repair, then the
                                         incremental routes went on with ``GRT-0115`` warnings, and
                                         the stage stopped at ``estimate_parasitics -global_routing``
                                         with ``[ERROR EST-0005] Run global_route before estimating
                                         parasitics for global routing``: a congested incremental
                                         route leaves no routes to estimate from
===========================  ==========  ============================================================

The hold misses that repair could not mend are in the lanes' slot registers. One, read on a
scratch global route of the clock-tree database at FF: ``g_lane[2].u_lane.u_slots.g_slot[0].entry[39]``
missed hold by 69.1 ps; its capture clock spent 114.5 ps in ``clkbuf_leaf_7_core_clk`` and
72.5 ps in the builder's own leaf buffer ``clkbuf_4_2__f_g_lane[2].u_lane.u_slots.g_slot[0].slot_clk``,
whose net carries 23.8 fF across the lane's band, against about 20 ps each at the tree. The
builder's leaf nets of the slot gates, 146 registers spread over a lane's band, are longer on
the router's layers than the tree's estimate, so the gated branches of a lane drift apart by
about 100 ps after routing. The balancing is done on the estimate and cannot see that.

Result
------

No attempt reached detailed routing. The lookup has no routed database, GDS or sign-off run.
The settings and the hook of the last two attempts were taken out again, since neither let the
stage end; the committed flow keeps clock nets off M2 and the spread balancing chains.

What would let it route, not tried in this run:

- repair that does not push the global route over: the 2,847 hold endpoints come from the
  drift of the gated branches, so the balancing should be done on the routed tree, that is a
  clock tree built, globally routed and balanced again before signal repair;
- or a smaller hold repair (the flow's ``HOLD_SLACK_MARGIN``, 10 ps now), leaving the rest to
  an ECO on the routed database.
