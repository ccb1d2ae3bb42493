Top level, twelfth routing run
==============================

The top on the views of the partitions' final layouts, the lookup's third closure round and the
bank's second (run *Partition closure 6*), at commit ``77779be``'s scripts
(``make final-exuma_rsd``, 8 threads). The lookup's views changed, so the top ran from synthesis.
This is the first top built and merged with the layouts that sign off at their own level.

Cause of the changes
--------------------

Whole run 16 failed the clocks check at the launch FIFO (run *Whole sign-off run 16*). Read on
its routed layout at SS, late, the FIFO's registers stood in groups by clock gate::

    beat A        576 registers  627.6 to 700.1 ps, mean 659.5 ps
    beat B        576 registers  577.6 to 610.9 ps, mean 594.1 ps
    store        1152 registers  582.7 to 621.8 ps, mean 600.8 ps

Routed again globally in a session of its own, the same layout read each group 43 to 54 ps later
(beat A 702.7, beat B 647.9, store 644.5 ps), so the global route's reading is off by about the
same amount for every gate, and beat A was 55 ps late already there. The hook after global
routing had padded the FIFO's line by the mean of all its registers, which left the gates apart,
and the two beats are the port registers whose spread the check limits to 58.8 ps. Seven store
registers read 60.9 ps of clock slew at TT (72 ps at SS). Of route 11's 71 router violations, 31
were against the M6 obstruction that the floorplan hook kept 0.4 um off the east edges of banks
2 and 3.

The hook (``flow/exuma_rsd/grt_post.tcl``) now pads each FIFO gate to its own target, after the
line's common pads, and drives the FIFO's leaves whose clock slew reads 55 ps or more at SS from
BUFx16f. It repairs setup at 20 ps of margin, since run 11 lost 38 ps between this step and the
routed layout. The floorplan hook (``flow/exuma_rsd/pdn_post.tcl``) no longer makes the M6
obstruction.

Global route
------------

No overflow, 14.08% of the resources used. The hook's readings, late, against the FIFO gates'
target of 673.5 ps (20 ps after the other lines', so that the chain's inputs into beat A keep
their setup)::

    grt_post: launch FIFO clock slew up to 70.5 ps, 10 leaf drivers made BUFx16f_ASAP7_75t_SL
    grt_post: u_launch_fifo.g_store\[0\].u_gate.u_icg registers at 616.4 ps, target 673.5 ps
    grt_post: u_launch_fifo.u_beat_a_gate.u_icg registers at 607.7 ps, target 673.5 ps
    grt_post: u_launch_fifo.u_beat_b_gate.u_icg registers at 672.7 ps, target 673.5 ps
    grt_post: round 0, 10 pads added, 0 taken out
    ...
    grt_post: u_launch_fifo.g_store\[0\].u_gate.u_icg registers at 669.2 ps, target 673.5 ps
    grt_post: u_launch_fifo.g_store\[1\].u_gate.u_icg registers at 674.8 ps, target 673.5 ps
    grt_post: u_launch_fifo.u_beat_a_gate.u_icg registers at 663.3 ps, target 673.5 ps
    grt_post: u_launch_fifo.u_beat_b_gate.u_icg registers at 671.1 ps, target 673.5 ps
    [INFO RSZ-0046] Found 83 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    worst slack max 21.06
    worst slack min 7.40

This clock tree had put beat B's gate latest, not beat A's, and the gates came 65 ps apart; the
hook brought them within 11.5 ps. Run 11 had inserted 1,213 hold buffers at this step, with the
fill inputs left at -17.44 ps.

Detailed route
--------------

25 rounds in 1 h 3 min at 16.9 GB, from 11,631 violations to 38::

    11631 4547 3883 952 690 440 351 320 249 223 131 78 73 60 59 59 56 88 58 55 45 40 40 38 38

35 lie in LAUNCH along the east edges of banks 2 and 3 (21 shorts, 7 metal spacings and 7
end-of-line spacings, chain wires on M2 to M6 against the banks' shapes and against each other),
and 3 at the lookup's east edge, where ``bank_in_entry[58]`` meets ``u_lookup`` on M5 and M6.

The flow's final report on its own extraction reads setup -22.05 ps at SS (TNS -147.5 ps), on the
launch FIFO's store count through the buffered load select to beat B::

    u_launch_fifo.store_count[1]$_SDFF_PP0_/QN  727.98
    _11806_/Y (NAND2x2)                         795.00
    place35627 ... place35617, 10 buffers of 32 loads each along LAUNCH   1494.86
    u_launch_fifo.beat_b[10]$_DFF_P_/D          1690.24
    slack (VIOLATED)                             -22.05

The placement's repair built the select as a chain of buffers, each driving 32 registers' multiplexers and the
next buffer, along the 300 um of the FIFO. The global route read these paths at least 43 ps faster than the
routed layout, past the 20 ps of margin. The select of beat A was given 18 copies by RTL change 3; the
load select of beat B has none.

.. image:: exuma_rsd_route_12.png
   :width: 450

Sign-off items on this layout
-----------------------------

``signoff run signoff/exuma_rsd.toml --only clocks,slack,electrical,routing,lvs,levels`` with an
output folder of its own, before the whole run, to set the pending list:

==========  ====================================  ====================================
Check       Run 11 (whole run 16)                 Run 12
==========  ====================================  ====================================
clocks      failed: port skew 87.7 ps, clock      passed: port skew 55.4 ps at SS
            slew 60.9 ps at TT                    (beat B's ``[510]`` at 632.8 ps against
                                                  the mean 577.3 ps), clock slew 53.7 ps
levels      open: the lookup's GDS of attempt 2   passed
slack       setup -21.7 ps (53), hold -3.6 ps at  setup -22.1 ps (18), hold -1.4 ps at FF
            FF inside the FIFO (8)                at ``fill_data[75]`` and ``[92]``
electrical  32 slew pins at SS, 7 at TT, 2 at FF  16 slew pins at SS (365.3 ps), none at
                                                  TT or FF
routing     71 router violations                  38
lvs         6 shorts                              4 shorts
==========  ====================================  ====================================

The clocks and levels rows came out of the pending list, and the others took these figures. The
whole run on this layout is run *Whole sign-off run 18*.
