Partition closure 9: the lookup's first closure round at eight threads
======================================================================

The lookup's first closure round on its base layout (``make closure3-rsd_lookup``) had been
stopped twice before it ended, at 4 threads beside the bank's routes, after 3 and after 13 of its
25 router rounds (run *Partition closure 7*). Its router rounds took 50 to 60 minutes each at
first. The round now runs at 8 threads (``CLOSURE_CORES`` in ``flow/closure.mk``), which changes
the round's stage hash, so it started again from the base layout. The bank's base route shared the
machine for the first two hours.

The repair is that of the earlier runs, to the digit::

    closure: timing before repair (98 s)
    worst slack max -23.61
    worst slack min -0.59
    closure: timing after repair (147 s)
    worst slack max 10.21
    worst slack min 3.74
    closure: cells added 72, removed 0, swapped in place 24, resized 1, moved 0, rewired 288 (156 s)
    closure: 194 nets to route (167 s)

The router gave the same violation counts as the 4-thread runs for every round that those
reached, and ended with none after 25 rounds:

    5,975, 3,087, 3,041, 1,199, 915, 729, 653, 586, 530, 382, 204, 119, 112, 53, 17, 16, 14, 14, 13,
    13, 12, 12, 2, 2, 0

====================================  ==========================  ==========================
Figure                                4 threads (stopped)         8 threads
====================================  ==========================  ==========================
first router round                    about 50 to 63 min          27 min 41 s
router rounds reached                 13 of 25, 112 violations    25 of 25, none left
detailed route time                   stopped after about 5 h     3 h 35 min
setup, flow's final report            not reached                 -7.85 ps (TNS -15.87 ps)
hold violations, flow's final report  not reached                 0
====================================  ==========================  ==========================

The flow's final report estimates the layout's parasitics. The second round read sign-off's
extraction of this layout (``signoff run --only parasitics``) and timed it before its repair::

    closure: timing before repair (97 s)
    worst slack max -6.90
    worst slack min 3.91

The second and third rounds repair on that extraction, as for the earlier layouts, and follow.
The sign-off command's own slack check was not run on this layout.
