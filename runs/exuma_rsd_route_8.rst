Top level, eighth routing run
=============================

The top on the views of the partitions' closure layouts (run *Partition closure 4*), written by
``make final-exuma_rsd`` one corner a session, at 8 threads, with the hook after global routing of
run *Top level, fourth global route*. The partitions' views changed, so the top was built again
from synthesis. At SS the views put the lookup's registers 337.7 ps after its clock pin and the
bank's 354.8 ps.

First attempt
-------------

Clock tree and trunk, from ``4_1_cts.log`` and ``5_1_grt.log``::

    cts_post: 3 more pad buffers, top registers at 547.1 ps
    cts_post: 1 more pad buffers, top registers at 573.5 ps
    grt_post: top registers at 617.1 ps, launch FIFO registers at 611.5 ps, target 570.0 ps
    grt_post: round 0, 0 pads added, 3 taken out
    grt_post: u_lookup clock pin at 227.9 ps, 4.4 ps short
    grt_post: u_bank0 clock pin at 227.7 ps, -12.5 ps short
    grt_post: u_bank3 clock pin at 234.2 ps, -19.0 ps short
    grt_post: top registers at 564.3 ps, launch FIFO registers at 579.0 ps, target 570.0 ps

On the global route the top's registers came 44 ps after the clock tree's estimate, and two pads
came off the top's root and one off the launch FIFO's line. The partitions' lines needed none.
The repair then added 15 slew buffers and 133 hold buffers, many of them on the fill port's
inputs under the lookup, and the legalizer moved cells up to 41.0 um. The incremental route of
those changes ran 30 minutes on one thread and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The trial of run *Top level, fourth global route* had passed the same step with the views of run
*Top level, seventh routing run*. The hook now leaves the fill inputs out of the hold repair, as the flow does before it.

Second attempt
--------------

The hook of commit ``3417b5c``, which keeps the fill inputs out of the hold repair. That file is
read by the top's floorplan stage too, so the top ran again from its floorplan, with the same
trunk as in the first attempt. At global route::

    grt_post: top registers at 564.3 ps, launch FIFO registers at 579.0 ps, target 570.0 ps
    [INFO RSZ-0038] Inserted 15 buffers in 11 nets.
    [INFO RSZ-0046] Found 126 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 36 hold buffers.
    worst slack max -0.52
    worst slack min 4.90

The global route ends with no overflow (13.93% of the resources used), and the legalizer moved
no cell more than 2.2 um. The hold misses that the repair could not take to its 20 ps margin are
the fill inputs'; none is under zero.

The detailed route ran its 24 rounds in 62 minutes at 11.5 GB, from 12,324 violations to 37
(33 in run 7), all on LAUNCH's west side between x = 421 and 429 um, where the chain wires of
banks 2 and 3 leave their east pins (review DR-24): 18 metal spacings, 12 end-of-line items and 7
shorts, 22 of them against the pins or obstructions of banks 2 and 3 and 5 against a launch FIFO
register. The 6
at the lookup's east edge in run 7 are gone. The last rounds stood at 37::

    [INFO DRT-0199]   Number of violations = 37.

The final stage wrote the GDS with both partitions' closure layouts merged. Its own report, on
the flow's extraction, reads setup -39.6 ps at SS (TNS -782.8 ps), on the launch chain from bank 1
into the FIFO's beat registers (-68.3 ps at sign-off on run 7), and slew over the flow's own
250 ps limit at a few pins (worst 407.4 ps), which is tighter than sign-off's 320 ps.

The trunk on the routed parasitics (the flow's SPEF, SS, late arrivals), against the global
route's figures that chose its pads:

======================  ===============  ==========
Clock pin               Global route     Routed
======================  ===============  ==========
``u_lookup/core_clk``   227.9 ps         173.2 ps
``u_bank0/core_clk``    227.7 ps         191.2 ps
``u_bank2/core_clk``    233.0 ps         179.6 ps
======================  ===============  ==========

Routed, the trunk reaches the partitions 37 to 55 ps before the global route's estimate, so
their registers come about 20 to 50 ps before the top's again, from one estimate to the next
rather than 80 ps from the placement's. The global route reads the trunk's long clock nets
slower than the extraction does; the pads must allow for that difference, or the estimate for
the trunk's nets must follow the extraction rules.

.. image:: exuma_rsd_route_8.png
   :width: 450

Not run
-------

- No whole sign-off run, ``make clock-tree`` or ``make flat-timing`` was made on this layout, and
  ECO 2 was not applied to it.
- The 37 router violations were not taken further by a routing ECO.
