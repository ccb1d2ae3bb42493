Top level, third routing run
============================

``make route-exuma_rsd`` on 8 threads, from synthesis, with the flow of commit ``dd3cf5b``: the
crossbar's multiplexer in the lookup (runs/rtl_change_1.rst), the bank's views from its closure
layout (``make abstract-rsd_bank``), and the lookup's from its clock-tree database of
runs/rsd_lookup_route_4.rst, written one corner a session by ``scripts/abstract.tcl``. The global
route had 30 rounds of congestion repair. The run was stopped in its 27th round.

Clock tree
----------

From ``4_1_cts.log``, at SS on the placement estimate::

    cts_post: u_lookup clock pin at 198.3 ps, -41.2 ps short
    cts_post: u_bank0 clock pin at 279.7 ps, -20.1 ps short
    cts_post: u_bank1 clock pin at 284.5 ps, -24.9 ps short
    cts_post: u_bank2 clock pin at 334.2 ps, -74.6 ps short
    cts_post: u_bank3 clock pin at 336.2 ps, -76.6 ps short
    cts_post: top registers at 619.2 ps, launch FIFO registers at 603.1 ps
    [INFO RSZ-0032] Inserted 3935 hold buffers.
    worst slack max -150.68
    worst slack min -62.23

With the lookup's registers 426.3 ps after its pin and the bank's 323.8 ps, every group lands
after 600 ps: the lookup's registers at about 625 ps, those of banks 0 and 1 at about 605 ps and
those of banks 2 and 3 at about 659 ps. The trunk reaches bank 2's pin, about 420 um from the
``core_clk`` port, in 334 ps, and the top's own tree is at 619 ps before any padding. Both are
too slow for the plan's window, and the tree is not changed in this run.

Global route
------------

The congestion reports of the stage's rounds, with each entry's ``overflow`` summed by region:

=======================  ============  ==========  ==========  ==========
Region                   route 2       round 5     round 15    round 25
=======================  ============  ==========  ==========  ==========
corner of X and Hm       6,903         2,361       2,387       2,937
X                        8             10          6           60
Hm                       17            68          83          36
V                        4             19          0           5
south channel            0             6           16          1,115
LAUNCH                   545           828         878         804
over the banks           4,377         9,989       4,069       9,837
lookup                   1             0           0           0
all                      11,855        13,281      7,439       14,794
=======================  ============  ==========  ==========  ==========

The corner is the box x 77 to 120 um, y 140 to 200 um, and the channels are counted outside it.
The figures for the second run come from its one report, with the same boxes, so they differ
from the regions in runs/exuma_rsd_route_2.rst, which were cut another way.

The corner of X and Hm keeps a third to two fifths of its overflow. The rest moved over the
banks beside it and did not converge: the rounds trade one region for another. The nets that
cross the gcells over bank 0 and bank 1 next to the corner (x 89 to 160 um, y 120 to 240 um)
in round 25 are the bank feeds (``bank_in_entry``, 4,717 entries, and ``bank_in_program``, 704)
and nets without a bus name (2,920). Over bank 2, beside LAUNCH, they are ``chain_2_data``,
between bank 2's east edge and launch FIFO registers in the east end of Hm: the rows of LAUNCH
beside bank 2's chain pins cannot hold the FIFO's 2,304 registers (three stored beats and the
output register, 576 bits each).

Diagnosis
---------

- The feeds of banks 0 and 1 reach their pins at the west end of the banks' Hm-facing edges.
  Nothing keeps the 360 um feeds of banks 2 and 3, or the repair buffers that the top puts on
  them, to the south channel and V, so the global router is free to take part of them through X
  into Hm. Where those buffers stand was not read.
- The launch FIFO needs more rows than LAUNCH has beside bank 2's chain outputs, so its
  registers spread into Hm, and the chain's wires then cut across bank 2.
- A partition's area has capacity only on M7, which is vertical. A net whose straight line
  crosses a bank gets no detour within the global router's rounds once the channels beside it
  are full.

The run was stopped in round 27. The next run bounds the global route at 15 rounds (the lowest
overflow, 7,439) and detailed routing at 3 rounds, to give a routed database to judge, not a
clean one. Keeping the feeds of banks 2 and 3 out of X and Hm (unbuffered in X, or buffers fenced
to the south channel and V), a FIFO that fits LAUNCH, and a faster trunk are the changes that
this record calls for.
