Whole sign-off run 1: rsd_bank
==============================

``signoff run signoff/rsd_bank.toml --out build/signoff/rsd_bank --record -j 8`` on the bank's
final database of runs/rsd_bank_route_1.rst (the flow of commit ``92b3b15``), both modes, SS,
TT and FF. The lookup and the top have no routed database yet, so they had no whole run.

Verdict: ``SIGNOFF FAIL``, with slack the only check that failed on the design. Every other
check that failed did so only because a project-wide pending row (``*:drc`` and the like) had
nothing left under it; those rows are now one per level, and the bank keeps rows for its two
slack misses alone. A run of slack and record alone with the new list (``--only slack,record``) gave
``SIGNOFF PARTIAL``, with slack open on those two rows and record passed; the whole run was not
repeated.

==================  ==========================================================================
Check               Bank
==================  ==========================================================================
slack               open: output_setup func SS -23.8 ps (37 of 1,166 endpoints, 379.7 ps in
                    all, ``u_outbuf.drive_entry[8]`` to ``chain_out_data[46]``); setup func SS
                    -8.2 ps (12 of 15,976 endpoints, ``bank_in_program[6]`` to
                    ``u_bins.pin_equal[3]``); hold +6.5 ps (FF), +20.8 ps (SS)
clocks              passed: latency 336.5 ps at SS, skew 92.0 ps, port skew 56.1 ps, clock slew
                    59.7 ps
ir                  passed: 0.69% (4.85 mV), static, with ideal supplies on the 30 pin shapes
                    of each rail on M6 (the tool's note)
drc                 passed: 0 violations; the tool's note says the deck ran on 52 of the die's
                    256 windows, and the SRAMs were taken as their LEF pins
lvs                 passed; the tool's note: ASAP7 has no LVS deck, so metal and vias were
                    traced to the cells' pins and no device was extracted
power               45.7 mW (SRAMs 38.1 mW, clock 2.8 mW, leakage 0.62 mW)
electrical,         passed
antenna, grid,
routing, gatesim,
equiv, structure,
crossings, corners
bench, coverage,    passed (launch rate 3.309 rays per cycle in the bank's workload)
design, lock
record              15 figures written to runs/signoff.csv, not compared (first record)
==================  ==========================================================================

The previous whole run of the bank, in an earlier session on the flow of that time, had failed
grid (8 unconnected supply pins of hook-added clock buffers), ir, clocks (port skew 59.8 ps over
58.8 ps) and electrical (7 clock pins at 336.5 ps of slew over 320 ps); with the supplies tied
in the hooks and the balancing chains spread from driver to gate, all four pass here.

Own checks on the same database: ``make scan-shift-rsd_bank`` passes (4 chains of 1,920,
1,920, 1,920 and 1,917 flops, inverted as expected, 39 s); ``make area-rsd_bank`` passes (SLVT
13.5% of cells, 9.2% of cell area; utilization 46.4% against the planned start of 45%).
