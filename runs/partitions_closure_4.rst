Partition closure 4: slew repair, and the closure layouts made final
====================================================================

Both partitions' timing closure ECOs ran again on the base layouts of run *Partition clock trees
4* (``make closure-rsd_bank``, ``make closure-rsd_lookup``, 4 threads each), from the sign-off
parasitics of those layouts, with the scripts of commit ``d3d69de``. From this run on, the
closure layouts are the partitions' final layouts in both revisions: the top is built on their
views, and ``signoff/rsd_bank.toml`` and ``signoff/rsd_lookup.toml`` sign them off
(``layout = "closure"``; ``-D layout=base`` reads the base layout for its parasitics).

Cause
-----

The base layouts left 172 (bank) and 55 (lookup) pins over the slew limit of 320 ps at SS, which
the closure did not repair. The worst were long nets that the detailed router took two to three
times round their global route, and the bank's write queue data bits, each a buffer driving
eight flops spread along 111 um. Routed length against the pins' spread, from the lookup's
closure layout of run *Lookup closure 3*::

    [INFO GRT-0240] Net net6009 detailed route wire length: 274.08um    (pins 78.8 um apart)
    [INFO GRT-0240] Net net6224 detailed route wire length: 274.92um    (pins 119.1 um apart)
    [INFO GRT-0240] Net net4625 detailed route wire length: 289.86um    (bank, 8 loads over 111 um)

On such a net a larger driver alone was not enough: ``place6014`` as ``BUFx12f`` in place of
``BUFx2`` still gave 565 ps at ``_32202_/A`` (721 ps before).

Fix
---

``flow/common/closure.tcl`` now repairs slew and capacitance first, on the sign-off parasitics,
with the placement's estimate for the nets that the repair makes (the global routes of nets with
detached wires are partial, so the global route's estimate stopped with ``RSZ-0074``). Loads
that stay over the limit get a buffer at their centre (``insert_buffer``; the placement check
before it readies the legalizer, without which the tool stopped with signal 8). The second setup
pass may now rebuffer, on the placement's estimate. Of a rewired cell, only the nets of the pins
that changed nets are routed again, so a flop moved to a repair buffer keeps its clock wire; on
the lookup the nets to route fell from 895 to 194.

=========================================  ====================  ====================
Closure (4 threads)                        Bank                  Lookup
=========================================  ====================  ====================
cells added by the design repair           35 (+11 at loads)     70 (+2 at loads)
worst setup after repair, own estimate     -0.85 ps              +10.21 ps
worst hold after repair                    +4.58 ps              +3.74 ps
nets routed                                254                   194
detailed route rounds, violations          2,816 to 0 in 7       5,975 to 0 in 25
detailed route time, peak memory           71 min, 18.1 GB       153 min, 18.5 GB
=========================================  ====================  ====================

Sign-off
--------

Whole runs with ``--record``, ``-j 3``.

.. list-table:: Bank, base layout (run *Partition clock trees 4*) and closure layout
   :header-rows: 1

   * - Figure
     - Base
     - Closure
   * - setup at SS, outputs
     - -43.2 ps (104 of 589)
     - -7.0 ps (7 of 589)
   * - setup at SS, inside
     - -18.9 ps (9)
     - +11.4 ps
   * - hold
     - +4.6 ps at FF
     - +4.2 ps at FF
   * - pins over 320 ps of slew, SS
     - 172
     - 0 (worst 316.5 ps)
   * - clocks (skew, port skew, clock slew at TT)
     - pass (49.0, 19.8, 36.3 ps)
     - pass (48.6, 19.8, 36.2 ps)
   * - static IR drop (share 2.0%)
     - 0.467%
     - 0.466%
   * - placed cells, utilization
     - 36,778, 47.5%
     - 36,824, 47.6%

