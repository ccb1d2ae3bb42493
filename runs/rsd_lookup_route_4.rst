rsd_lookup route 4: bank multiplexer inside, tree of SLVT cells
===============================================================

``make final-rsd_lookup`` on 8 threads, from synthesis, with the RTL of runs/rtl_change_1.rst
(the crossbar's multiplexer and feed registers in the lookup), through several attempts up to
the flow of commit ``60fdc4c``, each given below.

Changes from runs/rsd_lookup_route_3.rst
----------------------------------------

- Pins. The feeds of banks 0 and 1 leave the east edge on either side of Hm's centre line, those
  of banks 2 and 3 at the south end with the configuration, event, reset and scan ports above
  them, and the clock pin and the scheduler's slot and grant ports beside the feeds of banks 0
  and 1. The feeds of banks 2 and 3 have 950 ps outside (review DR-21).
- Macros. The SRAMs of a column stand ten M4 tracks (0.48 um) apart, since abutted, each
  macro's ``read_data[0]`` pin broke M4 spacing against the macro below (six violations in
  route 3).
- Clock tree. A study on copies of route 3's placed database found where its 581.5 ps went. On
  the latest register's path, 19 stages of 25 to 40 ps, six of them from the split of long
  clock nets (about 200 ps) and five from balancing in front of its clock gate (about 130 ps).
  The split lifted the registers' mean from 414 to 467 ps and the latest register from 589 to
  741 ps, and balancing then lifted all 71 gated groups to the latest. The fix, each step
  measured on the tree alone:

  ============================================  ==========================  ======
  Tree                                          Mean / min / max (ps)       Spread
  ============================================  ==========================  ======
  route 3's flow, rebuilt                       591.9 / 528 / 743           215
  without the split of long clock nets          469 / 434 / 520             87
  and SLVT clock buffers (BUFx12_ASAP7_75t_SL)  410 / 382 / 460             78
  and each gate at its registers' centre        384 / 351 / 428             78
  and SLVT gates (ICGx4_ASAP7_75t_SL)           361 / 327 / 406             79
  ============================================  ==========================  ======

  Left beside its enable logic, a slot's gate fed a branch across the lane's band, and that
  group set the latest arrival to which every other group was balanced. The study's global route
  of the last tree read 376 ps (343 to 434 ps). Its clock slew was not mended: 231 pins stay over
  60 ps on the tree's estimate.
- The lookup runs on 8 threads, since its detailed route is the longest of the flow.

Placement and clock tree
------------------------

Synthesis gives 33,460 cells (30,574 in route 3). ``make check-rsd_lookup`` on the placed
database::

    PASS utilization            47.1% at floorplan (11295 of 23992 um2), target 45 +- 5
    PASS scan_chains            lengths 2323/2323/2323/2322, 0 scan flops on no chain
    INFO cells 39553, scan flops 9291, macros 8, worst slack 3.9 ps at SS

From ``4_1_cts.log``::

    clock: 74 clock gates from ICGx4_ASAP7_75t_R to ICGx4_ASAP7_75t_SL
    clock: round 0, 75 groups of core_clk from 235.4 to 403.8 ps
    clock: round 2, 75 groups of core_clk from 409.8 to 432.2 ps
    cts_post: 9291 registers, mean clock arrival 428.2 ps
    [INFO RSZ-0032] Inserted 4117 hold buffers.
    [INFO RSZ-0032] Inserted 1258 hold buffers.
    worst slack max 2.62
    worst slack min 9.87

The placed lookup has 35,221 cells besides its 4,324 taps and 8 macros (31,956 in route 3), and
the placed top 16,281 besides its taps (19,709 before the move).

In the flow the registers' mean is 428.2 ps, not the study's 361 ps, since the common balancing
lifts every gated group to the latest (403.8 ps before balancing). The tree took 5,375 hold
buffers against route 3's 1,246.

Global route at 85%
-------------------

The first global route, with 85% of each layer's tracks as in route 3, went through four rounds
of 30 congestion iterations without clearing. Its reports (the overflow summed over each
report's entries, and the nets most named in them). The entries, one a gcell, were 1,186, 387,
196, 80 and 157:

=========  ============  ====================================================================
Iteration  Overflow      Where
=========  ============  ====================================================================
5          1,411         x 20 to 80 um, y 120 to 200 um; ``u_steer.g_bank[*].entry_next``,
                         ``u_table_b*.read_data``, lane records
10         426           the same
15         201           the same
20         502           the same
25         167           the same
=========  ============  ====================================================================

The box is the east band beside the table's copy B, whose read data meet the lane records and
now the bank multiplexer there. The stage was stopped, and the global route gets 90% of each
layer's tracks (``flow/rsd_lookup/grt_pre.tcl``).

Global route at 90%
-------------------

With 90% of each layer, the first call ended with no overflow in its 22nd iteration (2 gcells
over at iteration 20, 300 s). Repair then found the tree's hold far worse on the global routes
than on the tree's estimate::

    [INFO RSZ-0046] Found 2340 endpoints with hold violations.
       Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          520 |       0 |     665 |            0 |    +1.2% | -149.465 | -34785.055 | g_lane[2].u_lane.u_slots.lane_entry[4]$_DFF_P_/D
         2680 |       0 |      43 |            0 |    +3.8% | -110.465 | -8597.815 | g_lane[2].u_lane.u_slots.lane_entry[56]$_DFF_P_/D
    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The worst hold paths end on the lane output registers, whose data come from the slot
registers behind other clock gates. The lane output registers now drive both the feeds of
banks 0 and 1 at mid-height and those of banks 2 and 3 at the south end, so they spread along
the lane's band, and their gate's branch grows with them. The stage took 41 min 32 s and
stopped.

The route stage now skips repair after global routing (``SKIP_INCREMENTAL_REPAIR``, in
``flow/rsd_lookup/route.mk``), as the top's does, so that the lookup reaches a routed database
with its hold misses, to be mended by an ECO on that database.

Detailed route and final report
-------------------------------

With repair skipped, the global route ended with no overflow (270 s) and its report read setup
-238.6 ps at SS, on ``grant_slot[4]`` into a lane output register through an unrepaired net of
90 loads (451 ps of slew). The detailed router ran eight passes in 1 h 16 min on 8 threads, at
18.3 GB: 24,834, 5,591, 4,172, 403, 30, 3, 3 and 0 violations. No SRAM pin spacing violation came
back. The stage then wrote ``6_final.odb``, ``.gds``, ``.spef`` and ``.v``.

The flow's final report (``6_finish.rpt``), with its one SPEF:

=================================  ======================================================
Figure                             Value
=================================  ======================================================
setup, worst                       -313.1 ps, ``grant_slot[4]`` to ``lane_bank[1]`` of lane 1
setup, register to register        -71.9 ps, ``record_macro[1]`` to ``entry_bank[1]``
setup, total                       -38,955.8 ps
hold, worst                        -181.0 ps, ``entry_program[13]`` to a slot's
                                   ``program_index[13]``
design area                        12,394 um2, 52% of the core
router violations                  0
=================================  ======================================================

The lookup has its routed database and GDS with the changed RTL, but its timing was never
repaired after the tree: the flow's repair at global routing is skipped, and the misses wait
for an ECO on this database.
