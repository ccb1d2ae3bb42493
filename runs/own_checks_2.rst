Own checks 2: the final netlists of RTL change 2
================================================

The project's own checks on the final netlists and parasitics of all three levels of this
revision: the partitions' routed base layouts (runs/rsd_lookup_route_5.rst,
runs/rsd_bank_route_2.rst) and the top's final layout of *Top route 6*, at commit ``dcc2a83``.
The partitions' scan shift and SLVT share passed on the same layouts in the previous session.

=====================================  =======  ==============================================
Command                                Result   Figures
=====================================  =======  ==============================================
``make scan-shift-exuma_rsd``          pass     24 chains of 43,116 flops, those of the top
                                                1,011, 1,011, 1,010 and 85, 285 s
``make area-exuma_rsd``                pass     SLVT 1,264 of 21,977 cells (5.8%), channels X
                                                11.916, V 11.952, LAUNCH 11.922, Hm 11.880,
                                                south 11.904 um
``make clock-tree``                    fail     12 misses, below
``make flat-timing``                   fail     5 misses, below
``make four-state-netlist``            pass     no control output unknown after reset, 52 s
=====================================  =======  ==============================================

Clock tree
----------

Flat from the block's ``core_clk`` pin, with extracted parasitics::

    mode   corner clock       sinks  earliest    latest    skew    port registers     SRAM lead  result
    func   SS     core_clk    43057     392.1     691.4   299.3      450.8..560.9   49.5..134.5  MISS
    func   TT     core_clk    43057     310.9     549.6   238.6      353.1..452.8   30.3..111.5  MISS
    func   FF     core_clk    43057     267.4     471.1   203.7      300.8..404.7    20.6..98.3  MISS

The partitions' own trees spread 171.8 ps (lookup) and 212.8 ps (bank) at SS, as flat sinks, and
the top's trunk reaches them 132.7 ps (lookup) to 155.6 ps (bank 1) after the pin. Their
registers' means come to about 502 ps (lookup) and 535 to 551 ps (banks), where the top's tree
estimate had put them at 572 and 596 to 602 ps (runs/exuma_rsd_grt_3.rst): the routed trunk is 50
to 70 ps faster than that estimate, and the spread inside the partitions is the larger part of
the skew. ``fabric_clk`` passes at every
corner (7.2 ps of skew at SS).

Flat timing
-----------

::

    mode   corner check       slack          TNS  endpoints  result  worst path
    func   SS     setup      -172.4      -7689.6        197  MISS    u_launch_fifo.sel$_SDFF_PP0_/QN -> u_launch_fifo.launched_last$_DFF_P_/D
    func   SS     hold        -14.9      -1256.0        286  MISS    u_lookup/g_lane[0].u_lane.hit_ready$_DFF_P_/QN -> hit_ready[0]
    func   FF     hold        -33.6     -14076.0        598  MISS    u_launch_fifo.beat_a[448]$_DFF_P_/QN -> launch_data[448]
    shift  SS     setup       406.4          0.0          0  pass    u_ahb.request_index[4]$_DFFE_PP_/QN -> u_regs.g_counter[0].u_counter.count[10]$_SDFF_PP0_/D
    shift  SS     hold        -14.9      -1256.0        286  MISS    u_lookup/g_lane[0].u_lane.hit_ready$_DFF_P_/QN -> hit_ready[0]
    shift  FF     hold        -34.6     -14663.1        599  MISS    u_launch_fifo.beat_a[448]$_DFF_P_/QN -> launch_data[448]

The worst setup path is the top's own, as in *Whole sign-off run 8*, and the flat run counts 197
failing endpoints against the 64 of the run on the partitions' views. The ``cfg_watermark`` path
of the last flat run (-304.2 ps) is no longer the worst, so it is within -172.4 ps. The hold misses are at the block's outputs, timed against
the neighbours' clocks 600 ps after the pin: the registers that drive ``hit_ready`` and
``launch_data`` are clocked earlier than that, because the routed trunk is faster than planned.

Not run
-------

The scan shift and SLVT share of the partitions were not run again, since their layouts are those
of the previous session's checks.
