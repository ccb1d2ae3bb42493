Partition closure 7: the bank's closure rounds on bank route 4
==============================================================

The closure rounds of the bank with the allocation-order bin stage (run *Bank route 4*), with the
scripts and thread counts of the earlier layouts (``make closure2-rsd_bank``: round 1 at 4
threads, round 2 at 6), and the lookup's first round beside it (``make closure3-rsd_lookup``, 4
threads). Nothing in the closure scripts changed since run *Partition closure 6*.

Bank, round 1
-------------

The repair on sign-off's parasitics of the base layout took the worst setup from -34.13 to
-10.00 ps (4 endpoints) and added 85 cells, and the detailed route of the 382 changed nets ended
with no violation. The routed layout then read 10 to 12 ps worse than the repair had left it::

    closure: timing after putting back (227 s)
    worst slack max -10.00
    ...
    finish report_wns
    wns max -20.14
    finish report_tns
    tns max -225.01

=========================================  ===============================================
Figure                                     Round 1
=========================================  ===============================================
setup, sign-off parasitics of the base     -34.13 ps, TNS -2,226.3 ps
setup after repair and put-back            -10.00 ps (4 endpoints), TNS -11.5 ps
hold after repair                          +3.77 ps
cells added, resized, moved                85, 28, 47 (561 swapped in place)
nets routed                                382
router violations by round                 3,422, 847, 790, 13, 2, 2, 0
detailed route time, peak memory           2 h 56 min, 19.2 GB
setup, flow's final report                 -20.14 ps, TNS -225.0 ps
setup, its own sign-off parasitics         -21.82 ps (52 endpoints), TNS -302.3 ps
=========================================  ===============================================

Every failing endpoint on the round's own extraction is a chain output. The worst, read in an
``sta`` session on the round's netlist and sign-off's SS parasitics (-21.0 ps there), starts at
the output buffer's entry select::

    412.2 ^ u_outbuf.drive_entry[4]$_SDFF_PP0_/CLK
    467.0 v u_outbuf.drive_entry[4]$_SDFF_PP0_/QN
    591.3 v rebuffer9848/Y (BUFx2), after three buffers of the select's tree
    618.3 v _32715_/Y (OA222x2)
    683.1 v _32717_/Y (OA211x2)         16.5 fF, slew 81.2 ps
    740.8 v place5100/Y (BUFx10)        24.0 fF
    780.2 ^ _32718_/Y (INVx1)
    811.1 ^ chain_out_data[103] (out)
    790.1   data required time (reference register at 1551.1 - 1176 = 375.1 ps, 726 ps outside)

The select register is clocked 37 ps after the reference register, and the path crosses the
partition from the output buffer beside the west macros to the chain pins on the east edge
(orange below: the path's ten cells, widened). The select's tree, the multiplexer and the long
wire after it take 344 ps of the 399 ps data path.

.. image:: rsd_bank_closure_7.png
   :width: 400

Bank, round 2
-------------

The second round read the first round's extraction. Its hook found no net over the slew limit
and repaired setup only to -6.36 ps at its 20 ps margin, and the closure script's repair left
-4.93 ps at two chain outputs (``chain_out_data[16]`` and ``[127]``), with 28 cells added and
647 nets to route::

    closure: timing before repair (102 s)
    worst slack max -21.82
    ...
    closure: timing after putting back (213 s)
    worst slack max -4.93
    worst slack min 3.40
    tns max -9.09

The detailed route ended with no violation after nine rounds (2,746, 578, 506, 21, 2, 2, 0
among them) in 1 h 44 min at 20.1 GB, and the round's layout was written to GDS. The flow's
final report on its own extraction reads worse than the first round's::

    finish report_tns
    tns max -546.84
    finish report_wns
    wns max -45.21

Sign-off's extraction and slack check of this layout (``signoff run signoff/rsd_bank.toml --only
parasitics,slack -D layout=closure_2 -j 4``) agree with the flow's report, and find an open net::

    FAIL  parasitics   0 of 3 items passed, 272 s
            fail SS: 1 of 37616 loaded nets have no or partial parasitics (unrouted or open?): net9306
    FAIL  slack        35 of 36 items passed, 272 s
            fail output_setup/func/SS: -0.044719 ns (at least 0), u_outbuf.drive_entry[0]$_SDFF_PP0_/QN to chain_out_data[126]; 74 of 589 endpoints miss, by 0.5089 ns in all

The extractor reports ``net9306 does not start from an iterm or a bterm``: the wire of the net
that the repair's ``clone9310`` drives to 17 ``C2`` pins does not reach the clone's output. The
worst path is the first round's, from a ``drive_entry`` register clocked at 414.0 ps against a
reference register at 374.5 ps, through four buffers of its 128-load select tree (93 ps), the
``OA222`` and ``OA211`` of the chain merge, and a ``BUFx16f`` whose 41.8 fF wire to the east edge
takes 92 ps with a slew of 277 ps at its end. The second round is therefore not used. The first
round stays the bank's best layout of this RTL, at -21.8 ps.

The lookup's first round
------------------------

The lookup's first round repeated run *Partition closure 4* to this point: the repair left
+10.21 ps and +3.74 ps hold with 72 cells added, 194 nets to route, and its first router round
ended with the same 5,975 violations. The next two rounds left 3,087 and 3,041. The three rounds
took 58, 76 and 52 minutes (the whole route of 25 rounds took 153 minutes in run 4), so the round
could not end within the time left for this commit, and it was stopped after 3 h 32 min, which
gave the bank's second round the machine alone. The lookup has no closure layout of this commit.

The round was started again from the same database and scripts at 4 threads, beside the bank's
trials and the testbench runs of the next commits. It repeated the first counts exactly, and then
went on to converge:

==========  =====================  ================
Round       violations after it    time
==========  =====================  ================
1 to 3      5,975, 3,087, 3,041    63, 63, 44 min
4 to 8      1,199, 915, 729, 653,  41, 12, 10, 9,
            586                    8 min
9 to 13     530, 382, 204, 119,    12, 11, 8, 8,
            112                    13 min
==========  =====================  ================

The round was stopped after 13 of its 25 router rounds, at 112 violations, for the landing of
this commit, so the lookup still has no closure layout of this commit. In run *Partition closure
4* all 25 router rounds took 153 minutes.
