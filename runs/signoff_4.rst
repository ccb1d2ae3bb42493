Whole sign-off run 4: rsd_bank with the strengthened testbench
==============================================================

``signoff run signoff/rsd_bank.toml --out build/signoff/rsd_bank --record -j 4`` on the closure
layout of runs/rsd_bank_closure_1.rst, at commit ``69819fc``, both modes, SS, TT and FF. The
layout is that of runs/signoff_2.rst: ``make closure-rsd_bank`` was run again, since its hash
had changed with the path of the sign-off parasitics, and it wrote the same ``6_final.odb`` and
``6_final.v`` (equal SHA-256).

This run repeats the bank's sign-off after the testbench gained checks on table-group
conflicts, out-of-range indices, a table that sets every program bit and the port readies in a
core reset, and after the crossbar's multiplexer moved into the lookup.

Verdict: ``SIGNOFF PASS rsd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
goals, faults, record``. It took 26 minutes.

The figures are those of runs/signoff_2.rst, and the rows in runs/signoff.csv did not change::

    figures: bench_launch_rays_per_cycle=3.309 ... setup_slack_ns=0.01098 hold_slack_ns=0.006466
             power_mw=45.732 period_ns=1.176 timed_endpoints=34284 exceptions=4

The gate-level simulation ran the new checks on the bank's final netlist (``gatesim``, 24
items).
