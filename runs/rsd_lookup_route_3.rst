rsd_lookup route 3: clock nets split, tree estimated on the router's layers
===========================================================================

``make final-rsd_lookup`` on 6 threads, with the flow of commit ``05beed0``, from the placed database of runs/rsd_lookup_place_1.rst.
The clock tree and route settings of this run are the lookup's own (``flow/rsd_lookup/``), given
to the flow on make's command line, so that the bank's stage hashes stay as they were.

Cause
-----

The tree of runs/rsd_lookup_route_2.rst was routed globally in a scratch session and read at SS.
The gated groups' mean arrivals spread from 421 to 461 ps on the tree's placement estimate and
from 427 to 570 ps on the global routes. The worst hold path at global route, -180.2 ps, lay
inside the ungated registers' own tree, not between groups::

    clkbuf_1_1_0_core_clk_regs/Y   3 loads  41.9 fF               362.1
    clkbuf_2_3__f_core_clk_regs/A  slew 265.1 ps  wire 88.1 ps     450.3
    clkbuf_2_3__f_core_clk_regs/Y  12 loads  61.9 fF              525.3
    clkbuf_leaf_15_core_clk_regs/A slew 400.6 ps  wire 133.0 ps    658.3

The builder stops its H-tree once a branch has 15 sinks or fewer, so with clusters of 16 it
ended after one or two levels, and each branch net drove 12 to 14 leaf buffers over a box of
about 66 x 78 um. The router put those nets on M3 and M4 (guides of 132 um on M3, 89 um on M4
and 41 um on M5 for ``clknet_2_3__leaf_core_clk_regs``), where they read several times the
tree's estimate on M5. Smaller clusters (8) gave the H-tree a second level but left the same
branch nets (a scratch run of the builder: 48 clock nets over 60 um of half-perimeter, the
longest 145 um). ``-sink_clustering_levels 2`` changed nothing, and
``-distance_between_buffers 30`` shortened the trunk but not the branch nets.

A balancing round on the globally routed tree, tried in the global route stage's hook on
scratch copies, did not converge: every round moved the latest group later (from 594 to 721 ps
in three rounds), and the worst hold miss, inside the ungated tree, did not move.

Fix
---

- The clock wires are estimated on M3 and M4 (``set_wire_rc -clock -layers {M3 M4}``) in the
  tree's hooks, and the lookup repairs once more on that estimate after the common hook.
- Leaf clusters of at most 8 registers.
- Before balancing, every clock net whose loads span more than 40 um is split in two across the
  longer side of its box, with a buffer at the centre of each half, until no net spans more:
  425 buffers.
- The global route leaves 85% of each layer's tracks to routing (adjustment 0.15, the platform
  gives 0.25). With the split nets, the first global route kept 122 gcells over at 0.25, along
  the crossbar pins at mid-height (``lane_entry``, ``slot_bank``, ``u_table_b3.read_data``),
  and went round its 30 rounds of congestion repair three times without clearing them.

Figures
-------

From ``4_1_cts.log`` and ``5_1_grt.log``; slack at SS, hold at the flow's two corners:

=========================================  ================  ================
Figure                                     route 2           this run
=========================================  ================  ================
registers' mean clock arrival (estimate)   432.1 ps          581.5 ps
hold buffers at the tree                   4,522             1,246
slack after the tree, setup / hold         -0.38 / +4.43     +0.02 / +8.19
first global route overflow                0                 0 (adjustment 0.15)
setup endpoints at global route            not read          498, -175.3 ps
hold endpoints at global route             2,847             1,280, -120.4 ps
after repair, setup (repair's own figure)  -38.6 ps          -8.7 ps
after repair, hold                         -66.1 ps          -32.8 ps
incremental route after repair             GRT-0116          0 overflow
global route report, setup / TNS           not reached       -102.7 / -5,456.5 ps
=========================================  ================  ================

The tree is deeper: the registers' mean arrival of 581.5 ps is nearly twice the plan's
partition tree of about 300 ps, so the top cannot deliver the lookup's registers in the
plan's 500 to 600 ps window. This is left open.

The global route stage's report reads -102.7 ps after the incremental route, against the
-8.7 ps that repair ended on. The worst path runs from the ``grant_slot[6]`` port through
``place5928`` (BUFx24, 30 loads), whose input wire read 90.4 ps and 272.8 ps of slew, to a lane
output register.

Detailed route
--------------

Detailed routing started from this global route on 6 threads. Its first pass took 20 min 34 s
and left 17,669 violations. Later passes brought them to 2,907, 2,090, 311, 113, 80, 32, 21, 11
and 7, and from the fifteenth pass on six M4 metal spacing violations stayed::

    Viol/Layer          M4
    Metal Spacing        6

The router's stubborn-tile passes took 7 to 15 minutes each without clearing them, and the
route ended at its 64th pass after 3 h 24 min 52 s. The router's report places each of the six
at an SRAM stacked over another: the ``read_data[0]`` pin of one macro on M4 lies within spacing
of the macro below it::

    violation type: Metal Spacing
        srcs: inst:u_table_b2.u_macro net:u_table_b3.read_data\[0\]
        bbox = (54.4960, 208.3200) - (54.5200, 208.3680) on Layer M4

The same pair stands for a0/a1, a1/a2, a2/a3, b0/b1 and b1/b2, so the columns of four macros
need a gap between macros in the floorplan. This is left for the next floorplan change.

Final stage
-----------

The flow's final stage wrote ``6_final.odb``, ``.gds``, ``.spef`` and ``.v``. Its report reads
setup -148.8 ps and TNS -9,763.9 ps at SS on the extracted parasitics (``6_finish.rpt``); it
leaves hold out. ``make area-rsd_lookup`` passes on the final database (SLVT 2,114 of 44,453
cells, 4.8%; utilization 51.1% against the planned start of 45%), and so does
``make scan-shift-rsd_lookup`` on its final netlist (4 chains of 2,176, 2,176, 2,176 and 2,175
flops, shifted in 45 s).
