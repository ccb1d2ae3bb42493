Top level, fourth global route
==============================

Development runs of the top through clock tree and global route, on 4 threads, with the
partitions' views of run *Top level, seventh routing run* (a copy of ``build/abstract`` in ``build/dev_views_s14``, written
from the routed base layouts of run *Partition clock trees 4*). None of them counts for sign-off,
and none was routed in detail::

   make cts-exuma_rsd TOP_BUILD=$PWD/build/exuma_rsd_dev11 TOP_VIEWS=$PWD/build/dev_views_s14 TOP_CORES=4
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/exuma_rsd/config.mk WORK_HOME=$PWD/build/exuma_rsd_dev11 ... do-5_1_grt

No repair after global routing
------------------------------

The partitions' settings in ``flow/common/stages.mk`` are exported to the environment, and the
top's configuration did not set ``SKIP_INCREMENTAL_REPAIR`` itself, so the top's route stage
took the partitions' value of 1. Since commit ``29c25f7`` cleared the partitions' hook after
global routing from the top's command line, the top has had no repair at all after global
routing: ``5_1_grt.log`` of run *Top level, seventh routing run* holds no repair step. Its hold
misses inside the launch FIFO's store (-26.2 ps at FF) and part of its setup misses date from
that. The top's configuration now sets both route settings, and its own hook
``flow/exuma_rsd/grt_post.tcl`` pads the trunk and then repairs slew, setup and hold on the
global route's parasitics.

Trunk on the global route's parasitics
--------------------------------------

The clock tree hook chooses the trunk's pads on the placement's estimate. On run *Top level,
seventh routing run*, read again, the partitions' clock pins are at 205.5 to 212.0 ps on that
estimate and 180.4 to 185.3 ps on the routed parasitics, and the flat check put the partitions'
registers about 80 ps before the top's. Global routing reads the same pins later again:

=====================================  ======  ======  ======  ======  ======  =====  ======
SS, late arrival (ps)                  Lookup  Bank 0  Bank 1  Bank 2  Bank 3  Top    FIFO
=====================================  ======  ======  ======  ======  ======  =====  ======
placement estimate, clock tree hook    212.0   204.5   210.4   209.5   211.5   570.1  561.7
global route, before the hook          238.7   220.4   223.1   232.2   233.3   610.8  616.5
global route, trial 1 (aim at top)     272.3   251.6   254.3   260.6   261.7   606.2  603.4
global route, trial 3 (aim at 570)     238.7   220.4   223.1   232.2   233.3   584.5  616.5
=====================================  ======  ======  ======  ======  ======  =====  ======

Partition pins are the trunk's arrival. Top and FIFO are their registers' means.

Trial 1 aimed every line at the top's registers (606 to 611 ps on the global route), as the
clock tree hook does, and added one pad to each partition line. The partitions' own trees spread
from 69 ps before their mean (lookup) to 29 ps after it, so aimed at 606 ps their latest
registers pass 600 ps. Trial 1 also stopped once with ``EST-0104`` (inconsistent parasitics
state) in the repair after the pads' incremental routes, which a fresh estimate cleared, and
ended with setup +3.5 ps and hold -10.0 ps at FF on ``fill_data`` into the lookup::

    u_lookup/fill_data[75] (rsd_lookup)   369.23  359.23  -10.00 (VIOLATED)

Trial 2 aimed everything at 570 ps and took one pad off the top's own root. It also gave every
fill input a buffer half way between the port and the lookup's pin, to meet hold and the
sign-off command's check of unbuffered ports. The legalizer moved cells up to 43.4 um (6,658 um
in all) and wire grew 4%, the crowding of the rows under the lookup that
``flow/exuma_rsd/place_pre.tcl`` records, so the trial was stopped in its incremental route.

Trial 3 aims at 570 ps and frees the fill inputs only for hold repair. The partition lines need
no pad (they come 5 to 18 ps late on the global route), and the top's root loses one pad. Global
route ends with no overflow (14.05% of the resources used), 9 slew buffers and 287 hold buffers:

========================================  =========  ===========  ===========
Global route (4 threads)                  Trial 1    Trial 3      Route 7
========================================  =========  ===========  ===========
overflow                                  0          0            0
worst setup, SS (ps)                      +3.5       +3.0         not run
worst hold, as the flow reports (ps)      -10.0      +19.2        not run
hold buffers after global routing         702        287          none
========================================  =========  ===========  ===========

The hook in the repository is that of trial 3.

Not checked
-----------

- Whether the routed trunk lands as global routing predicts was not measured on these trials.
  On route 7 the routed parasitics read the partitions' pins 25 to 30 ps earlier than the
  placement's estimate, and global routing reads them 15 to 25 ps later than that estimate, so
  the partitions may again come before the top's registers by some 20 to 40 ps.
- The launch FIFO's registers read 616.5 ps on the global route, 32 ps after the top's; the
  FIFO's line has no pad to take off.
- The fill port's 266 inputs still meet the lookup's pins with no buffer between, which the
  sign-off command's electrical check counts.
