Partition closure 5: a second closure round
===========================================

Both partitions' first closure layouts (run *Partition closure 4*) missed by 7.0 ps at sign-off,
although their closure sessions had met setup with 10 ps of margin on the base layouts'
parasitics: the nets that a round reroutes come out of the router with other delays than their
estimate. A second round now starts from the first round's own extraction (``make
closure2-rsd_bank``, ``make closure2-rsd_lookup``, ``flow/closure2.mk``), with the same script,
and its layout is each partition's final layout. The bank's round ran at 6 threads, the lookup's
at 8.

Attempts
--------

========================================  ===============================================================
Attempt                                   Outcome
========================================  ===============================================================
1, the closure script alone               bank routed with 0 violations; sign-off output setup -9.7 ps
                                          (4 of 589 chain outputs); the lookup's route was stopped by the
                                          kernel's out-of-memory killer at 19 GB while the bank's route
                                          and the top's DRC of run *Whole sign-off run 13* ran
2, a hook before the global route         stopped by hand before routing, to change the hook
3, hook with setup repair at 20 ps        both routed with 0 violations, then stopped::

                                              [WARNING ODB-0232] Net net9037 is not routed.
                                              Error: closure.tcl, 382 closure: the design has unrouted nets

4, the hook's changes routed globally     both to GDS, below
========================================  ===============================================================

In attempt 1 the bank's session had repaired to +10.6 ps on the first round's parasitics, and
the script's put-back of resized cells, which keeps a cell's old master wherever setup stays
met, took that back to +0.18 ps before the route; 46 nets were routed again.

The hook (``flow/common/closure2_pre.tcl``) runs before the closure script's incremental global
route. It drives each net over the slew limit from a buffer halfway between its driver and its
loads, since a buffer at the loads' centre sits on the load itself when there is one
(``closure_slew_011269`` of run 4 stood over the limit at its own input), and repairs setup with
20 ps of margin, on the sign-off parasitics with the placement's estimate for changed nets.
Cells that the hook changes count as the design repair's, so the put-back leaves them. Nets made
before the script's incremental route started got no global route there, and the detailed
router left three of them unrouted in each partition (attempt 3); the hook now runs its changes
inside an incremental global route of its own. A session that repeats the hook and the script's
incremental route found a global route for each of the bank's 6 new nets.

Round 2, attempt 4
------------------

=========================================  ====================  ====================
Closure round 2                            Bank                  Lookup
=========================================  ====================  ====================
setup before, first round's extraction     -6.08 ps (5)          -6.90 ps (3)
repeaters on nets over the slew limit      0                     3
hook's setup repair, 20 ps margin          291 endpoints, 432    52 endpoints, 11
                                           cells resized, 6      cells resized;
                                           buffers; +0.68 ps     +24.36 ps
cells added, resized, moved, rewired       8, 109, 89, 69        4, 2, 3, 4
nets routed                                509                   57
detailed route rounds, violations          1,865 to 0 in 5       1,552 to 0 in 8
detailed route time, peak memory           48 min, 19.7 GB       70 min, 20.7 GB
flow's final report, setup and hold        +2.29 ps, +1.92 ps    -12.44 ps, +1.11 ps
=========================================  ====================  ====================

The bank's repair could not take ``chain_out_data[286]`` past +0.68 ps: its path runs from the
output buffer's entry select ``u_outbuf.drive_entry`` through a buffer tree of 47 loads to the
chain's multiplexers, whose cells were already the largest SLVT ones.

Sign-off
--------

Whole runs with ``--record``, ``-j 3``, on the layouts of round 2.

.. list-table:: Against the first closure layouts (run *Partition closure 4*)
   :header-rows: 1

   * - Figure
     - Bank, round 1
     - Bank, round 2
     - Lookup, round 1
     - Lookup, round 2
   * - setup at SS
     - -7.0 ps (7 chain outputs)
     - +2.1 ps
     - -7.0 ps (3)
     - -12.6 ps (9)
   * - hold at FF
     - +4.2 ps
     - +4.0 ps
     - +3.9 ps
     - +3.9 ps
   * - pins over the slew limit at SS
     - 0
     - 0
     - 3 (worst 672.2 ps)
     - 0
   * - result
     - FAIL on setup
     - PASS
     - OPEN
     - OPEN on setup

The first whole runs of round 2 ended ``SIGNOFF FAIL`` only on pending rows with nothing left
under them (``rsd_bank:slack`` and ``rsd_lookup:electrical``)::

    fail pending/*: nothing fails under the pending row rsd_bank:slack: remove the row

The rows were removed, the lookup's setup row given its new figure, and both runs made again.

Final runs
----------

``SIGNOFF PASS rsd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
record``

``SIGNOFF OPEN rsd_lookup (not signed off): 26 passed; open: slack; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``

=======================  ==============================================  ==============================================
Check                    Bank                                            Lookup
=======================  ==============================================  ==============================================
setup at SS              +2.1 ps (``chain_out_data[127]``), +10.7 ps     -12.6 ps, 9 of 19,248 endpoints (below)
                         inside
hold                     +4.0 ps                                         +3.9 ps
clocks                   port skew 20.0 ps, clock slew 36.2 ps at TT     port skew 26.5 ps, clock slew 43.9 ps at TT
electrical               no pin over a limit                             no pin over a limit
ir                       0.466% (VDD), 0.234% (VSS) of the 2.0% share    0.616% (VSS), 0.445% (VDD)
coverage, mutants        100% and 100%; 28 of 30, 20 of 20               100% and 100%; 30 of 30, 20 of 20
=======================  ==============================================  ==============================================

DRC, LVS, routing, equivalence, rtl, gate-level simulation, bench, crossings and the rest pass
at both levels. The project's own checks on the new netlists, ``make scan-shift-rsd_bank``,
``make scan-shift-rsd_lookup``, ``make area-rsd_bank`` and ``make area-rsd_lookup``, pass: 4
chains each, SLVT 18.8% of the bank's cells and 9.3% of the lookup's.

The lookup's nine misses are lane 1's entry registers behind ``grant_slot[3]``, whose input
buffer drives a ``BUFx10`` with 89 loads and then a ``BUFx4`` with 31::

    89   72.9663    0.0711    0.1012    1.1220 v place7012/Y (BUFx10_ASAP7_75t_L)
    31   24.1718    0.0661    0.1888    1.3109 v place7011/Y (BUFx4_ASAP7_75t_SL)

Those two nets' extracted wires are the same in both rounds (15.2 and 4.3 fF against 15.7 and 4.3
fF), while the hook read these endpoints at +24 ps or better on the first round's parasitics. What
moved them by some 37 ps was not traced; the 38 kept wires that each round routes again because
they end on a gcell line at a pin, clock nets among them, are the first suspect. The grant's
fan-out to every slot of its lane remains the structure behind these paths, and an RTL change
that registers the grant beside the lane's slots is the fix that does not depend on the route.

Not run
-------

- A third round was not run.
