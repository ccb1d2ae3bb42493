Bank closure 2: the closure ECO on route 2 stops in its detailed route
======================================================================

The timing closure ECO (``make closure-rsd_bank``) ran on the bank's routed base layout of route 2
(runs/rsd_bank_route_2.rst) and on sign-off's parasitics of that layout at SS and FF, with the
second setup pass limited to threshold voltage swaps and size-ups. Its detailed route stopped in
its third round with the same router error as the lookup's closure
(runs/rsd_lookup_closure_1.rst). No closure layout was written, so the bank's final layout for this
revision stays the base layout of route 2. ``signoff/rsd_bank.toml`` and the top's views read that
layout.

Repair
------

The failing endpoints are the chain's pass-through outputs (``chain_out_data``), from the west
chain input through the OR with the bank's own beat to the east edge, 158 um across the bank,
against the chain budgets (0.150 ns outside at the input, 0.726 ns at the output)::

   0*  |  0 |   0 | ... |  -36.126 |  -3068.7 |  -2505.2 |  369 | chain_out_data[386]
   final |  0 | 685 | ... |  -14.187 |  -2389.8 |    -22.2 |   28 | chain_out_data[127]
   [INFO RSZ-0051] Resized 685 instances: 89 up, 0 up match, 0 down, 596 VT
   final |  0 | 193 | ... |   -2.586 |  -2372.4 |     -2.6 |   20 | chain_out_data[22]
   [INFO RSZ-0032] Inserted 9 hold buffers.
   closure: max endpoints violated 2
   closure: min endpoints violated 0
   closure: cells added 9, removed 0, swapped in place 587, resized 72, moved 85, rewired 78 (129 s)
   closure: destroyed the wires of 539 nets, 548 nets touched (129 s)

Threshold voltage swaps alone took the worst slack from -36.1 to -14.2 ps. Size-ups took it to
-2.6 ps, and they, the 9 hold buffers that the size-ups made necessary and the cells they pushed
aside left 548 nets to route.

Route
-----

::

   #stdCellPinNoAp        = 0
   [INFO DRT-0199]   Number of violations = 2416.
   [INFO DRT-0267] cpu time = 01:15:49, elapsed time = 00:19:22, memory = 17505.79 (MB), peak = 18725.18 (MB)
   [INFO DRT-0199]   Number of violations = 789.
   [INFO DRT-0267] cpu time = 01:17:36, elapsed time = 00:19:45, memory = 17812.20 (MB), peak = 18912.42 (MB)
   [ERROR DRT-1231] Pin u_bins.g_bin\[11\].u_record.q\[37\]$_DFF_P_/SI does not have access point

The router reworks the whole bank around 548 nets (2,416 violations after its first round on
4 threads), and in a later round it stops on the scan input of a flop that the ECO did not touch,
as in the first round of the bank's first closure (runs/rsd_bank_closure_1.rst) and in the lookup's
closure.

========================  ========================  ==========================================
Figure                    Base, route 2             Closure 2
========================  ========================  ==========================================
setup, sign-off's         -36.1 ps, 369 endpoints   -2.6 ps, 20 endpoints, in the session
parasitics at SS
layout                    GDS, 0 violations         none, router error DRT-1231
========================  ========================  ==========================================

Open
----

- The bank keeps its base layout's timing misses, listed under ``rsd_bank:slack``. The
  pass-through path of the chain across the bank is the one to mend, either in the bank's own flow
  before routing or by a closure ECO whose route keeps every untouched wire.
- A route of the touched nets alone, with the rest held, as the functional ECO stage does, was not
  tried on the closure.
