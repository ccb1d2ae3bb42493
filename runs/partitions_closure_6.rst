Partition closure 6: the lookup's third closure round
=====================================================

The lookup's second closure round (run *Partition closure 5*) missed setup by 12.6 ps at 9 entry
registers of lane 1, where it had missed by 7.0 ps after the first. A third round ran on the
second round's layout (``make closure3-rsd_lookup``, ``flow/closure3.mk``, 8 threads), from the
sign-off parasitics of that layout (``-D layout=closure_2``). Its layout is the lookup's final
layout. The bank keeps the layout of its second round, which signs off.

Cause
-----

The second round's hook repaired setup on the sign-off parasitics, but a change takes the
placement's estimate for every net that it touches. It resized ``place7011``, the buffer at the
far end of the 89-load net ``net7007`` of ``grant_slot[3]``, from ``BUFx3`` to ``BUFx4``, and
judged the change on the estimate of ``net7007``. Both layouts read on their own sign-off
parasitics at SS, the pin of ``place7011`` sitting 22 um from its driver along a net that
threads all 89 loads:

=============================================  ======================  ======================
Point on the path                              Round 1 (``BUFx3``)     Round 2 (``BUFx4``)
=============================================  ======================  ======================
wire ``place7012/Y`` to ``place7011/A``        77.6 ps, slew 240 ps    93.1 ps, slew 283 ps
``place7011`` cell                             79.0 ps                 95.7 ps
slack at ``lane_entry[75]``                    +15.4 ps                -12.6 ps
=============================================  ======================  ======================

The larger input of ``BUFx4`` slowed the wire, and its slower input slew slowed the cell, 33 ps
together. The clock arrivals on these paths agree within 0.1 ps in the two layouts, so the kept
wires that each round reroutes were not the cause.

Fix
---

The third round's hook (``flow/common/closure3_pre.tcl``) changes nothing by repair. On the
paths within 10 ps of failing it finds each load pin behind more than 50 ps of wire, on the
arrivals of the sign-off parasitics, and drives it from a buffer of its own, placed beside the
driver when other loads stay on the net and halfway to the loads when none do. It then holds
every other cell and net, so that the closure script's repair leaves them. The design repair had
stopped on a held cell while its net was free::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_45764_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net7007

so the nets are held too. A step after the route (``flow/common/closure_release.tcl``) clears
the flags again::

    closure3_pre: net7007, 1 of 89 loads (place7011/A 93 ps), closure_wire11276 at 18.267 119.205
    closure3_pre: net303, 1 of 41 loads (place7040/A 53 ps), closure_wire11277 at 75.976 228.555
    closure3_pre: net11261, 2 of 56 loads (_38301_/C 53 ps, _38316_/C 53 ps), closure_wire11278 at 66.706 254.205
    closure3_pre: net7084, 1 of 1 loads (rebuffer7088/A 64 ps), closure_wire11279 at 75.068 161.595
    closure3_pre: 4 buffers on long wires
    closure3_pre: 46128 cells and 42281 nets held for the closure script's repair
    closure: cells added 4, removed 0, swapped in place 0, resized 0, moved 0, rewired 5 (89 s)
    closure_release: 88409 cells and nets released

With a single load, ``insert_buffer`` places the buffer at the load and ignores the location
(RSZ-0069), so the hook moves each buffer to its place before the legalizer runs.

Attempts
--------

==================================  ==========================================================
Attempt                             Outcome
==================================  ==========================================================
1, hold on cells only               stopped in the closure script's design repair (RSZ-3006,
                                    above)
2, long wires, cells and nets held  routed, 0 violations; sign-off: setup +6.5 ps, hold
                                    +4.1 ps, and 2 pins over the slew limit (below)
3, also the loads near the slew     routed, 0 violations; sign-off below
limit
==================================  ==========================================================

The whole run of attempt 2 (``--record``, ``-j 3``) failed on the electrical check alone::

    FAIL  electrical   11 of 13 items passed, 804 s
            fail slew/func/SS: 2 pins over; worst place6943/A 0.3287 ns (at most 0.32), place6904/A 0.3276 ns (at most 0.32)
    SIGNOFF FAIL rsd_lookup (not signed off): 26 passed; failed: electrical

