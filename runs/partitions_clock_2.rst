Partition clock trees 2
=======================

The specification clocks every register and macro of the block 500 to 600 ps after the block's
``core_clk`` pin at SS, the port registers 560 to 600 ps, with at most 100 ps of skew. The top's
trunk reaches the five partition clock pins 132.7 to 155.6 ps after the block's pin (*Own checks
2*), so each partition must keep its own registers within about 60 ps, with its SRAMs about 60 ps
ahead of them. On the routed base layouts the bank's registers spread over 208.1 ps and the lookup's
over 154.7 ps. This record finds why, changes the partitions' clock hooks, and tries the change
on the bank's placement up to global routing.

How the trees were measured
---------------------------

Every figure below was read in an OpenROAD session of its own on the database named, with the
SS Liberty of the LVT, RVT and SLVT libraries and of the partition's macro, the stage's written
SDC without its ``set_driving_cell`` commands (as ``scripts/abstract.tcl`` reads it for the
views), and propagated clocks. The routed layouts carry sign-off's SS extraction
(``build/signoff/<level>_base/parasitics/SS.spef``), the trial databases the global route that
they hold. Latency is the rising arrival at each register's ``CLK`` and each macro's ``clk``,
counted from the partition's clock pin. The session walked the tree from the pin and wrote every
buffer, gate and sink with its arrival, slew and place, and the wire delay of a net is the
arrival at its load less that at its driver. These scratch scripts are not part of the flow.
With them the routed bank reads 313.8 to 540.3 ps and a registers' mean of 391.5 ps, the
figures of its views.

The bank on its routed base layout
----------------------------------

.. list-table:: Bank, routed base layout, SS
   :header-rows: 1

   * - Breakdown
     - Figures
   * - all 7,677 registers
     - 332.2 to 540.3 ps, mean 391.5 ps, 90% of them within 372 to 441 ps
   * - by clock gate (70 gates)
     - group means from 368.2 ps (``u_bins.g_bin[11]``) to 498.1 ps (``g_write[0]``, word 1)
   * - ungated registers (1,252)
     - 332.2 to 445.1 ps
   * - by leaf net (803)
     - at most 7.3 ps inside a leaf, 1.1 ps on average
   * - by depth
     - 9 cells to the pin: 280 registers, mean 468.1 ps; 10: 392.4 ps; 11: 386.8 ps; 12: 388.5 ps
   * - wire against cell delay
     - wire 33 to 163 ps (correlation with the arrival 0.91), cells 290 to 378 ps (0.61)
   * - by place
     - late where x is 20 to 40 um and y 40 to 80 um (tile means 459 and 464 ps): the write
       queue of SRAM 0

The spread is wire delay above the clock gates. Each gated group's mean was read on the clock
tree database (``4_cts.odb``, placement parasitics with the clock wires on M5, as the hooks
estimated them) and on the routed layout. At the tree the 70 group means lay within 363.6 to
391.9 ps; routed they lay within 368.2 to 498.1 ps. Every group moved later, by 0.7 to 106.2 ps,
and on average by 11.9 ps above its gate and 0.2 ps below it:

.. list-table:: Gated groups that moved most, SS (ps)
   :header-rows: 1

   * - Group
     - Tree estimate
     - Routed
     - Above the gate
     - Below the gate
   * - ``g_write[0]`` write queue, word 1
     - 391.9
     - 498.1
     - +75.4
     - +30.8
   * - ``u_input.u_head``
     - 367.3
     - 439.7
     - +73.3
     - -0.9
   * - ``g_write[0]`` write queue, word 0
     - 373.6
     - 445.7
     - +66.7
     - +5.4
   * - ``u_outbuf.g_slot[3].g_entry[0]``
     - 377.6
     - 442.6
     - +66.3
     - -1.3

Four causes stand behind these moves.

*The gates' own tree.* The builder takes clock gates for macro sinks and builds them a tree of
their own, clustered far wider than the registers' 25 um::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 70 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
    [INFO CTS-0019]  Total number of sinks after clustering: 18.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    [INFO CTS-0101]  Average sink wire length 159.55 um

