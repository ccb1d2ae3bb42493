Whole sign-off run 9: the ECO revision's bank and top
=====================================================

Whole runs of the sign-off command on the ECO revision's bank (ECO 1 at its change points on the
closure layout, *ECO run 4*) and top (ECO 2 of *ECO run 3*, with the ECO bank and the lookup's
closure layout merged), both modes, SS, TT and FF, with ``--record``, at commit ``2a28835`` with
the pending list as it stood before the run.

Bank
----

``signoff run signoff/rsd_bank_eco.toml -j 6 --record --out build/signoff/rsd_bank_eco``, 16
minutes.

``SIGNOFF FAIL rsd_bank_eco (not signed off): 19 passed; failed: gatesim, equiv, rtl, lvs, record;
open: routing, drc, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, goals,
faults``

``gatesim``, ``equiv``, ``rtl``, ``lvs`` and ``record`` failed only because their pending rows,
written for the layouts of *ECO 1*, had nothing left under them; the rows were removed after the
run.

===============  =====================================================================================
Check            Result
===============  =====================================================================================
equiv, rtl       passed: the routed netlist against the patched RTL's synthesised netlist and against
                 the patched RTL, with ``scan_en`` at 0
gatesim, bench   passed, the patched testbench on RTL (15 items) and on the final netlist (25)
frozen           passed: ports, pins, pin order and outline of the closure layout
routing          open: 13 corner spacings on M2 to M4 (1, 11 and 1) between nets that the ECO routed
                 and held frozen wires, ``_09862_`` (``free_valid``) among them
drc              open: 6 M3.S.6 corner-to-corner spacings in the 52 windows drawn, the same places
slack            open: output setup -38.2 ps at SS, ``u_outbuf.drive_entry`` to
                 ``chain_out_data``, 131 of 589 outputs, as in the closure layout; setup -0.2 ps at
                 ``bank_in_ready``'s D, 1 of 15,976 endpoints, through the new compare; hold met
                 (+1.3 ps)
clocks           open: port skew 87.3 ps at SS against 58.8 ps (2 of 2,530 port registers), clock
                 slew 101.9 ps at TT (64 of 7,677 pins), both at SRAM 0's write queue, as in the
                 closure layout
electrical       open: slew over 320 ps on 26 pins at SS (worst 376.8 ps), as in the closure layout
ir, power        passed: 0.478% against the partition's 2.0%; 46.7 mW at TT on the workload
coverage,        passed: lines and branches 100.0%, mutants 90.0% of the draw
mutants
===============  =====================================================================================

Against the ECO bank of *ECO 1* (run 7): router violations from 24,143 to 13, LVS shorts from
523 to none, equivalence, rtl and gate-level simulation from failing to passing, setup at SS
from -846.5 ps to -0.2 ps, slew violations from 1,377 to 26 pins. Moved-cell count and scan shift
are in *ECO run 4*.

Top
---

``signoff run signoff/exuma_rsd_eco.toml -j 8 --record --out build/signoff/exuma_rsd_eco``, with
the ECO bank of *ECO run 4* and the lookup's closure layout and their views.

``SIGNOFF FAIL exuma_rsd_eco (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks,
electrical, levels; not applicable: antenna, rebuilt, faults, record``, 54 minutes, most of them
in DRC. The ECO revision's top had no pending rows before this run, and has them now.

===============  =====================================================================================
Check            Result
===============  =====================================================================================
equiv, rtl       passed: the top's routed netlist against the patched RTL's synthesised netlist and
                 against the patched RTL
bench, gatesim   passed: the patched testbench with ECO 2's tests (16 items), and on the final
                 netlists (24)
frozen           passed: ports, pins, pin order and outline of the frozen top
routing          open: 237 violations. 121 corner spacings on M2 to M4 in the south channel, where
                 ECO 2's new wires meet held ones; the rest are the frozen top's in LAUNCH (shorts on
                 M3 to M6, end-of-line rules, metal spacing)
lvs              open: the frozen top's 13 shorts among bank 2's chain wires and the launch FIFO's
                 nets in LAUNCH
slack            open: setup func SS -165.1 ps (19 of 7,933 endpoints) and output setup -107.3 ps
                 (350 of 640), both from the launch FIFO's ``sel``, as in the frozen top; hold met
clocks           open: clock slew 251.2 ps at TT at the launch FIFO's registers (192 of 3,130
                 pins), as in the frozen top; port skew passed (51.4 ps at SS against 30.6 ps on the
                 frozen top with the base layouts' views)
electrical       open: slew over 320 ps on 547 pins at SS (worst 610.7 ps), against 539 in the frozen
                 top
drc              open: 121 markers in the 308 windows drawn of 1,540 (M2.S.6 25, M3.S.6 86, M4.S.2
                 8, M5.S.2 2), all in the south channel at x = 110 to 137 um, where the corner
                 spacings above lie; the frozen top passed in its windows
levels           open: the lookup's closure layout has no passing run of its own, and no run of the
                 bank's was matched to the ECO bank's GDS, although the whole run above read that
                 file; why was not traced
ir, power        passed: 0.642% against the top's 1.0%; 81.1 mW, which counts the lookup's own run
                 and only the bank's stated macro power, since no bank run was matched (see levels)
coverage,        passed
mutants
goals            passed: 3.309 launched rays a cycle on the ECO revision
===============  =====================================================================================

Against the frozen top of run 8, with the ECO bank's and the lookup's closure views in place of
the base layouts' views, setup reads -165.1 ps on 19 endpoints (against -172.4 ps on 64), the
launch outputs -107.3 ps on 350 (against -104.1 ps on 346), slew 547 pins (against 539), and hold,
clock slew and LVS are as they were. ECO 2 adds the 121 corner spacings and their DRC markers in
the south channel. The ECO stage's repair rounds, which check the tiles of the new
wires with every net ordinary and route both nets of each new violation again, were not run on
them.
