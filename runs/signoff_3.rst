Whole sign-off run 3: rsd_lookup
================================

``signoff run signoff/rsd_lookup.toml --out build/signoff/rsd_lookup --record -j 12`` on the
lookup's final database of runs/rsd_lookup_route_3.rst (commit ``05beed0`` for its flow), both
modes, SS, TT and FF. It took about 10 minutes.

Verdict: ``SIGNOFF FAIL rsd_lookup (not signed off)``. Sixteen checks failed only because their
pending rows, written before the lookup had a routed database, had nothing left under them
(``nothing fails under the pending row rsd_lookup:drc: remove the row``). Those rows are now
removed, and the run was not repeated. Five checks are open on the design:

==================  ==========================================================================
Check               Lookup
==================  ==========================================================================
slack               setup func SS -119.7 ps (104 of 18,068 endpoints, ``grant_slot[6]`` to
                    ``g_lane[2].u_lane.u_slots.lane_entry[65]``); output setup func SS -17.8 ps
                    (3 of 698); hold FF -30.8 ps (121 endpoints), TT -6.3 ps (6 endpoints)
clocks              latency 554.4 ps at SS, skew 262.7 ps; port skew 188.2 ps at SS against 58.8 ps (83 of 3,069 port registers);
                    clock slew 266.9 ps at TT against 60 ps (154 of 8,703 pins)
electrical          slew over 320 ps on 62 pins at SS, worst ``place4900/A`` 589 ps
routing             6 M4 metal spacing violations, each at an SRAM's ``read_data[0]`` pin
                    against the macro stacked below it
structure           ``test_mode`` is read by no register, and the lookup's configuration does
                    not list it under ``[[allow]]`` as the bank's does
==================  ==========================================================================

Passed on the design: DRC (the deck's own run, 0 violations), LVS (metal traced to pins, as
for the bank), IR drop (0.98%), power (71.1 mW at TT on the workload), equivalence, gate-level simulation, crossings, grid, macros, placement,
parasitics and corners. The figures went to runs/signoff.csv by ``--record``.

The slack and clock misses come from the lookup's deep tree (581.5 ps, runs/rsd_lookup_route_3.rst)
and from the grant select's fan-out in each lane; the next run should bring the tree back
towards the plan's 300 ps and mend the rest by the closure ECO that the bank uses.