With 18 clusters the H-tree stops after one level, so each half of the bank is one net to 8 to
10 leaf buffers. ``clknet_1_0__leaf_core_clk`` spans 154 um (half perimeter) and was routed with
350 um of wire. Its wire delay read 17.3 ps and its slew 83 ps on the tree's estimate, 62.0 ps and
193.4 ps routed.

*Balanced on the wrong layer.* ``cts_post.tcl`` balanced the groups on clock wires estimated on
M5, but the router put 75% of the bank's 22,753 um of clock wire on M2 and M3:

=====  =====  ======  =====  ====  ====
Layer  M2     M3      M4     M5    M6
=====  =====  ======  =====  ====  ====
um     6,110  10,853  4,217  936   637
=====  =====  ======  =====  ====  ====

M3 has 1.9 times the resistance per um of M5 and M2 2.4 times, and the nets that the estimate
missed most are the long ones: besides the gates' net above, the register tree's branch
``clknet_1_0_0_core_clk_regs`` (87.5 um) went from 10.8 to 39.5 ps and from 47 to 122 ps of slew.
The balance could only be as good as the estimate, and the groups behind the longest nets came
out latest.

*A gate away from its registers.* The bank's hook left each gate beside its enable logic (only
the lookup's moved them). The gate of word 1 of SRAM 0's write queue sat 42.1 um from the centre
of its registers. Those registers, and those of SRAM 3's write queue, lie in two places 38 to
39 um apart (x 21 to 27 um and 66 to 72 um), and the builder spans one H-tree over both. Its
leaves ended up to 57 um from their registers, with 80 ps of slew at the far registers, and
30.8 ps more delay below the gate than estimated.

*Registers left on branch nets.* Taking out the builder's delay buffers leaves the registers
that they drove on a branch net: ``u_bins.launched_chunks[0]`` came at 332.2 ps, 30 ps before any
other register.

The SRAMs came 57.5 to 77.7 ps before the registers' mean. At TT the routed tree reads up to
180.6 ps of slew at a buffer pin and 101.9 ps at a register's clock pin. Of its pins, 98 are over
60 ps: 64 register clock pins, and 34 buffer pins of which 14 are on the gates' tree, 15 on the
register tree and 5 below the gates.

The lookup on its routed base layout
------------------------------------

The lookup's 9,291 registers read 272.0 to 426.7 ps (mean 360.5 ps) and its SRAMs 242.3 to
295.2 ps, 65 to 118 ps before the registers' mean. Since *Lookup route 5* balanced its groups
again on the global route, their means stay within 348.4 to 374.1 ps, and the spread lies inside
groups:

- The ungated registers (395) read 272.0 to 411.6 ps. The builder's register tree reaches them
  over 262 um of the lookup's height, and its branch net ``clknet_2_2_0_core_clk_regs`` reaches
  its far leaves with 333 ps of slew at SS.
- The output and slot registers of lane 1 sit evenly over 63 x 66 um. Below the output gate a
  branch runs 66 um to the west and 44 um back east, with 166 ps of slew, and ends at 426.7 ps.
- The SRAMs were hung at the tree on estimated wires, before the balance at global route moved
  the registers.

Its clock wire lies on M2 (7,020 um), M3 (16,415 um), M4 (4,690 um), M5 (1,645 um) and M6
(3,550 um).

The change
----------

The hooks now build and balance the tree as follows (``flow/common/cts_pre.tcl``,
``cts_post.tcl``, the new ``grt_post.tcl`` and ``clock_procs.tcl``, with the settings in
``flow/common/stages.mk``):

1. Clock wires are estimated on M3 and M4 at both partitions, before and after the builder.
2. Every clock gate is placed at the centre of its registers. Where a gate's registers lie in
   places more than 25 um apart, each place gets a ``BUFx12`` at its centre on the gate's output,
   and the gate sits between them, so that the builder builds a compact tree for each place.
   After the builder, its buffers between the gate and those branch buffers are taken out, and
   the root of each branch's tree takes the branch buffer's place and name. Each branch is then
   balanced as a group of its own.
