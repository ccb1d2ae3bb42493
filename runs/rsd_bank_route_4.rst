Bank route 4: the bin stage with the allocation order
=====================================================

The bank was laid out again from synthesis for the bin stage that keeps the allocation order of
its bins (commit ``06e92bd``), with the scripts and settings of the earlier layouts and six
threads (``make closure2-rsd_bank``, which builds the base layout first). The lookup's detailed
route and the project's test runs shared the machine, so the times below are long.

=====================================  =========================  ====================================
Figure                                 Route 3 (earlier stage)    Route 4 (allocation order)
=====================================  =========================  ====================================
sequential cells                       not recorded               7,799 (276 order flags among them)
cells without fill                     36,778 cells, counted as   40,505, of them 3,656 taps and 4
                                       the record of route 3      macros
                                       gives them
global-route overflow                  0                          0
setup after repair at global route     not recorded               -24.2 ps at ``chain_out_data[13]``,
                                                                  314 hold buffers
router violations by round             not recorded               19,044, 3,476, 2,934, 127, 9, 0
detailed route time, peak memory       not recorded               3 h 34 min, 19.5 GB
setup, flow's final report             -53.13 ps                  -40.67 ps (TNS -3,387.1 ps)
=====================================  =========================  ====================================

The flow's final report::

    finish report_wns
    wns max -40.67
    Startpoint: u_launch_queue.u_stage.q[34]$_DFF_P_
    Endpoint: u_launch_queue.g_slot[2].u_record.q[34]$_DFF_P_

The worst path is the launch queue's stage register into a slot record, and the next are the
chain outputs. No path of the worst list starts at the new order flags, and on the clock-tree
database the candidate register's worst input had +223.3 ps and the order flags +706 ps (review of
the change, *Exuma-RSD design review*, section Allocation order of the bins). As for the earlier
layouts, the two closure rounds that follow (``make closure-rsd_bank``, ``make closure2-rsd_bank``)
repair setup and slew on sign-off's parasitics, and the bank's whole sign-off run comes after them.
They had not ended when this record was written, and no sign-off figure of this layout exists yet.

The lookup beside it
--------------------

The lookup's base layout was made again beside the bank, from scripts and RTL that have not
changed since its earlier layouts, at eight threads. Its detailed route ended with no violation
after ten rounds (22,418, 4,867, 4,148, 661, 186, 99, 14, 10, 10, 0) in 4 h 6 min at 18.7 GB, and
the flow's final report gives the figures of route 6 again to the last digit::

    finish report_tns
    tns max -117.27
    finish report_wns
    wns max -20.04

So the flow repeats at a fixed thread count, and the lookup's closure rounds, which follow, are
expected to give its earlier final layout again.

The bank's first closure round
------------------------------

The first closure round read sign-off's parasitics of route 4 (``signoff run --only parasitics
-D layout=base``) and repaired on them::

    closure: timing before repair (114 s)
    worst slack max -34.13
    worst slack min 0.52
    tns max -2226.32
    ...
    closure: timing after putting back (260 s)
    worst slack max -10.00
    worst slack min 3.77
    tns max -11.53
    closure: cells added 85, removed 0, swapped in place 561, resized 28, moved 47, rewired 360 (267 s)
    closure: 382 nets to route (277 s)

Its route of the 382 changed nets was still running when this record was written, and the
second round follows it.
