Testbench, fifth round: a lane's turn at a bank that opens every fourth cycle
=============================================================================

The crossbar's register ``turn``, which names the bank that chooses first, moved on every cycle
whatever was open. A bank that opens every fourth cycle therefore always chose at the same place in
the order of the banks, and a bank that chose before it took the lane whose turn it was at every
such opening. The bank then granted the next lane and moved its lead past that lane, so the lane
whose turn it was lost it, and only the 16-cycle hold brought it back. *Exuma-RSD interface*,
section Where requests meet, asks that lanes that keep asking for one bank win it in turn,
whatever the rhythm in which it opens.

Two rules of ``rtl/rsd_xbar.sv`` now keep the turn (*Exuma-RSD design plan*, section Crossbar):

- The bank that chooses first passes that place on only after a cycle in which it was open. A bank
  that opens rarely waits at the head of the order and chooses first at its next opening.
- A bank's lead moves past the lane that it granted, unless a lane ahead of that one asked for the
  bank as well and was taken by an earlier bank. The lead then stays on the first such lane.

Both rules change only the next values of ``turn`` and of the leads. The first asking lane of each
bank is found with continuous assignments, since Icarus, which runs the four-state reset check,
does not compile a procedural loop that writes and reads the same array ("sorry: constant
selects in always_* processes are not fully supported"). The match, the selection by
the turn and the grant registers are as they were. The reference model follows both rules.

New test
--------

``+test=fairness`` (also the start of the ``stream`` run) gains a step after its shared-bank step.
After a reset of both domains, ``TABLE_BASE`` 0, ``WATERMARK`` at its reset value and ``CTRL`` 0,
record ``4k + p`` holds a program of bank 1 of its own for port 3, and for ports 0, 1 and 2 one of
bank 1 where ``k mod 16 = 5`` and otherwise the ``(k mod 24)``-th of 24 programs of bank 2, 3 or 0.
Every port sends hits of index ``4k + p`` at full rate, and ``launch_ready`` is high in one cycle of
every four, once for each phase 0 to 3, with 150 cycles of warm-up and a window of 500 cycles. Each
of ports 0 to 2 must take at least 0.95 hits a cycle, and no bank 1 ray of theirs may wait more than
40 cycles in its lane, judged from the order in which bank 1 launches them.

Results
-------

Verilator with the sign-off command's flags, ``+test=fairness +period_ns=1.176``, hits a cycle of
ports 0 to 3 in the window and the longest lane wait of a bank 1 ray of ports 0 to 2:

=================  =====  ==========================================  ==========
Revision, order    Phase  Hits a cycle                                Wait
=================  =====  ==========================================  ==========
frozen, earlier    0      1.000 1.000 0.768 0.078                     0 0 70
frozen, earlier    1      1.000 1.000 0.768 0.078                     0 0 70
frozen, earlier    2      1.000 1.000 0.770 0.078                     0 0 70
frozen, earlier    3      0.880 0.818 0.846 0.096                     0 14 0
ECO, earlier       0      0.882 0.818 0.844 0.096                     0 14 0
ECO, earlier       1      1.000 0.824 0.818 0.088                     0 60 64
ECO, earlier       2      1.000 1.000 1.000 0.062                     0 0 0
ECO, earlier       3      0.882 0.818 0.846 0.096                     0 14 0
frozen, new        0-3    1.000 1.000 1.000 0.062 in each phase       0 0 0
ECO, new           0-3    1.000 1.000 1.000 0.062 in each phase       0 0 0
=================  =====  ==========================================  ==========

With the earlier order the step fails with 9 checks in the frozen revision and 10 in the ECO
revision, for example::

    BENCH FAIL 26967.444 ns: bank 1 in turn, one hit in 16, launch_ready high in cycle 0 of every four: port 2 took 0.768 hits per cycle (384 in 500 cycles), expected at least 0.95

With the new order ports 0 to 2 take every hit, and port 3 takes the 31 openings of bank 1 that
are left in each window. The rest of ``+test=fairness`` is unchanged: 0.250 of bank 0's entries for
each port at every rhythm, with longest waits of 15, 23 and 31 cycles, and 500 hits of each of
ports 0 to 2 in every phase of the shared-bank step. Which phases fail with the earlier order
depends on the scheduler's state when the phase starts, so the step begins from reset.

The fault ``xbar_order_every_cycle`` plants the earlier order for the sign-off command's faults
check, beside ``xbar_turn_every_cycle``, whose patch was written again against the new RTL.
``signoff run signoff/exuma_rsd.toml --only faults``: both items pass, each planted fault
printing ``BENCH FAIL``.

Timing
------

``scripts/scheduler_paths.sh`` synthesizes the scheduler alone in LVT cells at SS with the flow's
speed script for ABC, with every input at the clock edge and no wires, and prints the longest path
into each register group, setup included:

=============  ==========  ==========
Registers      earlier     new
=============  ==========  ==========
grant_valid    677.4 ps    681.5 ps
grant_slot     779.6 ps    749.8 ps
lead_lane      688.0 ps    744.8 ps
turn           187.0 ps    361.5 ps
wait_count     854.4 ps    808.9 ps
held_bank      797.5 ps    770.2 ps
masked         746.6 ps    721.3 ps
=============  ==========  ==========

The paths into the grant registers carry no new logic, and their change comes from ABC mapping the
whole module differently. A version that took the first asking lane from ``lane_request`` instead
of the request matrix mapped 30 to 50 ps slower on the same paths, so these figures bound nothing
closer than that. The new logic lengthens the lead registers' path by about 57 ps, to about the
grant path's length. The routed top decides the scheduler's timing (*Exuma-RSD design review*, DR-49).

Reference model
---------------

``python3 model/rsd_model.py --workload W --cycles 20000 --seed 1``, launched rays a cycle:

==============================  ==========  ==========
Workload                        earlier     new
==============================  ==========  ==========
``sustained``                   3.451       3.441
``sustained``, ECO revision     3.451       3.441
``own_bank``                    3.998       3.998
``one_bank``                    0.989       0.989
``stream``                      1.000       1.000
``random_ready``                2.814       2.804
==============================  ==========  ==========

Hit to bin stays 12 cycles at least, and no run has a check error. The sustained workload keeps
its margin over the required 3.0.

In the sign-off command's bench (``signoff run signoff/exuma_rsd.toml --only
lock,design,bench,coverage,mutants``) every run of the top-level bench passes, and
``+test=workload`` launches 3.382 rays a cycle, against 3.364 before. ``+test=workload`` on the
ECO revision gives the same 3.382. Coverage is 99.33% of lines and 98.78% of branches, every
uncovered line in the AHB slave and the reset synchronizer, and mutants 100% (30 of 30) and 95% in
control (19 of 20). The figures of run *Program patterns 1*, measured with a task in a copy of the
bench, were not taken again.

Not run
-------

No layout has the new order.
