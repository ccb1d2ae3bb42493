Partition clock trees 3
=======================

The specification clocks every register and macro of the block 500 to 600 ps after the block's
``core_clk`` pin at SS, the port registers 560 to 600 ps, with at most 100 ps of skew. Each
partition must therefore keep its own registers within about 60 ps, with its SRAMs about 60 ps
ahead of them. *Partition clock trees 2* brought the bank's registers to 54.0 ps at global
route, but the lookup's only to 129.3 ps, and its ungated registers alone spanned 316.6 to
445.9 ps. This record finds why the builder's register tree of the lookup has long branches,
changes the lookup's clock hooks, and tries the change on the lookup's placement up to global
routing.

How the trees were measured
---------------------------

The figures were read as in *Partition clock trees 2*: an OpenROAD session of its own on each
trial's ``5_1_grt.odb`` with the global route that it holds, the stage's SDC without its
``set_driving_cell`` commands, the SS (or TT) Liberty of the three cell libraries and of
``fakeram_256x64``, and propagated clocks. Latency is the rising arrival at each register's
``CLK`` and each macro's ``clk``, counted from the partition's clock pin, and the slew is the
worst at each pin of the tree. The session that dumped the tree is a scratch script, not part
of the flow. The SS figures of the trial of *Partition clock trees 2* are those of that record,
and its TT figures were read here in the same way.

Why the register tree has long branches
---------------------------------------

The builder clusters the 395 ungated registers within 25 um, then spans an H-tree over the
clusters. The clusters fill the lookup's whole height (72.6 by 259.0 um, which the lines below
count in the tool's unit of 1.35 um), and the H-tree stops at its second level, since 13
clusters a region is under its limit of 15::

    [INFO CTS-0027] Generating H-Tree topology for net core_clk_regs.
    [INFO CTS-0019]  Total number of sinks after clustering: 52.
    [INFO CTS-0025]     Width:  53.8100.
    [INFO CTS-0026]     Height: 191.8240.
     Level 2
        Direction: Horizontal
        Sinks per sub-region: 13
        Sub-region size: 26.9050 X 95.9120
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

Each level-2 buffer therefore drives every cluster of a region 36 by 130 um, and it stays near
the H-tree's branch point rather than at the centre of its clusters.
In the lookup the registers lie in the lanes' bands along the west and east edges, and the
H-tree points fall where the clusters are not. ``clkbuf_2_2_0_core_clk_regs`` sits at (18.6,
166.7) um and drives 19 leaf buffers whose centre is (17.2, 250.0) um, spread over x 5.7 to
73.5 um and y 218.0 to 263.4 um. At global route its output leaves at 265.2 ps and its leaves
read 373.5 to 393.2 ps at their inputs, with up to 386.5 ps of slew: 108 to 128 ps of wire on
one net. The registers behind them are the latest of the lookup (445.9 ps).

The trees below the clock gates show the same fault at their leaves. In lane 1, which no gate
split, the leaf ``clkbuf_4_5__f`` of slot 1 sits at (57.4, 125.4) um, on the east side of the
macro columns, and drives 13 registers centred at (12.8, 128.0) um on the west side. They read
219.2 ps of slew and up to 426.2 ps. The slot registers of lane 1 lie in both bands (on slot 6,
67 in the west band, 67 in the east band and 12 between, at x 20 to 55 um), so the gap rule of
the hook (a place ends at a gap of 25 um) kept each such gate in one place 63 um wide.

The gates' own tree has the third long branch. Its nets ``clknet_1_0_0_core_clk`` and
``clknet_1_1_0_core_clk`` drive 10 and 9 leaf buffers over 63 by 113 um and 54 by 81 um, and
read up to 125.8 ps of slew at SS in trial B below.

The change
----------

The lookup's hooks now do three more steps, with the procedures in
``flow/common/clock_procs.tcl``:

1. Before the builder, a clock gate's registers are cut into places of at most 40 um: each
   place that spans more than that is cut at the widest gap in the middle half of its longer
   side, again and again, and each place gets its own branch buffer, as a place beyond a
   25 um gap already did. On the lookup this split 54 gates instead of 11.
2. After the builder, every buffer of the gates' tree whose loads span more than 40 um gets a
   ``BUFx12`` for each place of them, so every load of that net gains the same stage.
3. Every clock buffer of the tree is then moved to the centre of its loads where it sits more
   than 5 um from it, the deepest first, and the builder's dummy loads on the nets of the
   buffers that moved are taken out. The balance of the groups at the tree and at global
   route then runs as before.

The steps run where the level's hook sets ``::centre_clock_tree`` and ``::clock_place_limit``,
which only the lookup does, so the bank's hooks run as in *Partition clock trees 2* and its
trial was not run again.

The trials
----------

