Scheduler timing 1: the top placed on the lookup's routed views
================================================================

The crossbar's scheduler lets the four banks choose one after another, which lengthens its
path from the lookup's ``slot_valid`` to the grant registers (review row DR-49, *Design review*,
section Lane priority of each bank). An earlier trial placed the top on the partitions' placed
views, whose ``slot_valid`` arcs are not those of a routed layout, so the paths from the lookup's
slots were left unjudged. This trial placed the top of commit 0f3a137 on the lookup's routed base
layout and the bank's placed layout of the same commit.

Run
---

In a checkout of its own, the lookup's views were written from its base ``6_final`` database and
SPEF with propagated clocks, and the bank's from its ``3_place`` database with ideal clocks, one
corner a session with ``scripts/abstract.tcl``. The top then ran to detailed placement with
``make place-exuma_rsd TOP_CORES=4 TOP_VIEWS=...`` (4 threads, where the flow runs 8, so the
placement is not the one that the flow will build). The placed top was timed in OpenSTA at SS with
placement parasitics, the platform's wire estimate and ideal top clocks, as the placement stage
sees it::

  abstract: rsd_lookup, slow corner, from 6_final.odb
  abstract: 9299 clock sinks, latency 262.9 to 366.0 ps, registers' mean 337.6 ps
  worst slack max 4.35

The last line is the flow's own report after detailed placement.

Results
-------

The lookup's view gives ``slot_valid[0]`` 321.9 ps after its clock pin. Worst endpoint of each
group of scheduler registers:

=============================  ===============  =============================================
Registers                      Slack (ps)       Worst endpoint
=============================  ===============  =============================================
lane wait counters             +10.85           ``u_xbar.g_lane[0].u_lane.wait_count[3]``
banks granted                  +36.71           ``u_xbar.bank_granted[3]``
masked slots                   +38.34           ``u_xbar.g_lane[0].u_lane.masked[4]``
grant slot                     +41.00           ``u_xbar.grant_slot[11]``
lead lanes                     +74.77           ``u_xbar.lead_lane[3][0]``
grant valid                    +76.45           ``u_xbar.grant_valid[1]``
=============================  ===============  =============================================

The worst path runs from ``slot_valid[0]`` through the request gathering and the banks' chain of
choices (1,001.5 ps) into the increment of the lane's wait counter, 19 cells in all. The earlier
trial on placed views had the masked slots worst, at +81.6 ps, from ``bank_granted``.

The block's worst endpoint in this trial is not in the scheduler: the 32-bit count of launched
rays in the register block, at -25.95 ps in this timing, from the launch FIFO at the east edge
through 300 ps of buffered wire to the south channel and its carry chain. The flow's own report,
which uses the top's layer resistances, gives +4.35 ps for the whole placement.

Verdict
-------

The scheduler meets timing at placement on a routed lookup view with about 11 ps to spare, so the
top will be built with this scheduler. Row DR-49 stays open until the top's routed layout on
final views has been timed, since the clock tree and the routed wires still move these paths.
