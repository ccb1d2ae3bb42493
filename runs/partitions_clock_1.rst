Partition clock trees
=====================

Both partitions were taken from placement through the clock tree several times in one day, each
time with ``make cts-<level>`` on the committed scripts of that moment. The figures are the
flow's own, at SS for latency and setup and at the worst of SS and FF for hold, with placement
parasitics and clock wires estimated on M5. They are estimates until the routed runs.

The plan asks for a partition tree of about 300 ps, SRAM clock pins about 60 ps before the
registers, and skew within 100 ps across the block. The hooks are ``flow/common/cts_pre.tcl``
and ``flow/common/cts_post.tcl``, with the procedures in ``flow/common/clock_procs.tcl``.

Runs
----

==  ==========================================  =========  =========  ==========  ========  =========
#   Change                                      Latency    Setup      Hold        Hold      Spread of
                                                (lookup)   (lookup)   (lookup)    buffers   groups
==  ==========================================  =========  =========  ==========  ========  =========
1   SRAMs hung on the register tree             383.5 ps   stopped    stopped     7,656     not read
2   clock gates ICGx4, ungated balanced         385.0 ps   +0.14 ps   -70.5 ps    11,569    320-520
3   every gate's branch balanced                496.3 ps   +0.20 ps   -35.9 ps    13,604    471-499
4   chains by clock gate, leaves within 25 um   507.5 ps   -0.42 ps   +3.7 ps     4,926     484-510
5   builder's delay buffers taken out           437.9 ps   +0.72 ps   +3.5 ps     4,862     418-442
==  ==========================================  =========  =========  ==========  ========  =========

The bank, at runs 4 and 5: 344.3 and 363.1 ps, setup +1.14 and +1.30 ps, hold +8.26 and
+6.66 ps, 1,188 and 1,116 hold buffers. At run 1 it had needed 6,049.

Run 1: SRAMs and hold repair
----------------------------

The builder puts macros on a tree of their own, so ``cts_pre.tcl`` takes the SRAM clock pins off
the net and ``cts_post.tcl`` hangs them on the register tree. The first version picked the nearest
tree net by estimated arrival and hung ``u_table_a0`` on ``g_lane[1].u_lane.entry_clk``, a clock
gate's output, which would have clocked the table only when that lane stores an entry. The
search now stays on buffers below the SRAM's own net, and each SRAM gets a ``BUFx12`` of its own
beside its pin, fed from the net whose arrival comes nearest to 60 ps before the registers' mean,
in two rounds. On a shared leaf net ``u_table_b1`` had come 66 ps late; with its own buffer every
SRAM of run 5 is 57 to 66 ps early.

Hold repair then stopped::

   [INFO RSZ-0032] Inserted 7656 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold path ran from ``lane_valid`` (ungated, clock at 330 ps) to the scan input of
``g_slot[2].bank[1]`` (behind a slot's clock gate, clock at 545 ps) at -105.2 ps. The builder
balances each clock gate's input with the ungated registers and leaves out the branch below the
gate, and the wrappers' ``ICGx1`` drove each branch with 131 ps of slew and 99 ps of delay.

Runs 2 to 4: gates, balance and chain order
-------------------------------------------

The gates are now ``ICGx4`` of the same flavour, swapped before the tree. ``balance_clock_gates``
groups the registers by the gate that they are behind, and delays each gate's input (or the
ungated registers' own branch) by ``BUFx12`` until every group's mean meets the latest. In run 3
the groups' means met within 28 ps, and hold still missed by 35.9 ps, at the fast corner, from
an output register to a slot register's scan input. Chains stitched by location alone cross
from branch to branch at nearly every flop, and a scan input has only the flop before it as
data. ``flow/common/scan_stitch.tcl`` now keeps the flops of each clock gate together in a chain,
in the same stripes. The capture pin of that path had 118.3 ps of slew and 39 ps of wire from its
leaf buffer, so leaf clusters are held within 25 um (``CTS_ARGS`` in ``flow/common/stages.mk``).
Hold buffers fell from 13,604 to 4,926 in the lookup and from 6,049 to 1,188 in the bank.

Run 5: the builder's delay buffers
----------------------------------

Run 4 left the lookup at 507.5 ps, far over the plan's 300 ps. A scratch session on its tree
showed why: the ungated group came out latest (473.9 ps) because the builder had put 18
``delaybuf_*`` buffers on the register tree against the gates' inputs, and the balance then
lifted every gate to it. Without them the groups spread from 240.5 ps (ungated) to 408.7 ps (the
slots of lane 2), so ``cts_post.tcl`` now takes them out before balancing. The lookup comes to
437.9 ps and the bank to 363.1 ps.

Not met and not checked
-----------------------

- Neither tree is near the plan's 300 ps. The lookup's slot branches (146 flops behind each
  gate, spread over the lane's band) take about 200 ps below the gate's input, and everything
  is balanced to them. The top pads its trunk so that the sum lands in the window (see the top's
  records); whether the partitions' registers stay within 600 ps of the block's pin is read on
  the routed block.
- Every gate's branch is balanced at SS only; the fast corner's spread is read after routing.
- The balance creeps: each round's buffers load the tree above them, so the latest group moves
  by about 10 ps a round, and three rounds end within 24 ps.
