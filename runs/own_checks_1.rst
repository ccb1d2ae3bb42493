Own checks 1: every level's final netlist
=========================================

The project's own checks, run for the first time on the final netlists and parasitics of all
three levels: the bank's closure layout (runs/rsd_bank_closure_1.rst), the lookup's routed
database of runs/rsd_lookup_route_4.rst and the top's of runs/exuma_rsd_route_4.rst, at commit
``69fc1b8``. The top was built on the lookup's clock-tree views, and its final stage merged the
lookup's and the bank's closure GDS.

=====================================  =======  ==============================================
Command                                Result   Figures
=====================================  =======  ==============================================
``make scan-shift-rsd_bank``           pass     4 chains of 1,920, 1,920, 1,920 and 1,917 flops
``make scan-shift-rsd_lookup``         pass     4 chains of 2,323, 2,323, 2,323 and 2,322 flops
``make scan-shift-exuma_rsd``          pass     24 chains, those of the top 1,011, 1,011, 1,010
                                                and 85 flops, 280 s
``make area-rsd_lookup``               pass     SLVT 3,893 of 43,017 cells (9.0%), utilization
                                                51.7%
``make area-exuma_rsd``                pass     SLVT 1,115 of 20,677 cells (5.4%), channels X
                                                11.952, V 11.904, LAUNCH 11.934, Hm 11.832,
                                                south 11.904 um
``make clock-tree``                    fail     16 misses, below
``make flat-timing``                   fail     5 misses, below
``make four-state-netlist``            pass     no control output unknown after reset, 55 s
=====================================  =======  ==============================================

The scan shift of the top first stopped on a missing chain list of the bank's closure variant,
which writes none: the chains are stitched at placement and the closure adds and moves no cell,
so ``scripts/scan_shift.sh`` now reads every level's chain list from its base results.

Clock tree, flat from ``core_clk`` (``build/clock_tree/clock_tree.rpt``), at SS::

    mode   corner clock       sinks  earliest    latest    skew    port registers     SRAM lead  result
    func   SS     core_clk    43057     482.1     821.0   338.9      528.2..704.4   -61.5..71.8  MISS
    instance   sinks  earliest  own mean    latest    skew     SRAM lead     trunk
    u_lookup    9299     352.0     457.8     690.8   338.8   -61.4..59.0     130.0
    u_bank0     7681     277.2     336.5     372.4    95.2    36.5..71.8     229.9
    u_bank3     7681     277.2     336.5     372.4    95.2    36.5..71.8     244.3

The banks' registers come at 566 to 581 ps on average and the lookup's at 588 ps, so the trunk
meets its aim, but the lookup's own routed tree spreads over 338.8 ps, and it sets the block's
earliest and latest sinks and its skew. Some of the lookup's SRAMs are clocked up to 61.4 ps after
the registers that drive them, where the plan wants them about 60 ps before.

Flat timing across the hierarchy (``build/flat_timing/flat_timing.rpt``), with the neighbours
modelled as a clock at 600 ps latency::

    func   SS     setup      -304.2      -5137.3         76  MISS    u_regs.cfg_watermark[1]$_SDFFE_PP0P_/QN -> u_bank3/watermark[1]$_DFF_P_/D
    func   SS     hold       -178.0     -48041.9       1078  MISS    u_lookup/g_lane[2].u_lane.entry_program[13]$_DFF_P_/QN -> ...
    func   FF     hold       -182.9     -92554.0       1825  MISS    u_lookup/g_lane[2].u_lane.entry_program[13]$_DFF_P_/QN -> ...
    shift  SS     setup       460.7          0.0          0  pass

The setup miss is a top path, from the register block in the south channel to bank 3's
configuration input at the far corner, across the top's unrepaired routes. The hold misses are
the lookup's own (runs/signoff_5.rst).
