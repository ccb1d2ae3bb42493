Top level, tenth routing run (trial)
====================================

A trial of the top on a copy of the views of run *Top level, ninth routing run* (the
partitions' second closure round), in a build folder of its own at 6 threads, to judge a fix for
the global route overflow of run 9 at the corner of X and Hm.

Cause
-----

The 112 gcells over in run 9 lay in the first 3 um of Hm east of X (x = 92.9 to 95.8 um, y = 165
to 178 um), horizontal congestion on M2 and M4, where the feeds of banks 2 and 3
(``bank_in_entry[511:256]`` and their programs) enter the channel. The placement had put about
510 cells into the first 20 um of Hm. Traced back through up to four levels of logic, 236 of them
read ``u_lookup/slot_valid`` and 213 ``u_lookup/slot_bank``: the crossbar's scheduler, placed
beside the lookup's slot pins, whose local nets and the slot nets leading to it crossed the feeds'
entry. In run 8 the same floorplan had ended its global route without overflow, so the margin
was small and the timing arcs of the new views were enough to tip it.

Fix
---

The floorplan's row script (``flow/exuma_rsd/rows.tcl``) cuts the rows of Hm's first 30 um, so
no cell stands where the feeds enter and the scheduler stays in X::

    [INFO FLW-0953] Hm entry: no rows for 30.0 um east of x = 92.496 um.

A placement blockage over the same area was tried first, and the detailed placement stopped on
the tap cells that the blockage covered::

    [WARNING DPL-0004] Placed in rows check failed (21).
    [ERROR DPL-0033] detailed placement checks failed.

Results
-------

=====================================  ======================  ======================  ======================
Figure                                 Run 8                   Run 9                   Trial
=====================================  ======================  ======================  ======================
cells in Hm, x = 92.5 to 122 um        not counted             about 600               0
global route overflow                  0                       204 after 30 rounds     0 after 3 rounds
global route usage                     13.93%                  14.22%                  13.88%
setup after the hook's repair          -0.52 ps                not reached             +18.86 ps
detailed route violations, 15th round  54                      not reached             80
=====================================  ======================  ======================  ======================

The detailed route was stopped by hand after its 16th round (80 violations), to free the cores
for the lookup's third closure round and the top's own run on the final views. Every violation
of the 15th round's report lies in LAUNCH, along the east edges of banks 2 and 3: 65 shorts, 12
metal spacings and 3 end-of-line items, most of them chain wires on M4 to M6 against the banks'
own shapes or against the M6 obstruction that the floorplan hook keeps 0.4 um off those edges::

    14 Short M6  u_bank2 or u_bank3 against chain_2_data or chain_3_data
    14 Short M5  u_bank2 or u_bank3 against chain_2_data or chain_3_data
     8 Short M6  obstruction against chain_2_data or chain_3_data

Run 8's last 37 had been 22 against the banks on M6 and 8 against M3 supply stacks beside the
banks' edges. The stacks are gone, but the M6 obstruction gives the router no room that it takes,
so it is no fix for the M6 items.
