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

Verdict
-------

The scheduler still meets timing at placement, with 5.95 ps to spare instead of 14.56 ps, and by
1.39 ps after the clock tree, where the earlier one misses by 4.92 ps. Both trials put the
scheduler within a few picoseconds of failing, so row DR-49 stays open until the top's routed
layout on final views has been timed.
