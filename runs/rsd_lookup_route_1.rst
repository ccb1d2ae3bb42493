rsd_lookup route 1: clock nets on the lower metals
==================================================

``make final-rsd_lookup`` on commit ``6c2b5ed``, 6 threads, from synthesis. The run was stopped
in detailed routing, since its global route missed timing by far. The bank ran beside it with the
same flow and was restarted with the fix as well.

What the tool said
------------------

After the clock tree (``4_cts_final.rpt``, placement parasitics, clock wires estimated on M5):
setup +0.72 ps, hold +3.49 ps, registers' mean clock arrival 437.9 ps at SS.

After global routing (``5_global_route.rpt``, global-route parasitics), with no overflow on any
layer::

    tns max -10580.19
    worst slack max -128.31
    Clock core_clk
     749.49 source latency g_lane[3].u_lane.u_slots.lane_entry[119]$_DFF_P_/CLK ^
    -399.24 target latency g_lane[3].u_lane.entry_program[8]$_DFF_P_/CLK ^
     375.55 setup skew

and in ``5_1_grt.log``: ``Found 2878 endpoints with hold violations``, hold repair starting at
-216.5 ps, and ``Inserted 210 hold buffers`` before it gave up.

Diagnosis
---------

The hold path into ``g_lane[3].u_lane.u_slots.lane_entry[119]`` at FF, read on ``5_1_grt.odb``
with ``estimate_parasitics -global_routing``, missed by 170.6 ps. Its capture clock spent
192.3 ps in ``clkbuf_leaf_10_core_clk`` and 236.9 ps on the wire from it to
``clock_balance_132``, the first buffer of the output gate's balancing chain; at the clock tree
the same two stages had read 40.7 and 77.9 ps. The router's guides of that net family lay on
M3 and M4 (for example ``clknet_1_0_0_core_clk``: M3 68 um, M4 82 um, M5 67 um, M6 47 um),
whose resistance is about twice that of M5, on which the tree was built, balanced and repaired.
Leaf nets that carry a long wire to a balancing chain slowed most, so the gated branches fell
apart by up to 375 ps.

Fixes
-----

Two changes, both tried on this run's clock-tree database:

- ``flow/common/grt_pre.tcl``, the global route's PRE hook at every level, keeps clock nets off
  M2, the most resistive layer (``set_routing_layers -clock M3-M6`` at the partitions). A first
  version kept them on M5 and M6 alone: the lookup's global route stopped with ``[ERROR
  GRT-0116] Global routing finished with congestion``, 430 gcells over (M5 182, M6 184), since
  every leaf net then needs those layers down to its flops. On M4 to M6 it stopped the same
  way with 357 gcells over, 347 of them on M5, the only vertical layer left to the clocks.
- ``insert_before`` in ``flow/common/clock_procs.tcl`` spreads each balancing chain evenly from
  the driver of the gate's net to the gate, rather than stacking it beside the gate, so that no
  chain leaves a 120 um wire on one net. ``clkbuf_leaf_10_core_clk`` had driven balancing
  chains at (58, 251), (63, 117), (58, 78) and (56, 81) um from (60, 132) um.

With the first change alone the route stage ran again and its hold repair still began at
-243.8 ps, on ``g_lane[3].u_lane.u_slots.lane_entry[9]``, which led to the second. Both
partitions then ran again from the clock tree; results in runs/rsd_lookup_route_2.rst.
