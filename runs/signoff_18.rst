Whole sign-off run 18: the top of route 12
==========================================

A whole run of the sign-off command on the top of run *Top level, twelfth routing run*, both
modes, SS, TT and FF, with ``--record``, at commit ``c41440a`` (the scripts of ``77779be`` and
the pending list set from that run's items), followed by ``make clock-tree``,
``make flat-timing``, ``make scan-shift-exuma_rsd``, ``make area-exuma_rsd`` and
``make four-state-netlist`` on the same layouts. The partitions are their final layouts, whose
own runs pass (run *Partition closure 5*, run *Partition closure 6*).

Sign-off
--------

``signoff run signoff/exuma_rsd.toml --record -j 4 --out build/signoff/exuma_rsd``, 83 minutes
beside the ECO top's run.

``SIGNOFF OPEN exuma_rsd (not signed off): 25 passed; open: routing, lvs, slack, electrical;
not applicable: frozen, antenna, rebuilt, faults, record``

===========  =========================================================================================
Check        Result
===========  =========================================================================================
slack        open: setup -22.1 ps at SS in func (18 of 7,951 endpoints),
             ``u_launch_fifo.store_count[1]`` to ``u_launch_fifo.beat_b[10]`` through the load
             select's chain of buffers along LAUNCH; hold -1.4 ps at FF in both modes at the
             unbuffered fill inputs ``fill_data[75]`` and ``fill_data[92]``
clocks       passed: port skew 55.4 ps at SS (``u_launch_fifo.beat_b[510]`` at 632.8 ps against the
             mean 577.3 ps), 54.5 ps at TT, 53.5 ps at FF; clock slew 53.7 ps at TT
electrical   open: slew over 320 ps on 16 pins at SS (worst 365.3 ps at ``place35529/A``), none at
             TT or FF; the 266 fill inputs with no buffer between port and logic
routing      open: the 38 router violations of run 12, 35 in LAUNCH and 3 at the lookup's edge
lvs          open: 4 shorts among the chain wires of banks 2 and 3, for example
             ``chain_3_data[229]`` to ``chain_3_data[316]`` on M3 at (421.641, 265.491) um
drc          passed in the 308 windows drawn
ir           passed: 0.815% on VDD and 0.781% on VSS against the top's 1.0% (0.957% in run 16)
levels       passed: both partitions' own runs judged the GDS that this top merged
coverage,    passed: lines 99.5%, branches 99.1%; mutants 30 of 30 and 19 of 20 in control
mutants
===========  =========================================================================================

Against whole run 16 of route 11: the clocks check and the levels check pass (failed and open),
setup -21.7 to -22.1 ps with 53 to 18 endpoints, hold at FF from -3.6 ps inside the FIFO to
-1.4 ps at two fill inputs, slew pins from 32 to 16, router violations from 71 to 38, LVS shorts
from 6 to 4. No check fails outside the pending list, so the verdict is OPEN, not FAIL.

Clock tree and flat timing
--------------------------

``make clock-tree`` fails with 12 misses::

    exuma_rsd func SS: core_clk 43075 sinks, 496.7 to 632.8 ps

=========  ======================  ===============  =================================
Group      Sinks at SS (ps)        Mean at SS (ps)  Run 16 (ps)
=========  ======================  ===============  =================================
top        533.0 to 632.8          577.3            527.1 to 656.3, mean 568.6
u_lookup   496.7 to 593.3          566.1            485.2 to 581.8, mean 554.7
u_bank0    515.2 to 600.1          572.2            500.6 to 585.5, mean 557.6
u_bank3    512.4 to 597.2          569.4            507.9 to 592.7, mean 564.9
=========  ======================  ===============  =================================

The span fell from 171.1 to 136.1 ps at SS (113.1 at TT, 102.6 at FF), and the port registers
start at 542.6 ps (531.1). The FIFO's gates now lie together, 20 ps after the other lines' aim,
so the FIFO's registers are the latest at 632.8 ps, and the earliest sink is a lookup SRAM.
Meeting the window needs the FIFO's target back at the others' and the lookup's own tree
narrowed to about 40 ps for its registers.

``make flat-timing`` fails with 3 misses::

    func   SS     setup       -22.1        -70.1         11  MISS    u_launch_fifo.store_count[1]$_SDFF_PP0_/QN -> u_launch_fifo.beat_b[10]$_DFF_P_/D
    func   SS     hold         17.7          0.0          0  pass    u_bank3/u_outbuf.g_slot[2].g_entry[3].u_entry.q[126]$_DFF_P_/QN -> u_launch_fifo.g_store[0].beat[510]$_DFF_P_/D
    func   FF     hold        -32.7      -2303.1        228  MISS    u_bank3/u_outbuf.g_slot[2].g_entry[3].u_entry.q[126]$_DFF_P_/QN -> u_launch_fifo.beat_b[510]$_DFF_P_/D

Hold at SS now passes (-7.9 ps in run 16), and at FF the worst miss fell from 46.5 to 32.7 ps,
but on 228 endpoints in place of 134: beat B's registers came later, to meet beat A's. The top's
own repair cannot see these misses, since the bank's fast view gives its chain outputs the
latest path's delay (463.7 ps for ``chain_out_data[113]``, against 259.1 ps flat for its
earliest path).

The other own checks pass on this top: scan shift through all 24 chains, the SLVT share (1,224 of
22,592 cells, 5.4%) and the channel widths, and the four-state reset check on the final netlists.

Next
----

- Give the FIFO's load select of beat B copies as RTL change 3 gave beat A's, or build its
  buffer tree from the middle of LAUNCH, for the last 22 ps of setup.
- Aim the FIFO's gates at the other lines' target once the chain's top-level part is shorter,
  which hold at FF needs; the trial of the bank's chain pins against Hm took 120 ps off that
  part but crowded the corner of X and Hm (run *Top level, fifth global route (trial)*).
- Narrow the lookup's own tree.
