Bank route 2: one chain input, 45% outline
==========================================

The bank was hardened again after RTL change 2, which leaves it one chain input (``chain_w_*``)
and no output copy on its Hm-facing edge, at an outline sized for 45% at floorplan.

Floorplan and pins
------------------

At floorplan the cells, taps and macros took 10,960 um2 in the bank's first placement. The height
went from 159.84 to 155.52 um, in whole multiples of 2.16 um, with the width and the macro bands
unchanged: die 158.544 x 155.52 um, core 157.464 x 154.44 um. The input port ``bank_in_*`` is at
the north end of the west edge, the chain pins are spread at equal heights over the rest of the
west and east edges, the control ports at the south end of the west edge, ``wave_*`` and ``take``
at the north end of the east edge, and the clock pin in the middle of the north edge. The floorplan
check (``make check-rsd_bank``) passed every item:

::

   PASS die_area               DIE_AREA 0 0 158.544 155.52, database 0.0 0.0 158.544 155.52
   PASS utilization            44.7% at floorplan (10865 of 24319 um2), target 45 +- 1
   PASS port_edges             1345 of 1345 on their planned edge
   PASS pairs_chain_w_         chain_w_* against chain_out_*: aligned
   PASS scan_chains            lengths 1920/1920/1920/1917, 0 scan flops on no chain

The first run of the flow's constraints still named ``chain_n_*`` among the chain inputs, which
matched no port. The constraints were corrected and the bank was built again from synthesis.

Clock tree, routing and final report
------------------------------------

The builder's 71 groups arrived from 276.1 to 400.8 ps and were balanced to 401.9 to 425.4 ps in
three rounds, registers' mean 422.8 ps at SS. The first route of the bank had a mean of 361.9 ps
(runs/rsd_bank_route_1.rst), so the tree of this floorplan is 60.9 ps later, which the top's
trunk must make up to keep the block's 600 ps window.

Global routing ended with no overflow. Its repair left setup at -18.99 ps on 147 endpoints, the
worst at ``chain_out_data[127]``, and inserted 1,896 hold buffers. The chain outputs now lie along
the whole east edge, so the paths from the output buffer's drive registers to the far pins are
longer than at the old pins beside Hm.

The detailed route ended with no violation after eight passes (18,048, 3,120, 2,345, 63, 10, 3, 3,
0), in 1 h 49 min at six threads with other runs on the machine, 19.1 GB at its peak. The flow's
final report read -42.54 ps setup (TNS -4,019.4 ps) and five hold violations, the worst -0.81 ps.

Closure ECO
-----------

The closure ECO repairs on sign-off's parasitics of the base layout. Before repair it read -36.13
ps setup on 227 endpoints and +2.07 ps hold. Its first run stopped in the second setup pass with a
segmentation fault in the resizer's buffer removal (``UnbufferMove``), and the second, with buffer
removal left out, with:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_outbuf.drive_entry\[2\]$_SDFF_PP0_/QN' and net '_04741_' at grid (84645, 30495):
   found route to 2 pins, expected 3

since the ECO detaches the wires of unchanged nets and their global routes are partial. The second
setup pass now only swaps threshold voltages and sizes up (``flow/common/closure.tcl``). With it
the repair reached -2.59 ps on 2 endpoints and +3.07 ps hold, with 9 cells added, 587 swapped in
place, 72 resized and 85 moved, and 548 nets to route again.

Its detailed route of the changed nets started from 2,416 violations in the first pass, at 18.5
GB beside the lookup's detailed route, and was stopped after 30 minutes to leave the machine's
memory to the lookup, which the kernel had already ended twice. The closure ECO of this layout,
its whole sign-off run and the top on its views are not done in this revision.

.. list-table:: Bank, SS (ps)
   :header-rows: 1

   * - Figure
     - Route 1 and its closure
     - Route 2
   * - utilization at floorplan
     - 43.9%
     - 44.7%
   * - registers' mean clock arrival at the tree
     - 361.9
     - 422.8
   * - setup after repair at global route
     - -1.29
     - -18.99
   * - router violations
     - 0
     - 0
   * - setup, flow's final report
     - -33.13
     - -42.54
   * - setup after the closure ECO's repair
     - +10.2
     - -2.59 (not routed)
