Whole sign-off run 2: rsd_bank after its timing closure ECO
===========================================================

``signoff run signoff/rsd_bank.toml --out build/signoff/rsd_bank_final --record -j 4``, with
signoff/rsd_bank.toml naming the closure layout of runs/rsd_bank_closure_1.rst (commit
``53217a7``), both modes, SS, TT and FF.

Verdict: ``SIGNOFF PASS rsd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
goals, faults, record``.

A first run on the same layout failed on slack alone, and only because the two pending rows of
the bank's old misses had nothing left under them (``nothing fails under the pending row
rsd_bank:slack:setup/func/SS: remove the row``). The rows were removed and the whole run was
repeated; the figures below are from the second run.

==================  ==========================================================================
Check               Bank
==================  ==========================================================================
slack               setup func SS +11.0 ps (``bank_in_program[3]`` to ``u_bins.pin_equal[20]``);
                    output setup func SS +11.1 ps (``chain_w_header[29]`` to
                    ``chain_out_header[29]``); hold +6.5 ps (FF), +20.8 ps (SS); shift mode
                    setup +3.71 ns
clocks              passed: latency 336.5 ps at SS, skew 92.0 ps, port skew 56.1 ps, clock slew
                    59.7 ps
ir                  passed: 0.69% (4.85 mV, VSS) and 0.48% (VDD), static, with ideal supplies on
                    the 30 pin shapes of each rail on M6 (the tool's note)
drc                 passed: 0 violations; router violations 0
lvs                 passed; as in runs/signoff_1.rst, ASAP7 has no LVS deck, so metal and vias
                    were traced to the cells' pins (the tool's note)
power               45.7 mW at TT on the workload (SRAMs 38.1 mW, clock 2.8 mW, leakage 0.63 mW)
antenna             not applicable: the kit has no antenna rules
==================  ==========================================================================

==============================  ===================  ======================
Figure                          Run 1, base layout   Run 2, closure layout
==============================  ===================  ======================
setup, func, SS                 -8.2 ps              +11.0 ps
output setup, func, SS          -23.8 ps             +11.1 ps
hold, FF                        +6.5 ps              +6.5 ps
power, TT                       45.72 mW             45.73 mW
SLVT share of cells             13.5%                13.9%
==============================  ===================  ======================

The figures went to runs/signoff.csv by ``--record``. The lookup and the top had no whole run in
this round: the lookup's detailed route had not ended, and the top does not pass its global
route (runs/exuma_rsd_route_2.rst).
