ECO 2: ECO 1 on the bank with repair and a full route
=====================================================

ECO 1 was applied again to the bank's routed base layout of route 2, with the equivalence fault of
*ECO 1: the functional ECOs on the routed databases* mended, a repair of the changed logic, and
the whole bank routed again instead of the changed nets around held wires. The stage got through
its cone copy, repair and placement, and through a global route with overflow. The timing on that
global route is far off, so the detailed route was not started. ECO 2 was not run.

The commands, on 6 threads::

    make eco-rsd_bank -o final-rsd_bank

Cone copy and repair
--------------------

The proofs now drop every pair that rests on an unproved one, so more shared nets are proved
and three more endpoints count as changed::

    eco: proof round 1: 735 of 2190 endpoints that simulate alike and 2 of 3 shared nets proved (183 s)
    eco: 1456 endpoints with changed logic (287 s)

The copied gates come at the smallest size, and the reset register fed them with 207 fF against
46 fF in ECO 1. The stage now runs the resizer on placement parasitics before legalizing. It may
size any cell, since it cannot buffer a net with a load marked untouchable, and a frozen cell that
it gives another width gets its own master back::

    [INFO RSZ-0038] Inserted 128 buffers in 24 nets.
    [INFO RSZ-0051] Resized 16 instances: 4 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 381 hold buffers.
    eco: repaired the changed logic: 4874 new cells with the buffers, 10 frozen cells swapped at the same width, 6 given their own size back (335 s)
    eco: placed 4874 new cells, legalized up to 12.54 um from their estimates (337 s)

The setup repair also reached the frozen chain outputs, with a worst slack of +0.076 ns on
placement parasitics after it.

Rewiring inside the cones, tried and dropped
--------------------------------------------

A trial walked the frozen and patched cones of each changed endpoint down together through gates
of the same function, and rewired the frozen input pins where the two first differ to a copy of
the patched signal, so that a bin's record would keep its multiplexers. Pairs that simulate alike
on the way were proved between rounds. On the same database it rewired 845 pins with 824 new
cells but left 738 endpoints, whose cones still differed, to cone copies of 3,138 cells, about
3,960 cells in all against 4,362. Frozen gates that serve both a changed and an unchanged cone,
and pairs proved before the rewiring that no longer hold after it, undo most of the gain. The
trial is not in the stage.

Route
-----

Around the new cells the global route did not converge. The flow's stage spent 30 rounds, about
three minutes, on each clock net whose spacing rule it took off, one net at a time. With the rule
taken off all 144 clock nets that had it, the flow's stage still stopped on its incremental route::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The ECO's own global route step (``flow/eco/global_route.tcl``) lets the route end with
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              650950        279612           42.95%             0 /  2 / 87
    M5              533516        121675           22.81%             0 /  2 / 140
    Total          2560359        832259           32.51%             4 /  5 / 343
    [INFO GRT-0018] Total wirelength: 580309 um
    worst slack max -572.138
    worst slack min -237.918

==================================  ================  =================================
Figure                              Frozen bank       ECO 1, global route
==================================  ================  =================================
global-route overflow (gcells)      0                 343
wirelength (um)                     466,310           580,309
setup, global route (ps)            -42.5 (final)     -572.1 (``chain_out_data[117]``)
hold, global route (ps)             +2.1 (sign-off)   -237.9 (a write-queue word)
clock skew, global route (ps)       195.8 (sign-off)  572.0
==================================  ================  =================================

The clock tree suffers most. Its wires were taken out with the others, and routed again through
the congested bin stage they detour: ``clkbuf_3_2_0_core_clk_regs`` takes 324.8 ps to drive
44 fF, and a write-queue leaf 213.3 ps of wire. The copy of 4,362 gates for 1,456 endpoints adds
a quarter to the wirelength, and that, not the router, is the cause.

Not run
-------

The detailed route, final stage, sign-off and hand-off of the ECO bank, ECO 2 and the ECO
revision's top. The run was stopped at the global route to leave memory to the bank's timing
closure and the top's detailed route. The next attempt must change far fewer cells: an ECO
netlist that gives each bin a new allocation signal and keeps the record multiplexers, and the
clock wires kept as they are.
