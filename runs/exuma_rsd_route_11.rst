Top level, eleventh routing run
===============================

The top on the views of the lookup's third closure round, attempt 2, and the bank's second
(run *Partition closure 6*), with Hm's first 30 um without rows (run *Top level, tenth routing run
(trial)*), the late clock targets and LAUNCH's supply-free strip, at commit ``c35c407``'s scripts
(``make final-exuma_rsd``, 8 threads). The views changed, so the top ran from synthesis. At SS the
views put the lookup's registers 337.5 ps after its clock pin and the bank's 354.9 ps.

The lookup's attempt 3, which signs off, was routed while this run went on, so this top was built
and merged with the views and GDS of attempt 2. Attempt 3 adds two buffers for loads near the
slew limit to attempt 2's four, and reroutes 46 nets where attempt 2 rerouted 42; the pins are
the same.

Global route
------------

No overflow, 14.12% of the resources used. The hook after global routing read the trunk and the
top's registers on the global route's parasitics, late arrivals, against its target of 570 ps
taken late with 55 ps for the global route's reading (653.5 ps)::

    grt_post: u_lookup clock pin at 310.2 ps, 5.8 ps short
    grt_post: u_bank0 clock pin at 301.5 ps, -2.9 ps short
    grt_post: u_bank3 clock pin at 307.7 ps, -9.1 ps short
    grt_post: top registers at 633.7 ps, launch FIFO registers at 658.5 ps, target 653.5 ps
    [INFO RSZ-0046] Found 1130 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1213 hold buffers.
    worst slack max 16.81
    worst slack min -17.44

Run 8 had found 126 hold endpoints and inserted 36 buffers at this step. The later clock of the
top's registers moves the hold checks into the partitions' inputs and the launch FIFO.

Detailed route
--------------

The 24 rounds ran in 1 h 55 min at 19.6 GB, slower than run 8's 62 minutes because the lookup's
closure route and the routing ECO's trial below shared the cores, from 14,081 violations to 71::

    14081 6227 6227 2939 2189 1783 1547 1436 1223 952 656 493 284 201 155 138 117 149 94 81 80 80 71 71 71

All 71 lie in LAUNCH along the east edges of banks 2 and 3 (40 to 280 um up the die): 31 against
the M6 obstruction that the floorplan hook keeps 0.4 um off those edges, about 30 against the
banks' own shapes on M4 to M6, the rest between chain wires. Run 8 had left 37, 8 of them against
supply stacks that the hook now clears. The obstruction takes more than it gives, so it is the
first thing to take out of the next run.

The flow's final report on its own extraction reads setup -21.7 ps at SS (TNS -776.8 ps).

.. image:: exuma_rsd_route_11.png
   :width: 450

A routing ECO on the detailed route
-----------------------------------

A script that rips up the signal nets that the router's last violations name and routes them
again was tried on run 8's detailed route (37 violations, 8 signal nets named), at 2 threads in
a folder of its own. The new route started at 132 violations and stood at 52 after its sixth
round, so it was stopped and is not part of the flow::

    route_fix: 37 violations name 8 signal nets (1 s)
    132. 89. 58. 56. 52. 52.

Sign-off
--------

Whole run 16 (run *Whole sign-off run 16*) ends ``SIGNOFF FAIL`` on the clocks check, port skew
87.7 ps at the launch FIFO's beat registers and clock slew 60.9 ps at TT, with slack, electrical,
routing, LVS and levels open.
