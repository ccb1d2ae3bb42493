Whole sign-off run 8: the top's first final layout on RTL change 2
==================================================================

A whole run of the sign-off command on the top's final layout of *Top route 6*, both modes, SS, TT
and FF, on 8 cores, with ``--record``. The top merges the partitions' routed base layouts, whose
own whole runs are in *Whole sign-off run 7*.

``signoff run signoff/exuma_rsd.toml --out build/signoff/exuma_rsd --record -j 8``, 49 minutes,
most of them in DRC.

``SIGNOFF FAIL exuma_rsd (not signed off): 21 passed; failed: ir, drc; open: routing, lvs,
slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record``

``ir`` and ``drc`` failed only because their pending rows had nothing left under them, and the
rows were removed after the run.

===============  =====================================================================================
Check            Result
===============  =====================================================================================
routing          open: the 80 violations that the router left, in LAUNCH beside the east edges of
                 banks 2 and 3 (shorts on M3 to M6, metal spacing on M3 and M6, end-of-line rules
                 on M3, M4 and M6, one cut spacing on V3), 18 shorts among them
lvs              open: 13 shorts among bank 2's chain wires (``chain_2_data``) and the launch
                 FIFO's nets in LAUNCH; metal and vias traced to pins, no LVS deck
slack            open: setup func SS -172.4 ps, the launch FIFO's ``sel`` to ``launched_last``, 64
                 of 7,915 endpoints; output setup -104.1 ps at SS from ``sel`` to
                 ``launch_header[16]``, 346 of 640 outputs, and -7.8 ps at TT (5 outputs); hold met
                 (+17.9 ps at SS, +2.3 ps at FF)
clocks           open: clock slew 251.2 ps at TT against 60 ps, 192 of 3,121 pins, the launch FIFO's
                 registers; port skew passed (30.6 ps at SS, 36.5 ps at TT, 44.6 ps at FF, against
                 58.8 ps); the port registers' mean 535.6 ps from ``core_clk`` at SS
electrical       open: slew over 320 ps on 539 pins at SS (worst 610.9 ps), in both modes; 266
                 input ports meet logic with no buffer between (``fill_addr`` among them)
levels           open: the partitions' whole runs (run 7) say FAIL
ir               passed: 0.650% on VDD and 0.636% on VSS against the top's 1.0%
drc              passed in the 308 windows drawn of 1,540; 305,217 markers in rules that stock
                 blocks break too, not judged
equiv, gatesim   passed, the testbench on the final netlist in 24 items
power            passed: 267.8 mW at TT on the workload, 258.7 mW of it the macros' stated power
goals            passed: 3.309 launched rays a cycle, die 150,271 um2 at 1.2503:1
===============  =====================================================================================

Against run 6 (the layout before RTL change 2): router violations from 7,026 to 80, LVS shorts
from 45 to 13, IR drop from 2.162% to 0.650%, port skew from 84.0 ps to 30.6 ps, hold at SS from
-99.2 ps to +17.9 ps, setup from -226.2 to -172.4 ps. The clock slew rose from 68.3 to 251.2 ps
and the slew violations from 167 to 539 pins, both at the launch FIFO, whose ``sel`` fans out to
the output stage of every bit.

The block counts 160,306 cells at every level (``all_levels_cells``), 21,977 placed in the top.
