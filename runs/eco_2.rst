ECO run 2: ECO 1 on the bank with repair and a full route
=========================================================

ECO 1 was applied again to the bank's routed base layout of route 2, with the equivalence fault of
*ECO 1: the functional ECOs on the routed databases* mended, a repair of the changed logic, the
changed endpoints rewired inside their cones, and the whole bank routed again instead of the
changed nets around held wires. The stage got through its netlist change, repair and placement,
and through a global route with overflow. The timing on that global route is far off, so the
detailed route was not started. ECO 2 was not run.

The stage ran on 6 threads as ``make eco-rsd_bank -o final-rsd_bank``, and with the rewiring as
the same two steps on a scratch copy (the stage's script with ``ECO_ROUTE_MODE=full``, then
``flow/eco/global_route.tcl``).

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

Rewiring inside the cones
-------------------------

The stage now walks the frozen and patched cones of each changed endpoint down together through
gates of the same function, and rewires the frozen input pins where the two first differ to a
single copy of the patched signal, so that a bin's record keeps its multiplexers and only its
select changes. Pairs that simulate alike on the way are proved between rounds. The endpoints
that still differ after the rewiring, by the walk and by a proof, get cone copies as before.

A first trial rewired any gate. It rewired 845 pins with 824 new cells but left 738 endpoints to
cone copies of 3,138 cells, about 3,960 in all, because a frozen gate shared by a changed and an
unchanged cone changed both. The stage therefore rewires a gate in place only when everything it
reaches is a changed endpoint::

    eco: walk round 1: 1122 pins to rewire, 2411 pairs to prove (307 s)
    eco: walk round 2: 875 pins to rewire, 1 pairs to prove (378 s)
    eco: rewired 875 pins inside the cones with 833 new cells, reaching 1068 endpoints (380 s)
    eco: 73 of 486 endpoints that the walk leaves proved after the rewiring (403 s)
    eco: 413 endpoints left for cone copies, 0 of them reached from the rewired pins (403 s)
    eco: copied 2335 cells, 0 of them registers or clock gates (404 s)

That is 2,335 new cells before repair against 4,362, and 2,786 after it (69 buffers, 381 hold
buffers). This version ran on a scratch copy only, up to its global route (below). Its netlist has
not been through sign-off's equivalence check.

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

==================================  ================  ====================  ====================
Figure                              Frozen bank       Cone copy             With rewiring
==================================  ================  ====================  ====================
new cells, after repair             0                 4,874                 2,786
global-route overflow (gcells)      0                 343                   76
wirelength (um)                     466,310           580,309               542,104
setup, global route (ps)            -42.5 (final)     -572.1                -405.7
setup TNS, global route (ps)        -4,019 (final)    -384,841.6            -26,080.3
hold, global route (ps)             +2.1 (sign-off)   -237.9                -209.9
clock skew, global route (ps)       195.8 (sign-off)  572.0                 531.5
==================================  ================  ====================  ====================

The frozen design's timing does not survive a full route. Its wires were taken out with the
others, and routed again through the congested bin stage they detour. In the cone copy,
``clkbuf_3_2_0_core_clk_regs`` takes 324.8 ps to drive 44 fF. With the rewiring, the worst path
is the chain's pass-through from ``chain_w_data[128]`` to ``chain_out_data[128]``, on which one
``OA211x2`` output net takes 493.8 ps. That path met its timing in the frozen layout within
35.4 ps. The new cells add a sixth to a quarter of the wirelength, and the wires of the frozen
logic, routed again among them, lose the lengths that the base route had found.

Not run
-------

The detailed route, final stage, sign-off and hand-off of the ECO bank, ECO 2 and the ECO
revision's top. The run was stopped at the global route to leave memory to the bank's timing
closure and the top's detailed route. The next attempt keeps the frozen wires and lets the
detailed router rework them, as the closure ECO now does after the fix of *Closure router 1*,
instead of taking every wire out or holding every wire fixed.