Both pins are loads of ``net6939``, a ``BUFx5`` driving 9 loads, which the second round's layout
had put 1.1 ps under the limit (318.9 ps at ``place6943/A``). Each round routes again the 34 kept
wires that end on a gcell line at a pin, and the net came out 9.8 ps slower. Attempt 3's hook
also drives the loads within 20 ps of the slew limit from a buffer halfway to them, as the second
round does for those over it; the grant net ``net7007``, whose 14 near loads sit on the failing
paths, is left as it is, since another stage there would cost setup. Attempt 3 ran in a variant
of its own (``make CLOSURE3_VARIANT=closure_3b closure3-rsd_lookup``) while the top was routed
on the views of attempt 2, and its layout was then moved into the round's place::

    closure3_pre: 3 nets within 20 ps of the slew limit of 320.00 ps
    closure3_pre: net6939, 4 of 9 loads (slew place6943/A 319 ps, place6904/A 318 ps, place6889/A 307 ps, place6891/A 303 ps), closure_wire11280 at 65.525 151.335
    closure3_pre: _21781_, 1 of 1 loads (slew _44391_/B 304 ps), closure_wire11281 at 39.24 148.374
    closure3_pre: 6 buffers

Results
-------

=========================================  ==========================  ==========================
Closure round 3                            Attempt 2                   Attempt 3
=========================================  ==========================  ==========================
setup before, second round's extraction    -12.26 ps (9 endpoints)     -12.26 ps (9 endpoints)
after the hook, on the estimate            +12.62 ps                   +12.62 ps
cells added, rewired                       4, 5                        6, 10
nets routed                                42 (34 kept wires cut at    46 (34 kept wires cut at
                                           a pin)                      a pin)
detailed route rounds, violations          938 to 0 in 9               1,105 to 0 in 8
detailed route time, peak memory           51 min, 19.9 GB             54 min, 20.1 GB
flow's final report, setup                 +6.73 ps                    +6.73 ps
sign-off setup, hold at FF                 +6.5 ps, +4.1 ps            +6.9 ps, +4.1 ps
pins over the slew limit at SS             2 (worst 328.7 ps)          0
=========================================  ==========================  ==========================

Sign-off
--------

Whole runs with ``--record``, ``-j 3``: attempt 2 as whole run 16 (above), attempt 3 as whole run
17, on its variant's layout (``-D layout=closure_3b``), 27 minutes.

``SIGNOFF PASS rsd_lookup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record``

=======================  ==============================================  ==============================================
Check                    Round 2 (run *Partition closure 5*)             Round 3
=======================  ==============================================  ==============================================
setup at SS              -12.6 ps, 9 of 19,248 endpoints                 +6.9 ps
hold at FF               +3.9 ps                                         +4.1 ps
electrical               no pin over a limit                             no pin over a limit
clocks                   port skew 26.5 ps, clock slew 43.9 ps at TT     port skew 30.6 ps, clock slew 43.7 ps at TT
ir                       0.616%                                          0.616% of the 2.0% share
coverage, mutants        100% and 100%; 30 of 30, 20 of 20               100% and 100%; 100% and 100% in control
=======================  ==============================================  ==============================================

DRC, LVS, routing, equivalence, rtl, gate-level simulation, bench, crossings and the rest pass.
The project's own checks on attempt 3's netlist pass: ``scripts/scan_shift.sh rsd_lookup`` over a
build tree that links the variant's results in the round's place (4 chains of 2,323, 2,323, 2,323
and 2,322 flops), and ``make FINAL_ROUND_rsd_lookup=closure3b area-rsd_lookup`` (SLVT 3,848 of
41,512 cells, 9.3%; utilization 48.7%). The pending row ``rsd_lookup:slack`` was taken out before
the runs, since the quick slack check of attempt 2 (``--only slack``) read +6.5 ps.

Not run
-------

- The top was not built on attempt 3's views in this run; run *Top level, eleventh routing run*
  used attempt 2's.
