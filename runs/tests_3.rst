Testbench, third round: misses that find no free bin
====================================================

This round adds the tests that go with the bin stage's allocation order (commit ``06e92bd``): a
miss that finds no free bin now evicts the oldest bin in the cycle in which it reaches the bin
stage, where the pipelined search of the ages before it made the miss wait for up to four cycles
after the last launch. Every run below is on the RTL of commit ``06e92bd``, except the runs on the
bin stage of commit ``9aa483b`` that show the new tests failing.

New tests
---------

=================================  ==============================================================
Run                                What it checks
=================================  ==============================================================
bank ``+test=evictions``           every entry's ``bank_in_credit`` cycle and every wave's
                                   program, ray count, reason and age, for two misses on
                                   consecutive cycles after a long idle, a miss followed by its
                                   own program and a hit, 24 single misses, and a back-to-back
                                   burst of seven whose age order differs from the bin numbers;
                                   the ECO revision's bench expects one cycle more for each miss
bank ``+test=misses``              each miss of a burst evicts the oldest bin, with no exception
top ``+test=bins``                 each bank's entries replayed against its waves: a full bin
                                   launches before the next entry, a reason-3 wave is the oldest
                                   bin by allocation order, a chunk eviction needs more than
                                   128 - WATERMARK chunks in bins and takes the fullest bin by the
                                   counts of three cycles before; bins reused out of number order
                                   then misses back to back and after quiet cycles; a miss meeting
                                   a chunk eviction that stops being wanted (WATERMARK 48); random
                                   bursts at WATERMARK 100 (72 chunk and 47 miss evictions)
=================================  ==============================================================

A ``[[fault]]`` of ``signoff/rsd_bank.toml`` (``tests/faults/oldest_search_waits.patch``) puts the
pipelined search back and requires ``+test=evictions`` to fail. The faults check passes with it
and with the earlier fault.

On the bin stage of ``9aa483b`` the bank's bench fails::

    frozen, +test=evictions (6 failed checks)
    BENCH FAIL cycle 228: two misses in consecutive cycles: entry 25 (program 0e01, sent in cycle 183) returned bank_in_credit in cycle 188, expected 185
    BENCH FAIL cycle 1280: misses with no free bin: wave of program 0e00, 1 rays, reason 3, age 4, expected program 0d01, 1 rays, reason 3, age 165 (decided in cycle 184); 25 later waves not compared
    frozen, +test=misses (20 failed checks)
    BENCH FAIL cycle 409: miss 1 evicted program 0a18 at age 4, the oldest bin is program 0a01
    ECO, +test=evictions (9 failed checks)
    BENCH FAIL cycle 230: two misses in consecutive cycles: entry 25 (program 0e01, sent in cycle 183) returned bank_in_credit in cycle 190, expected 187
    BENCH FAIL cycle 1906: a burst of seven misses: entry 86 (program 1007, sent in cycle 1834) returned bank_in_credit in cycle 1841, expected 1838

Mutants
-------

The bank's mutant check (``signoff run signoff/rsd_bank.toml --only lock,design,bench,coverage,mutants
-j 2``) draws new mutants once the RTL changes. On the new RTL with the earlier testbench it passed
with 80.0% of the main draw and 80.0% in control, by the top-level bench alone. With this round's
tests::

    PASS  mutants      2 of 2 items passed, 687 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

============================================  ============  ===========
Mutant                                        Before        After
============================================  ============  ===========
1, ``rsd_bank_age_order.sv:51``, one term     survived      caught
of bin 5's pick stuck at 1
109 (control), ``rsd_bank_bins.sv:248``,      survived      caught
``miss_evicts`` stuck at 0 in ``miss_waits``
9, ``rsd_bank_launch_queue.sv:79``            survived      survived
20, ``rsd_bank_reader.sv:224``                survived      survived
24, ``rsd_bank_bins.sv:335``                  survived      survived
============================================  ============  ===========

Three survive:

- 9 leaves the launch queue's ``waiting`` without its count. It only feeds the eviction on
  ``bank_in_ready`` low, and only differs in the cycle in which an idle reader loads a wave that
  has just entered an empty queue. With ``bank_in_ready`` low then, at most about two chunks are
  free and the one launched wave holds at most four, so the bins would hold at least 122 chunks
  (121 in the ECO revision), while 24 bins hold at most 96. The mutant is equivalent at 24 bins,
  as *Exuma-RSD design plan*, section Launch conditions, says of the rule.
- 24 makes every bin count as settled for a chunk eviction in the cycle after its choice. The
  choice already requires the named bin open, not full, at least three cycles old and not
  launching, so one cycle later its age is at least four and the compare is true anyway. This is
  an argument, not a proof: a bounded SymbiYosys check from reset to depth 6 found no difference,
  k-induction failed on states that reset cannot reach, and abc pdr had not converged after about
  10 minutes.
- 20 moves one constant of the reader's ``chunk_written`` from chunk place 3 to place 2, so for
  waves of 13 to 16 rays with their fourth beat unread a write of another bin to the stale chunk
  number can hold ``wave_request`` low for a cycle. Nothing is lost or reordered. In a debug build
  only ``+test=full_rate`` showed it, with 10 of about 1,078 waves late by one or two cycles, and
  the specification gives no launch latency at the top, so the top-level bench cannot tell. The
  bank's boundary does give when ``wave_request`` rises, so an exact check in the bank's own bench
  could catch it; none was written, and the mutant check counts only the top-level bench.

The bins run grew from 17.8 to 23 us of simulated time. The top's bench
(``signoff run signoff/exuma_rsd.toml --only lock,design,bench``) passes its twelve runs, and the ECO
revision's bench, built from a copy with the four patches applied, passes its twelve runs. Gate-level
simulation of the new tests and the mutant check of the ECO revision were not run in this round.
