Bank route 5: output buffer select copies, global route ended resistance-aware
==============================================================================

The bank was routed from the clock-tree database of commit 0318cf1, whose output buffer
registers each entry select once for every 32 bits that it gates (run *Partition closure 8*), at
six threads with the machine shared only with the lookup's first closure round
(``make closure2-rsd_bank``). The hook after global routing ends with a resistance-aware route of
every net. The global route repeated the trial build to the last digit::

    worst slack max -17.21
    worst slack min 9.32
    worst slack max -1.10
    worst slack min 6.87

The first pair is after the common hook's repair (452 hold buffers), the second after the new
route. ``make`` was stopped after the base layout and its sign-off parasitics, before the first
closure round, which could not have ended before the landing.

=====================================  ==============================  ==============================
Figure                                 Route 4 (commit 06e92bd)        Route 5 (commit 0318cf1)
=====================================  ==============================  ==============================
cells without fill                     40,505                          40,249
global-route overflow                  0                               0
setup at the end of global route       -36.72 ps                       -1.10 ps
router violations by round             19,044, 3,476, 2,934, 127, 9,   17,978, 3,198, 2,658, 77, 18,
                                       0                               16, 16, 0
detailed route time, peak memory       3 h 34 min, 19.5 GB             3 h 1 min, 27.9 GB
setup, flow's final report             -40.67 ps (TNS -3,387.1 ps)     -9.66 ps (TNS -65.09 ps)
hold, flow's final report              +0.73 ps                        +1.60 ps
setup, sign-off extraction             not run on the base layout      -15.3 ps, 34 endpoints
hold, sign-off extraction              not run on the base layout      +0.08 ps
=====================================  ==============================  ==============================

Sign-off's own extraction and timing of the base layout (``signoff run signoff/rsd_bank.toml
--only parasitics,slack -D layout=base``)::

    FAIL  slack        34 of 36 items passed, 158 s
      fail output_setup/func/SS: -0.015285 ns (at least 0), u_outbuf.drive_entry[60]$_DFF_P_/QN
        to chain_out_data[125]; 33 of 589 endpoints miss, by 0.1342 ns in all
      fail setup/func/SS: -0.008062 ns (at least 0), u_bins.candidate[0]$_SDFF_PP0_/QN to
        u_input.g_place[5].u_place.u_gate.u_icg/ENA; 1 of 16332 endpoints miss

The chain outputs still start at the select copies. In the worst path the copy is clocked at
411.5 ps and the port is reached 413 ps later, through two buffers on the select, the 32-bit
group's multiplexer (OA222, OA211), a buffer on the long wire east, an inverter and the output
buffer. The flow's final report has a chain feed-through (``chain_w_data[492]`` to
``chain_out_data[492]``) worst at -9.66 ps.
These are the misses that the two closure rounds repair on sign-off's parasitics, as they did for
the earlier layouts.

The layout picture (``runs/rsd_bank_route_5.png``) still shows the logic in the western two thirds
and an empty strip in front of the east chain pins. Pulling the chain merge east was not tried.
