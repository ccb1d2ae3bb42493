ECO run 6: ECO 1 on the bank's final layout
===========================================

The bank's final layout is now that of its second closure round (run *Partition closure 5*), so
ECO 1 ran again from it (``make eco-rsd_bank``, 6 threads, commit ``add9aea``), with the list of
changes of ``flow/eco/eco1_bank.tcl`` unchanged::

    eco: applied /work/main/flow/eco/eco1_bank.tcl: 7 pins rewired, 3 cells added, 1 removed (19 s)
    eco: repaired the changed logic: 3 new cells with the buffers, 13 frozen cells swapped at the same width, 9 given their own size back (41 s)
    eco: 0 routing violations left, 0 of them on routed nets, see .../5_eco_drc.rpt (368 s)
    eco_moved_cells: rsd_bank own logic: 40488 frozen cells, 0 moved, 1 removed, 3 added (limit 300 moved)
    eco_moved_cells: rsd_bank power grid: 62857 shapes frozen, 62857 in the ECO

The detailed route of the changed nets went from 7 violations to 0 in its second repair round.

Sign-off
--------

``signoff run signoff/rsd_bank_eco.toml --record -j 4 --out build/signoff/rsd_bank_eco``.

``SIGNOFF OPEN rsd_bank_eco (not signed off): 25 passed; open: routing, drc, slack; not
applicable: antenna, rebuilt, levels, goals, faults, record``

=============  ==========================================================================
Check          Result
=============  ==========================================================================
slack          open: setup -8.7 ps at SS, 1 of 15,976 endpoints, ``core_rst`` to the
               ``bank_in_ready`` register, whose D input ECO 1's new compare drives;
               the chain outputs meet their budget, as in the frozen bank
routing        open: the same 4 corner spacings between ECO 1's rerouted nets and held wires,
               on M2 and M3, as on the first closure layout
drc            open: 2 M3.S.6 corner-to-corner markers at (30.73, 96.53) and (33.04, 110.30) um,
               at two of those corner spacings, in the 52 windows drawn
equiv, rtl,    passed
gatesim, lvs,
frozen, ir,
electrical,
mutants
=============  ==========================================================================

``make eco-scan-shift-rsd_bank`` passes through the 4 chains (1,920, 1,920, 1,920 and 1,917
flops).

Against ECO 1 on the first closure layout (run *Partition closure 4*): the 6 chain outputs at
-6.6 ps now meet their budget; the miss at ``bank_in_ready`` stays.