3. The builder clusters the bank's gates within 30 um instead of 168 um. This gave 20 clusters
   instead of 18 and left the gates' H-tree at one level.
4. After the builder's delay buffers are taken out, registers left on a branch net move to the
   nearest leaf below it.
5. At both partitions, the hook after global routing (the lookup's, now common) balances the
   group means again on the global route's parasitics, hangs each SRAM's buffer again 60 ps
   before the registers' new mean, and only then repairs. The bank therefore skips the flow's
   own repair at global routing, as the lookup did.

The lookup's own hooks keep only its SLVT clock gates, and its post-route hook sources the common
one.

The trial
---------

Both stages ran as ``flow/partitions.mk`` runs them for the bank (same configuration,
``DONT_USE_CELLS`` and stage settings), from a copy of the base layout's ``3_place.odb`` and
``3_place.sdc`` in ``build/cts_study_bank``, with ``NUM_CORES=4``: ``do-cts``, then
``do-5_1_grt``. Trial 1 had every step but the branch buffers. Trial 2 added the branch buffers
but left the builder's buffers above them, which made the split groups three levels deeper and
lifted every group's balance to them (registers' mean 433.7 ps at the tree, against 342.7 ps), so
its global route was stopped. Trial 3 is the change as committed. A fourth trial, with the gates
clustered one by one (``-macro_clustering_size 1``), stopped 14 s into the builder with a
segmentation fault in ``TritonCTS::writeClockNetsToDb``. The global route balance logged for
trial 3 (the flow's SDC, with its port driver, so about 40 ps later than the figures below)::

    grt_post: round 0, 75 groups from 386.7 to 447.2 ps, common arrival 419.8 ps
    grt_post: round 0, 4 chain buffers taken out, 47 added
    grt_post: round 1, 75 groups from 407.8 to 435.6 ps, common arrival 419.8 ps
    grt_post: round 2, 75 groups from 407.8 to 431.2 ps, common arrival 419.8 ps

.. list-table:: Bank clock tree at SS, from its clock pin (ps)
   :header-rows: 1

   * - Figure
     - Base, routed
     - Base, global route
     - Trial 1, global route
     - Trial 3, global route
   * - earliest sink (an SRAM)
     - 313.8
     - 335.6
     - 312.2
     - 310.7
   * - latest register
     - 540.3
     - 586.4
     - 435.1
     - 407.3
   * - spread over the registers
     - 208.1
     - 235.7
     - 98.8
     - 54.0
   * - registers' mean
     - 391.5
     - 415.1
     - 375.9
     - 376.2
   * - port registers (2,498)
     - 366.2 to 445.7
     - 385.7 to 475.2
     - 351.0 to 393.9
     - 354.5 to 394.3
   * - SRAMs before the registers' mean
     - 57.5 to 77.7
     - 63.8 to 79.6
     - 41.2 to 63.7
     - 39.8 to 65.5
   * - clock slew, buffer pins
     - 193.4
     - 211.9
     - 107.3
     - 127.9
   * - clock slew, register clock pins
     - 105.3
     - 129.9
     - 197.3
     - 46.5

Port registers are those on the paths of ``bank_in_*``, ``chain_w_*``, ``chain_out_*``, ``take``
and ``wave_*``. On the base layout the global route read the mean 23.6 ps and the latest register
46.1 ps later than the routed layout. Whether the trial's routed arrivals keep that relation
was not checked.

In trial 3 the write queues of SRAMs 0 and 3 now read 365.2 to 385.7 ps, and both the earliest
and the latest register are ungated (353.3 and 407.3 ps), so the builder's register tree now
sets the spread. The 70 gates' group means lie within 357.1 to 390.2 ps. On the tree's own
estimate, now on M3 and M4, trial 3 read 348.1 to 398.3 ps with a mean of 362.3 ps, 14 ps
before the global route, where the base layout's estimate had come 37.8 ps before it.

At TT, trial 3 reads at most 41.8 ps at a register's clock pin and 116.5 ps at a buffer pin. No
register clock pin is over 60 ps, and 45 buffer pins are: 17 on the gates' tree, whose two
branch nets still drive 8 and 12 leaf buffers over half the bank each, 23 on the register tree's
branch nets and 5 below the gates.

The flow's own figures of trial 3 at global route, with its SDC::

    [INFO RSZ-0094] Found 374 endpoints with setup violations.
    [INFO RSZ-0046] Found 397 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 391 hold buffers.
    worst slack max -31.26
    worst slack min 6.76

The base layout's route stage had 594 setup and 1,147 hold endpoints there, inserted 1,896 hold
buffers and reached -18.99 ps. Trial 3 starts from a smaller miss (-98.1 ps on 374 endpoints,
against -123.0 ps on 594) but its repair ends 12.3 ps worse, on ``chain_out_data``, whose
driving registers in ``u_outbuf`` are among the latest groups (389.7 ps against the mean of
376.2 ps).

The lookup
~~~~~~~~~~

The lookup ran the same two stages from its own ``3_place.odb`` in ``build/cts_study_lookup``,
with its own stage settings, at ``NUM_CORES=2`` instead of its 8 because the bank's trials used
the rest of the threads. Eleven of its gates were split. Its global route balance and SRAMs::

    grt_post: round 0, 86 groups from 341.7 to 475.2 ps, common arrival 427.2 ps
    grt_post: round 2, 86 groups from 402.8 to 438.2 ps, common arrival 426.3 ps
    grt_post: round 1, u_table_a1.u_macro/clk at 345.0 ps, 79.2 ps before the registers' mean
    grt_post: round 1, u_table_b0.u_macro/clk at 380.1 ps, 44.0 ps before the registers' mean

.. list-table:: Lookup clock tree at SS, from its clock pin (ps)
   :header-rows: 1

   * - Figure
     - Base, routed
     - Base, global route
     - Trial, global route
   * - earliest sink (an SRAM)
     - 242.3
     - 239.7
     - 298.3
   * - latest register
     - 426.7
     - 441.4
     - 445.9
   * - spread over the registers
     - 154.7
     - 158.3
     - 129.3
   * - registers' mean
     - 360.5
     - 372.8
     - 377.0
   * - port registers (3,034)
     - 290.8 to 426.7
     - 298.5 to 441.4
     - 317.1 to 445.9
   * - SRAMs before the registers' mean
     - 65.3 to 118.2
     - 65.5 to 133.0
     - 43.5 to 78.7
   * - clock slew, buffer pins
     - 333.3
     - 386.7
     - 386.5
   * - clock slew, register clock pins
     - 77.6
     - 83.5
     - 219.2

Port registers are those on the paths of ``hit_*``, ``fill_*``, ``grant_*``, ``slot_*`` and
``lane_*``. The change narrows the lookup by 29 ps and brings its SRAMs nearer their 60 ps, but
the ungated registers still span 316.6 to 445.9 ps: the builder's register tree and its branch
``clknet_2_2_0_core_clk_regs`` (386.5 ps of slew) are as before, and lane 1's slot 1 now reaches
its registers with 219.2 ps of slew. The flow's own figures at global route were -72.06 ps setup
and +6.01 ps hold after 1,568 hold buffers, against -63.04 ps, -18.30 ps and 15 hold buffers in
*Lookup route 5*.

Not run and not checked
-----------------------

- The trial was not routed in detail, and no sign-off run was made on it, so the routed spread,
  clock slew, port skew and timing of the change are not known. The partitions' final layouts of
  this revision are still the base layouts, and every figure of the other records stands.
- Neither partition's register tree was changed. Its long branch nets now set the spread of
  both partitions (the earliest and latest registers of each are ungated), and the lookup's
  stays far over 60 ps.
- The lookup's trial ran at 2 threads, and its flow runs at 8, so its route stage will not
  repeat these figures exactly.
- The gates' tree and the register tree still have branch nets over large parts of the bank,
  which leave 45 buffer pins over the specification's 60 ps at TT, up to 116.5 ps.
- The route stage's list of inputs in ``flow/partitions.mk`` did not name
  ``flow/common/grt_post.tcl``, so a change to that file alone would not have rerun the stage.
  It now names it and ``flow/common/clock_procs.tcl``.
