Lookup closure 2: the closure ECO routed to the end
===================================================

With the change of *Closure router 1*, the lookup's timing closure ECO (``make
closure-rsd_lookup``, now on its pinned 4 threads) ran on the routed base layout of route 5 and on
sign-off's parasitics of that layout, and its detailed route ended with no violation. As for the
bank (*Bank closure 3*), the base layout stays the lookup's final layout for this revision, since
the top is built on its views, and the whole run below used a copy of ``signoff/rsd_lookup.toml``
with the layout paths pointed at the closure layout, which is not committed.

Repair and route
----------------

The repair is that of *Lookup closure 1*::

    closure: timing before repair (51 s)
    closure: max endpoints violated 27
    closure: min endpoints violated 7
    closure: timing after repair (79 s)
    closure: max endpoints violated 4
    closure: min endpoints violated 2
    closure: cells added 39, removed 0, swapped in place 36, resized 1, moved 0, rewired 39 (86 s)
    closure: destroyed the wires of 44 nets cut on a gcell line at a pin (91 s)
    closure: 179 nets to route (92 s)
    closure: detailed route done (4290 s)

Violations after each round of the detailed route, which stopped in its first round in closure 1::

    1521 707 682 17 8 8 0

The flow's final report on its own extraction gives -38.67 ps setup and a TNS of -98.4 ps.

Sign-off
--------

``signoff run`` on the closure layout took 9 minutes at 8 threads::

    SIGNOFF FAIL rsd_lookup_closure_trial (not signed off): 24 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    fail setup/func/SS: -0.03828 ns (at least 0), core_rst to fill_ready$_DFF_P_/D; 3 of 19248 endpoints miss, by 0.09191 ns in all

==================================  ==========================  ==========================
Figure at sign-off                  Base layout (run 7)         Closure layout
==================================  ==========================  ==========================
setup, SS                           -38.4 ps (25 endpoints)     -38.3 ps (3 endpoints)
output setup, SS                    -5.6 ps (1)                 -5.7 ps (1)
hold, FF                            -23.3 ps (7 endpoints)      -7.7 ps (2 endpoints)
port skew, SS                       62.0 ps                     61.5 ps
clock slew, TT                      71.7 ps (30 pins)           71.8 ps (31 pins)
slew over 320 ps, SS                62 pins                     60 pins
static IR drop, worse rail          0.709%                      0.709%
power at TT on the workload         72.0 mW                     72.0 mW
DRC, LVS, equiv, gatesim            pass                        pass
==================================  ==========================  ==========================

The repair fixed 22 of the 25 setup endpoints and 5 of the 7 hold endpoints, but not the worst:
``core_rst`` to ``fill_ready``, from the reset input port to the port register that it clears,
which the repair did not improve; why was not traced. ``record`` fails only
because the trial configuration has no row in ``runs/signoff.csv``.

Not run
-------

The top was not built on the closure layout's views, and no whole run on the closure layout
counts for the lookup.