The bank's run fails only on its chain outputs and on the pending row for slew, which now has no
miss under it and is removed. Every other check passes, among them DRC, LVS, routing,
equivalence, gate-level simulation, coverage and mutants::

    fail output_setup/func/SS: -0.006954 ns (at least 0), u_outbuf.drive_entry[0]$_SDFF_PP0_/QN to chain_out_data[87]; 7 of 589 endpoints miss
    pass slew/func/SS 0 pins over; worst place4677/A 0.3165 ns (at most 0.32)

The outputs miss from the output buffer's entry select, whose buffer tree reaches 128
multiplexers (run *RTL change 4*).

ECO 1 on the new closure layout (``make eco-rsd_bank eco-abstract-rsd_bank``, 6 threads) rewired
7 pins, added 3 cells, removed 1 and moved none, and routed with no router violation. Its whole
run passed equivalence, rtl, gate-level simulation, LVS, clocks, IR drop and the frozen check,
and slew now passes there too. It left 7 items of the router's check where new wires meet held
ones, with one M3.S.6 marker at (32.03, 94.80) um, -10.2 ps at ``bank_in_ready`` and -5.2 ps at 4
outputs. With two repair rounds, which route the nets of each new violation again
(``ECO_REPAIR_ROUNDS_rsd_bank``, now 2), a second whole run read:

=============================================  ===============  ===============
ECO bank                                       No rounds        Two rounds
=============================================  ===============  ===============
router's items against held wires              7                4 (M2, M3)
DRC markers (M3.S.6)                           1                2
setup at SS, ``bank_in_ready``                 -10.2 ps         -8.8 ps
setup at SS, outputs                           -5.2 ps (4)      -6.6 ps (6)
=============================================  ===============  ===============

As on the scratch ECO of run *ECO flow 1*, each round mends the items that it routes again and
makes others nearby.

.. list-table:: Lookup, base layout (run *Partition clock trees 4*), closure 3 (run *Lookup
   closure 3*, no slew repair) and closure 4
   :header-rows: 1

   * - Figure
     - Base
     - Closure 3
     - Closure 4
   * - worst setup, SS
     - -23.8 ps (16)
     - +11.3 ps
     - -7.0 ps (3)
   * - worst hold
     - -0.6 ps at FF (1)
     - +3.7 ps
     - +3.9 ps
   * - pins over 320 ps of slew, SS
     - 55
     - 55
     - 3 (worst 672.2 ps)
   * - clocks (skew, port skew, clock slew at TT)
     - pass (52.5, 26.2, 43.4 ps)
     - pass (54.9, 30.6, 43.4 ps)
     - pass (54.6, 30.4, 43.6 ps)
   * - static IR drop (share 2.0%)
     - 0.613%
     - 0.613%
     - 0.614%
   * - placed cells, utilization
     - 41,430
     - 41,431, 48.6%
     - 41,502, 48.7%

The lookup's run is open only on slack and slew; every other check passes, DRC, LVS, routing,
equivalence, gate-level simulation, coverage and mutants among them::

    fail setup/func/SS: -0.007036 ns (at least 0), grant_slot[10] to g_lane[3].u_lane.u_slots.lane_entry[29]$_DFF_P_/D; 3 of 19248 endpoints miss
    fail slew/func/SS: 3 pins over; worst _32202_/A 0.6722 ns (at most 0.32), _51549_/A 0.3465 ns (at most 0.32)

Closure 3 met setup on the same base layout with 55 nets to route. The 194 nets of this closure,
most of them the slew repair's, took 25 rounds of the router, and the grant's paths into the
lanes lost 18 ps on the way. The worst slew pin is that of ``net6009``: the design repair
resized its driver (``BUFx2`` to ``BUFx3``) with the same pin shapes, so the net kept its routed
wire of 274.7 um, and on the placement's estimate for the resized net no load read over the
limit, so no buffer was added at its load. The loads that the sign-off parasitics put over the
limit must be taken before the design repair, not after it.

Not run
-------

- The top on the closure layouts' views: run *Top level, eighth routing run*.
