Scheduler timing 2: the bank order's turn rule at placement
===========================================================

The turn rule of run *Testbench, fifth round* changes the next values of the crossbar's ``turn``
register and of each bank's lead (*Exuma-RSD design review*, DR-50), and leaves the path into the
grant registers as it was. This trial placed the top twice on the same partition views, once
with the scheduler of commit 5f44c9f and once with that of commit 5c2e609, to see what the rule
costs the scheduler (review row DR-49).

Run
---

Both partitions' views were written from their routed base layouts of run *Partition closure 10*
(``6_final`` database and SPEF, propagated clocks, one corner a session with
``scripts/abstract.tcl``). Run *Scheduler timing 1* had used the bank's placed view instead::

  abstract: 9299 clock sinks, latency 262.9 to 366.0 ps, registers' mean 337.6 ps
  abstract: 7859 clock sinks, latency 291.5 to 384.3 ps, registers' mean 359.7 ps

In a checkout of each commit the top ran to detailed placement with ``make place-exuma_rsd
TOP_CORES=4 TOP_VIEWS=...`` (4 threads, where the flow runs 8, so neither placement is the one that
the flow will build). Each placed top was timed in OpenSTA at SS with placement parasitics, the
platform's wire estimate and ideal top clocks.

Results
-------

Worst endpoint of each group of scheduler registers, slack in ps:

=============================  ===============  ===============
Registers                      5f44c9f          5c2e609
=============================  ===============  ===============
lane wait counters             +14.56           +8.78
held banks                     +22.11           +5.95
grant slot                     +32.87           +14.28
masked slots                   +44.23           +47.44
lead lanes                     +73.48           +15.48
banks granted                  +63.89           +36.44
grant valid                    +88.70           +84.05
turn                           +545.93          +462.25
whole top, flow's report       -30.32           +5.95
=============================  ===============  ===============

The worst path of the new scheduler runs from the lookup's ``slot_valid[0]`` (316.7 ps after its
clock pin) through the request gathering and the banks' chain of choices into a lane's
``held_bank`` register, 22 cells, arriving at 1,110.9 ps. The lead registers lose about 58 ps, as
the standalone synthesis of run *Testbench, fifth round* gave. The grant slot registers lose
18.6 ps although no gate was added on their path. The match results now also drive the leads'
update, and the placement differs, and the trial does not separate the two. In the earlier trial the top's worst endpoint was not in the
scheduler but the register block's count of launched rays (-30.32 ps), the path of run *Scheduler
timing 1*; in the new trial that path met, so the block's worst endpoint is the scheduler's.

After the clock tree
--------------------

Both placed tops were taken on through the clock tree with ``make cts-exuma_rsd TOP_CORES=4`` and
timed again with propagated clocks and placement parasitics:

=============================  ===============  ===============
Registers                      5f44c9f          5c2e609
=============================  ===============  ===============
lane wait counters             -4.46            +1.39
held banks                     -4.92            +10.50
grant slot                     +22.18           +15.64
masked slots                   +21.96           +44.70
lead lanes                     +34.33           +11.33
=============================  ===============  ===============

With the clock tree the earlier scheduler misses by 4.92 ps and the new one meets by 1.39 ps, so
the placement's spread is as large as the cost of the turn rule, and neither is far from zero.

Wait counter before the grant
-----------------------------

The worst endpoints of both trials are a lane's wait counter and held bank, which compared the
oldest slot with last cycle's only after the grant was known. ``rtl/rsd_xbar_lane.sv`` now keeps
the oldest slot itself, compares it before the grant, and clears the count when the grant takes
that slot. A slot granted in one cycle is masked in the next and is then no longer the oldest, so
the count and the lane's requests are the same in every cycle. The held bank may differ only in
the cycle after the oldest slot is granted, when the count is 0 and the bank is not used. The
top-level bench's fairness run prints the same lines as before, and every bench run, coverage
(99.33% of lines, 98.78% of branches) and mutants (100%, 95% in control) pass. A bounded check of
the two lanes' equivalence (a Yosys miter under ``sat -tempinduct``) proved every base case up to
14 cycles after reset but no induction step, and the same check to 40 cycles timed out after 25
minutes, so the equivalence rests on the argument above and the bench, not on a proof. ``scripts/scheduler_paths.sh`` gives the wait counter 762.6 ps instead of
808.9 ps and the held bank 454.1 ps instead of 770.2 ps.

Placed again with this lane in the same way (commit 5c2e609 and the new lane), and taken through
a trial clock tree:

=============================  ===============  ===============
Registers                      placement        clock tree
=============================  ===============  ===============
lane wait counters             +24.46           -11.02
banks granted                  +27.33           -7.67
lead lanes                     +40.39           -5.32
masked slots                   +25.65           +0.58
grant slot                     +28.86           +2.29
held banks                     +366.69          +299.31
=============================  ===============  ===============

At placement the scheduler now has 24.46 ps to spare. After the trial clock tree every group lost
25 to 45 ps. That tree puts the lookup's clock pin at 331.8 ps, so with the lookup's own tree
(mean 337.6 ps) its registers average about 669 ps, while it clocks the scheduler's registers
at about 589 ps, 80 ps earlier. The plan asks for every register within 500 to 600 ps, so these
trial trees, built at 4 threads on base views, do not judge the scheduler. The three clock tree
trials above differ by up to 16 ps at the same endpoints.

Verdict
-------

With the turn rule the scheduler meets timing at placement by 5.95 ps, and by 24.46 ps once the
wait counter compares before the grant. The trial clock trees leave it within about 11 ps of zero
either way, with the lookup's registers clocked 80 ps after the scheduler's. Row DR-49 stays open
until the top's routed layout on final views has been timed.
