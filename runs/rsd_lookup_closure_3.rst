Lookup closure 3
================

The lookup's timing closure ECO (``make closure-rsd_lookup``, 4 threads) ran on the base layout of
run *Partition clock trees 4*, from sign-off's parasitics of that layout, at commit ``181418b``.
The whole run below used a copy of ``signoff/rsd_lookup.toml`` with the layout paths pointed at
the closure layout (``signoff run ... -j 4``), which is not committed, so its ``record`` check
reports an error for want of a recorded row and no figure went into ``runs/signoff.csv``.

Repair and route
----------------

::

    closure: max endpoints violated 16
    closure: min endpoints violated 1
    closure: max endpoints violated 0
    closure: min endpoints violated 0
    closure: cells added 1, removed 0, swapped in place 32, resized 0, moved 0, rewired 1 (75 s)
    closure: 55 nets to route (81 s)
    closure: detailed route done (5862 s)

The detailed route of the changed nets ended with no violation after 96 minutes at 18 GB,
beside the top's detailed route and the bank's closure.

Sign-off
--------

.. list-table:: Lookup, base layout (run *Partition clock trees 4*) and closure layout
   :header-rows: 1

   * - Figure
     - Base
     - Closure
   * - worst setup, SS
     - -23.8 ps (16 endpoints)
     - +11.3 ps
   * - worst hold
     - -0.6 ps at FF (1)
     - +3.7 ps
   * - clocks (skew, port skew, clock slew at TT)
     - pass (52.5, 26.2, 43.4 ps)
     - pass (54.9, 30.6, 43.4 ps)
   * - pins over 320 ps of slew, SS
     - 55
     - 55 (worst 721.3 ps at ``_32202_/A``)
   * - static IR drop (share 2.0%)
     - 0.613%
     - 0.613%

Every check but ``electrical`` passes on the closure layout: slack, clocks, routing, DRC, LVS,
equivalence, rtl, gate-level simulation, coverage and mutants among them. The slew violations
are the base layout's, which the closure does not repair.

Not run
-------

- The closure layout is not the frozen revision's final layout, since the top is built on the
  base layouts' views.
- The slew violations were not traced to their nets.
