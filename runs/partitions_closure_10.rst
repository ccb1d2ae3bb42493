Partition closure 10: both base layouts built again from an empty build folder
===============================================================================

The build folder was empty, so both partitions were built from their committed sources with
``make closure2-rsd_bank`` (6 threads) and ``make closure3-rsd_lookup`` (8 threads) side by side.
Neither partition's RTL, constraints nor flow scripts differ from those of run *Bank route 5* and
run *Partition closure 9*. Each make was stopped by a watcher once its base layout's sign-off
parasitics were written and its first closure round's route stage began, and the bank's first
closure round was then started alone (``make closure-rsd_bank``).

Both base layouts repeat the earlier ones to the digit, as the pinned thread counts should give:

=====================================  ==========================  ==========================
Figure                                 bank (route 5 before)       lookup (route 7 before)
=====================================  ==========================  ==========================
setup, flow's final report             -9.66 ps (TNS -65.09 ps)    -20.04 ps (TNS -117.27 ps)
hold, flow's final report              +1.60 ps                    -0.96 ps
router violations by round             17,978, 3,198, 2,658, 77,   22,418, 4,867, 4,148, 661,
                                       18, 16, 16, 0               186, 99, 14, 10, 10, 0
detailed route                         1 h 48 min, peak 28.6 GB    1 h 43 min, peak 19.1 GB
=====================================  ==========================  ==========================

The machine's memory in use peaked at 38.5 GB of 47 GB, with both detailed routes running. The
bank's route took 1 h 48 min here against 3 h 1 min in run *Bank route 5*, with the same router
rounds. Both sets of base parasitics were written by the
sign-off command (``signoff run --only parasitics -D layout=base``), for the closure rounds.

.. image:: partitions_closure_10.png
   :alt: The lookup's base layout: SRAMs grey, cells green and blue, pins red

The bank's first closure round read those parasitics and repaired them as follows::

    closure: timing before repair (76 s)
    worst slack max -14.72
    worst slack min -0.82
    closure: timing after repair (146 s)
    worst slack max 10.03
    worst slack min 3.09
    closure: cells added 67, removed 0, swapped in place 141, resized 1, moved 240, rewired 299 (151 s)
    closure: destroyed the wires of 490 nets, 557 nets touched (152 s)

Not run
-------

The lookup's three closure rounds, the bank's second round, and every later stage (the top, the
ECOs, the hand-off views and the whole sign-off runs).
