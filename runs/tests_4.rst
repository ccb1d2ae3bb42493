Testbench, fourth round: one bank shared by four lanes
======================================================

The crossbar's scheduler rotated one priority order for all banks every cycle, whatever it
granted. With every lane asking for bank 0, its eight phases granted lanes 0, 3, 2, 1, 0, 1, 2
and 3, so a bank that opened only in some phases of that rotation served only the lanes of those
phases. *Exuma-RSD interface*, section Where requests meet, asks that lanes that want one bank win
it equally often. The scheduler now gives each bank a lane priority of its own, which moves past
the lane that the bank granted, and lets the banks choose one after another in an order that
rotates every cycle (*Exuma-RSD design plan*, section Crossbar). The other rotating priorities of
the block already move only with their own grants: the launch arbiter moves its pointer past the
bank whose wave it starts, and each table group of the lookup moves its pointer only when a lane
of that group lost.

New test
--------

``+test=fairness`` runs at the start of the top-level bench's ``stream`` run and can also run
alone. The sign-off command accepts at most twelve bench runs, and the bench has twelve.

After both resets the shader table holds 33 programs of bank 0, record ``i`` holding program
``i mod 33``, with ``CTRL`` 0 (aging off) and ``TABLE_BASE`` 0. Port ``p`` sends hits of index
``4k + p`` at full rate, so each port reads its own table group and every entry goes to bank 0.
With the lanes served in turn every entry misses and leaves as a one-ray wave, so the launch port
sets the rhythm in which bank 0 opens. Three phases each have 1,000 cycles of warm-up and a
4,000-cycle window: ``launch_ready`` high, high one cycle in 6, and high one cycle in 8. In each
window every port must take 0.25 +- 0.03 of bank 0's entries and no port may wait more than 64
cycles with ``hit_valid`` high and ``hit_ready`` low. The bench forces nothing inside the design,
since the sign-off command's design check refuses that.

Results
-------

Verilator with the sign-off command's flags, ``+test=fairness +period_ns=1.176``:

=========================  ===================================  ====================  ====================
Crossbar, revision         ``launch_ready`` high                one cycle in 6        one cycle in 8
=========================  ===================================  ====================  ====================
earlier, frozen            0.271 0.263 0.203 0.264, longest     0.132 0.379 0.114     0.076 0.924 0.000
                           wait 115 cycles                      0.374, wait 1,019     0.000, wait 4,000
earlier, ECO               0.300 0.307 0.096 0.298, wait 1,831  0.221 0.271 0.225     0.182 0.669 0.082
                                                                0.284, wait 131       0.067, wait 2,843
new, frozen                0.250 each, wait 15                  0.250 each, wait 23   0.250 each, wait 31
new, ECO                   0.250 0.251 0.250 0.250, wait 15     0.250 each, wait 23   0.250 each, wait 31
=========================  ===================================  ====================  ====================

On the earlier crossbar the test fails with 18 failed checks in the frozen revision and 16 in the
ECO revision, for example::

    BENCH FAIL 6319.236 ns: launch_ready high: port 2 won 494 of 2436 entries of bank 0 (share 0.203), expected 0.25 +- 0.03
    BENCH FAIL 18079.236 ns: launch_ready high one cycle in 8: port 2 won 0 of 541 entries of bank 0 (share 0.000), expected 0.25 +- 0.03
    BENCH FAIL 15731.940 ns: hit port 3 has waited 3000 cycles for hit_ready

Other banks busy
----------------

A review of the new scheduler (*Exuma-RSD design review*, DR-48) showed that a bank choosing
earlier in the cycle's order could take a lane in every cycle in which a later bank opened, so a
slot of that lane for the later bank waited for ever. A lane whose oldest slot has waited 16
cycles now asks only for that slot's bank in the cycles in which that bank is open. A second part
of ``+test=fairness`` covers it through the ports. Ports 0, 1 and 2 send to banks 2, 3 and 0 and
one hit in 32 to bank 1, port 3 sends every hit to bank 1, and every bank 1 entry misses, so bank
1 launches one-ray waves. ``launch_ready`` high one cycle in four then paces bank 1 alone, since
the other banks fill no bin. Each of the four phases of that rhythm has a 500-cycle window, in
which no bank 1 ray of ports 0 to 2 may have waited more than 64 cycles in its lane (judged from
the order in which the rays leave), ports 0 to 2 must each take a third +- 0.03 of their hits,
and no port may stall more than 64 cycles.

