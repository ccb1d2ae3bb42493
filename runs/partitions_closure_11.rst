Partition closure 11: the bank's first closure round moved clock tree cells
===========================================================================

The bank's first closure round (``make closure-rsd_bank``, 8 threads) ran on the base layout of
run *Partition closure 10* and its sign-off parasitics. Its repair was good on those parasitics,
but its routed result was not::

    closure: timing before repair (76 s)
    worst slack max -14.72
    worst slack min -0.82
    closure: timing after repair (146 s)
    worst slack max 10.03
    worst slack min 3.09
    closure: cells added 67, removed 0, swapped in place 141, resized 1, moved 240, rewired 299 (151 s)
    closure: destroyed the wires of 490 nets, 557 nets touched (152 s)

The router ended with no violation after five rounds (3,572, 838, 792, 24, 0), and the flow's final
report gave -42.66 ps (TNS -8,567.98 ps). The second round read sign-off's extraction of that
layout and found it as bad, with hold broken as well::

    closure: timing before repair (67 s)
    worst slack max -42.14
    worst slack min -22.10
    tns max -8338.43
    closure: max endpoints violated 441
    closure: min endpoints violated 74

Its repair reached -35.05 ps (61 endpoints), and it was stopped before its route, since a layout
that far off could not be signed off.

Cause
-----

The worst output, ``chain_out_data[415]``, is driven from the output buffer's select copy
``u_outbuf.drive_entry[3]``. Timed on sign-off's extraction of each layout, its path is the same
cell for cell, but its clock arrives 50.3 ps later:

=======================================================  ==========  ==========
Stage of the clock to ``u_outbuf.drive_entry[3]``        base        round 1
=======================================================  ==========  ==========
``clkbuf_3_2_0_core_clk_regs`` output                    327.90 ps   325.32 ps
``clkbuf_leaf_89_core_clk_regs`` output                  411.05 ps   461.31 ps
slack at ``chain_out_data[415]`` from this register      +20.62 ps   -42.66 ps
=======================================================  ==========  ==========

``clkbuf_3_2_0_core_clk_regs`` drives ten leaf buffers spread over 40 um. Between the two layouts
it moved by 0.81 um, so the round destroyed the wire of its output net and routed it again, and
the new route reaches ``clkbuf_leaf_89_core_clk_regs`` with a 224 ps slew. Of the 240 moved cells,
14 were clock buffers and 6 the clock tree's dummy loads (``clkload6`` on the branch
``clknet_3_3_0_core_clk_regs`` among them). The round locks the cells that repair left unchanged
only before its own detailed placement, and the legalization inside the repair had already moved
these.

Fix
---

``flow/common/closure.tcl`` now locks every cell with a pin on a clock net from the start of the
round to the end of its detailed placement. The repair is the same to the digit, and no clock
net is touched::

    closure: locked 9895 cells on clock nets (79 s)
    closure: timing after repair
    worst slack max 10.03
    worst slack min 3.09
    closure: cells added 67, removed 0, swapped in place 141, resized 1, moved 212, rewired 299 (152 s)
    closure: destroyed the wires of 449 nets, 516 nets touched, 0 of them clock nets (152 s)

The router ended with no violation after five rounds (3,308, 868, 798, 17, 0). Results of the
round with the fix, against the round without it:

=====================================  ==========================  ==========================
Figure                                 clock cells free            clock cells locked
=====================================  ==========================  ==========================
setup, flow's final report             -42.66 ps (TNS -8,567.98)   +2.16 ps (TNS 0)
hold, flow's final report              not read                    +1.98 ps
setup, sign-off extraction             -42.14 ps, 441 endpoints    +2.16 ps
hold, sign-off extraction              -22.10 ps, 74 endpoints     +3.29 ps
=====================================  ==========================  ==========================

The sign-off figures of the locked round come from ``signoff run signoff/rsd_bank.toml --only
parasitics,slack -D layout=closure``, which passed both checks::

    figures: period_ns=1.176 setup_slack_ns=0.002163 hold_slack_ns=0.003294

.. image:: partitions_closure_11.png
   :alt: The bank after its first closure round: SRAMs grey, cells green and blue, pins red

The bank's earlier first and second rounds at commit ``bbc14e4`` (run *Partition closure 7*) also
ended far below their repair; whether clock cells moved there was not checked. The lookup's first
round (run *Partition closure 9*) moved no cell.

Whole sign-off run
------------------

``signoff run signoff/rsd_bank.toml -D layout=closure`` on this layout passed 28 checks, among them
slack (setup +2.16 ps, hold +3.29 ps), clocks (port skew 23.2 ps, clock slew 26.2 ps at TT), IR
drop (0.415% on VDD, 0.236% on VSS), DRC, LVS, gate-level simulation, coverage (100% of lines and
branches) and mutants (90%, 100% in control). It failed only the record check, whose two figures
had moved since they were recorded::

    fail bench_launch_rays_per_cycle: 3.382, recorded as 3.309 (within 0.0662)
    fail timed_endpoints: 33842, recorded as 33130 (within 663)

The bank's bench runs through the top, whose crossbar now serves lanes in turn (run *Testbench,
fifth round*), and the output buffer's select copies added the timed endpoints (run *Bank route
5*). The run was made again with ``--record``, which wrote this layout's 15 figures into
``runs/signoff.csv`` and so did not compare them, and ended ``SIGNOFF PASS rsd_bank: 28 passed``.
This is the bank's first-round layout; the flow takes the second round's as its final layout.

Not run
-------

The bank's second round, which the flow takes as its final layout, and the lookup's rounds with
the locked clock cells.