Both stages ran as ``flow/partitions.mk`` runs them for the lookup (same configuration,
``DONT_USE_CELLS`` and stage settings, the lookup's ``rsd_lookup_stage_vars``) from a copy of
its ``3_place.odb`` and ``3_place.sdc`` in ``build/cts_study_lookup_2``, at ``NUM_CORES=2``
(the lookup's flow uses 8): ``do-cts``, then ``do-5_1_grt``.

- Trial A moved the buffers to their loads and added repeaters every 40 um on clock nets whose
  loads lay further, and balanced each leaf of the register tree as a group of its own. The
  balance at the tree did not converge (136 groups from 266.4 to 421.9 ps, then 404.8 to
  557.3 ps, then 554.7 to 681.6 ps, registers' mean 697.1 ps), and the run was stopped. A first
  start of it ran to the end without the new steps, because its hook set their settings in the
  scope of the procedure that sources it. At 4 threads it gave the tree stage of *Partition
  clock trees 2* again (registers' mean 373.3 ps, 625 hold buffers).
- Trial B is step 3 alone: trial A's hooks with the repeaters and the leaf groups turned off.
- Trial C is the change as committed, steps 1 to 3. Its first start stopped in the hook after
  the builder, which took a register for a buffer (``invalid command name "NULL"``), and the
  run recorded here followed the fix.

Trial C split 54 gates and balanced 170 groups at global route::

    cts_pre: 54 clock gates with a branch buffer for each place of their registers
    cts_post: 13 buffers for the places of the clock gates' tree
    cts_post: 82 clock buffers moved to the centre of their loads
    grt_post: round 0, 170 groups from 379.6 to 455.8 ps, common arrival 391.4 ps
    grt_post: round 0, 177 chain buffers taken out, 0 added
    grt_post: round 1, 170 groups from 365.8 to 410.4 ps, common arrival 399.9 ps
    grt_post: round 2, 170 groups from 384.4 to 410.6 ps, common arrival 399.9 ps

.. list-table:: Lookup clock tree at global route, from its clock pin (ps)
   :header-rows: 1

   * - Figure
     - Trees 2, trial
     - Trial B
     - Trial C
   * - earliest sink (an SRAM)
     - 298.3
     - 290.5
     - 279.7
   * - latest register
     - 445.9
     - 411.3
     - 377.5
   * - spread over the registers
     - 129.3
     - 39.2
     - 50.9
   * - registers' mean
     - 377.0
     - 392.3
     - 356.8
   * - ungated registers (395)
     - 316.6 to 445.9
     - 372.1 to 411.3
     - 326.6 to 376.7
   * - port registers (3,034)
     - 317.1 to 445.9
     - 372.8 to 408.3
     - 327.0 to 377.5
   * - SRAMs before the registers' mean
     - 43.5 to 78.7
     - 51.0 to 101.9
     - 43.6 to 77.1
   * - clock slew, buffer pins, SS
     - 386.5
     - 125.8
     - 122.0
   * - clock slew, register clock pins, SS
     - 219.2
     - 48.3
     - 45.9
   * - clock slew, buffer pins, TT (pins over 60 ps)
     - 391.8 (91)
     - 121.3 (45)
     - 110.7 (34)
   * - clock slew, register clock pins, TT (pins over 60 ps)
     - 217.5 (43)
     - 43.5 (0)
     - 40.1 (0)
   * - hold buffers of the tree stage
     - 625
     - 3,482
     - 3,556
   * - setup and hold endpoints before the repair at global route
     - 94 and 1,852
     - 61 and 1,366
     - 39 and 770
   * - hold buffers of the repair at global route
     - 1,568
     - 873
     - 530
   * - worst setup slack after it (flow SDC)
     - -72.06
     - -28.11
     - +10.93
   * - worst hold slack after it (flow SDC)
     - +6.01
     - +9.77
     - +9.35

Port registers are those on the paths of ``hit_*``, ``fill_*``, ``grant_*``, ``slot_*`` and
``lane_*``, as in *Partition clock trees 2*. The flow's own figures are those that the route
stage's hook printed after its repair, with the flow's SDC.

Both trials bring the registers within 60 ps at global route, and no register clock pin is
over 60 ps of slew at TT. Trial C is the one committed. It meets setup at global route, its
mean is 35.5 ps earlier than trial B's, its SRAMs lead by 43.6 to 77.1 ps, and it leaves fewer
pins over 60 ps. Trial B's narrower spread came with a later tree: its balance settled at a
common arrival of 433.8 ps in the hook, against 399.9 ps in trial C.

Two results are worse than before. The tree stage's own hold repair, on placement parasitics,
inserted 3,556 buffers in trial C against 625, although it found fewer endpoints (2,536 against
3,652), so the two stages together add 4,086 hold buffers against 2,193. Why the tree stage
needs so many more was not found. And 34 pins of the tree are still over 60 ps at TT:

- 24 on the register tree: the inputs of 22 leaf buffers (60.0 to 82.9 ps) and of both level-1
  buffers (up to 110.7 ps at ``clkbuf_1_0_0_core_clk_regs``). Its level-2 nets now start at the
  centre of their 6 to 19 leaf buffers (``clkbuf_2_2_0_core_clk_regs`` at (17.3, 250.2) um) but
  still span them, and step 2 is not applied to them.
- 4 at lane 1's slot 4 gate and the inputs of its three branch buffers (up to 103.8 ps).
- 2 on the gates' tree (97.1 ps at ``clkbuf_1_0_0_core_clk``), 3 in balance chains and 1 at the
  input of ``u_table_b1.u_macro_clock_buffer`` (63.7 ps).

Not run and not checked
-----------------------

- The trials were not routed in detail, and no sign-off run was made on them, so the routed
  spread, the clock slew, the port skew and the timing of the change are not known. The
  partitions' final layouts of this revision are still the base layouts, and every figure of
  the other records stands.
- The lookup's trials ran at 2 threads, and its flow runs at 8, so its stages will not repeat
  these figures exactly.
- The bank was not run again, since its hooks do not reach the new steps.
- The register tree's level-2 nets were not split by place, so 34 pins of the tree stay over
  the specification's 60 ps at TT, and the rise in the tree stage's hold buffers was not
  explained.
- The SRAM buffers are still hung by the estimate of *Partition clock trees 2*. In trial B it
  left ``u_table_a2`` 101.9 ps ahead of the registers' mean.
- The new steps are reached only where a level's hook sets them, so the bank runs as in
  *Partition clock trees 2*. Its stages will still rerun under make, since the common hooks are
  among their inputs.