=========================  ==========================================  ====================
Scheduler, revision        longest lane wait of a bank 1 ray, phase     result
                           0 to 3 (cycles)
=========================  ==========================================  ====================
earlier, frozen            184, 138, 184, 138                          14 failed checks
earlier, ECO               190, 231, 270, 270                          17 failed checks
new, frozen                0 in every phase, longest stall 15          pass
new, ECO                   0 in every phase                            pass
=========================  ==========================================  ====================

::

    BENCH FAIL 19887.924 ns: bank 1 shared, launch_ready high in cycle 0 of every four: a ray of port 2 for bank 1 waited at least 184 cycles in its lane, limit 64

The earlier figures are those of git's scheduler of commit ``0318cf1`` with the rest of the RTL
of this round. With one hit in 16 to bank 1 instead of one in 32, the new scheduler also fails
this check: port 2 took 384 of 500 hits in phases 0 and 1, with waits of at least 70 cycles,
while port 3, which asks for bank 1 in every cycle, took its share of bank 1's turns. A held slot
is granted within four openings, 16 cycles at one opening in four after its 16 cycles of waiting,
so three lanes that each need bank 1 once in 16 cycles outrun that bound. The lanes then do not
win bank 1 strictly in turn. This is listed as a weakness and not tested.

A ``[[fault]]`` of ``signoff/exuma_rsd.toml`` (``tests/faults/xbar_turn_every_cycle.patch``) puts
the earlier scheduler and lanes back and requires ``+test=fairness`` to fail. Its command was run
by hand in a copy of the tree: it fails with the fault planted (35 failed checks) and passes
without it. The sign-off command's
faults check itself was not run in this round.

With the new scheduler the sustained workload gives 3.364 launched rays per cycle in the bench,
in both revisions, where the earlier one gave 3.309. The banks now choose one after another, so the scheduler's
longest path grew from 22 to 33 gates in a generic two-input mapping of the module alone (Yosys
``abc -g`` and ``ltp``, 3,537 and 3,627 cells). A trial of the top to placement (``make place-exuma_rsd
TOP_ABSTRACT_STAGE=3_place`` in a checkout of its own, on the partitions' placed views, with the
scheduler of this round and the bank's select copies) was timed in OpenSTA at SS
with placement parasitics and ideal clocks. The scheduler's worst endpoint was
``u_xbar.g_lane[3].u_lane.masked[4]`` at +81.6 ps, from ``bank_granted[3]`` through the credit
check and the banks' chain of choices (1,030.7 ps of arrival), with ``grant_slot`` at +99.1 ps and
``lead_lane`` at +101.3 ps. The placed lookup view gives ``slot_valid`` an arc unlike that of a
routed layout, so paths from the lookup's slots were not judged by this trial.

Bench, coverage and mutants
---------------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 3``, as CI runs it,
on the tree of this round with the bank output buffer's select copies (*Partition closure 8*)
applied as well:

=============  ==========  ==========  ============================  ====================================
Level          bench       coverage    mutants (all, control)        note
=============  ==========  ==========  ============================  ====================================
``exuma_rsd``  pass        pass        100% of 30, 95% of 20         survivor 101 (control) in the
                                                                     bank's reader grant, as before
``rsd_bank``   pass        pass        86.7%, 85.0%                  the three survivors of *Testbench,
                                                                     third round*
=============  ==========  ==========  ============================  ====================================

The ECO revision's bench was run on a patched copy with Verilator: its twelve runs pass. Its
mutant check and gate-level simulation of the new test were not run.
