ECO run 4: ECO 1 at its change points
=====================================

ECO 1 was applied to the bank's closure layout as a list of changes at the pins where the frozen
netlist carries the changed signals, found by function in *ECO 1 change points*. The list is
``flow/eco/eco1_bank.tcl``. ``flow/eco/points.tcl`` applies it between the ECO stage's shared
setup and its placement and route, which were split out of ``flow/eco/eco.tcl`` for it without
other change. The top's ECO 2 still comes from the comparison with the patched netlist. The
commands, on 6 threads, at commit ``2a28835``::

    make eco-route-rsd_bank -o closure-rsd_bank -o final-rsd_bank -o eco-synth-rsd_bank -o eco-tree
    make eco-rsd_bank eco-abstract-rsd_bank -o closure-rsd_bank -o final-rsd_bank -o eco-synth-rsd_bank -o eco-tree
    make eco-scan-shift-rsd_bank handoff-eco-rsd_bank -o eco-rsd_bank -o eco-abstract-rsd_bank ...
    signoff run signoff/rsd_bank_eco.toml -j 6 --record --out build/signoff/rsd_bank_eco

The ``-o`` options keep make off the closure and synthesis stages, whose stored hashes predate
this session's script changes but whose results these changes do not touch.

The change
----------

Three pins move from the launch candidate's term to ``free_valid``, which takes the launched bin
out of a miss's acceptance and of all 24 allocations at once. Four pins of the free-bin register's
logic move so that the bin of every launch is freed, the launch for a miss that found no free bin
included, and the gate that drove the old term is removed. Three new gates compute "the next free
count exceeds two" for ``bank_in_ready``::

    eco: applied /work/main/flow/eco/eco1_bank.tcl: 8 pins rewired, 3 cells added, 1 removed (16 s)
    eco: kept repair off 38831 nets that the change did not touch (16 s)
    eco: repaired the changed logic: 3 new cells with the buffers, 8 frozen cells swapped at the same width, 3 given their own size back (37 s)
    eco: placed 3 new cells, legalized up to 2.81 um from their estimates (38 s)
    eco: destroyed the wires of 17 nets, 21 nets touched (38 s)
    eco: held 38805 routed nets as fixed shapes, leaving 10 that cross new cells to the router (54 s)
    eco: 0 routing violations left, 0 of them on routed nets, see .../5_eco_drc.rpt (271 s)

The detailed router's violations by round were 67, 15, 14, 5, 5 and 0. The repair on placement
estimates swapped the threshold voltage of 8 frozen cells, which keeps their footprint and wires.
The new cells, orange and drawn 2 um wider than they are, sit in the chunk pool's logic:

.. image:: eco_4_bank.png
   :width: 500

=======================  ==============================  ==================
Figure                   Comparison (*ECO run 3*)        Change points
=======================  ==============================  ==================
pins rewired             874                             8
new cells                2,400                           3
cells removed            1,974                           1
router violations left   6,661 and 9,207 when stopped    0 after 6 rounds
detailed route time      stopped after 1 h 50 min and    4 minutes
                         1 h 12 min
=======================  ==============================  ==================

Checks
------

The moved-cell count and the scan shift through the bank's four chains on the ECO netlist::

    eco_moved_cells: rsd_bank own logic: 41869 frozen cells, 0 moved, 1 removed, 3 added (limit 300 moved)
    eco_moved_cells: rsd_bank macros: 4 frozen, 0 changed
    eco_moved_cells: rsd_bank power grid: 62857 shapes frozen, 62857 in the ECO
    eco_moved_cells: PASS
    scan_shift: rsd_bank PASS, 4 chains of 1920 1920 1920 1917 flops, compiled in 3 s, shifted in 30 s, 33 s in all

The views of the ECO bank, one corner a session, give its clock from 312.5 to 540.5 ps at SS
(registers' mean 391.2 ps), as the closure layout's.

The top of the ECO revision
---------------------------

With the ECO bank's views and GDS written, the top's final stage ran on the route of ECO 2 from
*ECO run 3*, with ``-o eco-route-exuma_rsd``: that route's stored hash was made before the ECO
stage's script was split into its shared files, and its held route does not depend on the split.
The final stage took 3 minutes. Its moved-cell count and the scan shift through all 24 chains of
the ECO revision's netlists, chain 20 with the nine new flops::

    eco_moved_cells: exuma_rsd own logic: 32605 frozen cells, 0 moved, 77 removed, 146 added (limit 300 moved)
    eco_moved_cells: exuma_rsd macros: 5 frozen, 0 changed
    eco_moved_cells: PASS
    scan_shift_tb: chain 20 (exuma_rsd/20) 1020 flops, not inverted, 1432 bits compared, pass
    scan_shift: exuma_rsd PASS, 24 chains of ... 1020 1011 1010 85 flops, compiled in 16 s, shifted in 291 s, 307 s in all

After the sign-off runs, the top's route was run again with the committed scripts and came out
byte-identical, and so did the final stage's netlist, DEF and database; the GDS differs from the
one signed off only in the dates of its library and structure records (6 and 1,500 records).

``make handoff-eco-rsd_bank handoff-eco-exuma_rsd`` then wrote the ECO revision's views, and with
the lookup's closure views and the frozen revision's views written earlier in the session, every
level of both revisions has its hand-off views under ``build/handoff/``. The whole sign-off runs
are in *Whole sign-off run 9*.
