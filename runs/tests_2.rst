Testbench, second round
=======================

This round adds a bench of the sort bank at its own ports, answers the mutants that survived the
top-level bench at every level, makes the core reset checks exact to the edge and adds launch-port
cases for the launch FIFO of RTL change 2. Every run below is on the RTL of commit ``77101eb``
(RTL change 2), which no later commit of the round changes. The runs before the round used the
testbench as committed at ``e0d3d13``, and those after it the testbench at ``804210b``.

New tests
---------

The bank's bench (``tb/rsd_bank_tb.sv``) drives ``rsd_bank`` as the top would: entries against
eight credits, nothing while ``bank_in_ready`` is low except where a test sends an entry that the
top granted before it saw the fall, and ``take`` for one whole wave at a time from a registered
``wave_request``. ``chain_w_*`` is tied low. Every beat on ``chain_out_*`` is checked against the
rays sent for its program, and ``chain_out_*`` must be zero in every cycle without a ``take``. It
runs with the bank's coverage and mutants as an extra bench of ``signoff/rsd_bank.toml``, in 1.3 s
for its five runs.

=================================  ==============================================================
Run                                What it checks
=================================  ==============================================================
bank ``+test=hazard``              592 cases of review DR-15: a full wave streams while the rays of
                                   other bins at one macro and then a short wave's last rays are
                                   written behind its last reads, and the short wave ages out so
                                   that it is read right behind the full one; every ray's data
bank ``+test=chunks``              ``bank_in_ready`` against the exact count of free chunks after
                                   every chunk from 24 free down to one, with four one-beat waves
                                   in the output buffer and eight full waves held; a late entry
                                   takes the last chunk and a late miss waits; then the same after
                                   chunks were returned from the middle of the pool (four patterns)
bank ``+test=misses``              bursts of 1 to 6 misses into 24 taken bins: each evicts the
                                   oldest bin, or a bin that an earlier miss of the burst allocated
                                   four cycles before, with age 4, as the design plan now states
                                   for this revision
bank ``+test=bins``                every wave predicted from the entries alone: misses one at a time
                                   and bins filled to 32 rays between them, ``take`` at random
bank ``+test=age``                 a lone ray launches with reason aged at ``AGE_LIMIT`` to
                                   ``AGE_LIMIT`` + 2, and 24 bins held 32,967 cycles leave with age
                                   32,767
``+test=full_rate``                each group's priority after two lanes and then three (every
                                   group), and four hits a cycle for port p sent to bank p + 1,
                                   p + 2 and p + 3
``+test=stream``                   a bank written in every cycle takes at least 0.97 entries a
                                   cycle, from the plan's 3% budget for bank stalls; each port sent
                                   to the three banks other than its own number
``+test=bins``                     every bank run down to one free chunk with the launch port held,
                                   and no entry may wait for a chunk (``CNT_CHUNK_WAIT``)
``+test=launch_stall``             four beats in the first four cycles after a 200-cycle stall, and
                                   ``launch_ready`` dropped once in each wave at each beat in turn
                                   for one to six cycles (220 waves)
``+test=resets``                   a core reset in the second beat of a full wave: the beats at E1
                                   and E2 are taken and no later one (review DR-29)
=================================  ==============================================================

At a core reset the bench now sees ``hit_ready``, ``fill_ready`` and ``launch_valid`` low at E3
and every later edge of the reset (the registers are low from E2, and transfers at E1 and E2 may
be taken, as the interface's Reset section now says), the readies low at E1 to E5 after the rise
and all high at E6, ``fill_ready`` high at every edge from then on, and ``launch_valid`` low until
a hit taken since the reset could have reached its bin. The earlier check of the readies 16
cycles after the rise is gone.

The interface's section *Where requests meet* now gives the table group priority: lane 0 after a
core reset, moved past the second lane served only in a cycle with a loser. The RTL and the
reference model already did so, so the model is unchanged.

Review DR-15 fault
------------------

``tests/faults/read_passes_write.patch`` drops ``~hazard`` from the reader's permit, so a read can
pass a queued write to its own macro and row. Applied by hand to a copy of ``804210b`` and run
alone, the bank's ``+test=hazard`` fails 21 checks; its first line shows the stale word of an
earlier ray in the row::

    BENCH FAIL cycle 10096: ray 1 of program 0287 is 44afa1f0991bf7e7f6f25754000007b0, expected aa04218a39532857f4f01fd9000007d6

The fault is registered in ``signoff/rsd_bank.toml``. A failing run of an extra bench stops the
coverage and mutants checks with an error, which the faults check does not take as a catch
("no item of coverage went from pass to fail"), so the entry builds the bank's bench on the
patched copy and runs ``+test=hazard`` itself. ``signoff run signoff/rsd_bank.toml --only faults
-j 3`` (run ``rsd_bank.tb2faults``) gave::

    PASS  faults       1 of 1 items passed, 70 s
    read_passes_write: the command exited with 1 and printed 'BENCH FAIL'

Mutants
-------

``signoff run signoff/NAME.toml --only mutants -j 3`` before the round, and
``--only lock,design,bench,coverage,mutants -j 3`` after it (runs ``NAME.tbmut`` and
``NAME.tb2``). Every check of the runs after the round passed.

==========  ===========================  ===========================  ===========================
Level       Before: all, control         After: all, control          Coverage after
==========  ===========================  ===========================  ===========================
exuma_rsd   28 of 30, 19 of 20           30 of 30, 19 of 20           lines 830 of 834, branches
                                                                      313 of 316
rsd_lookup  30 of 30, 19 of 20           30 of 30, 20 of 20           lines 166 of 166, branches
                                                                      51 of 51
rsd_bank    27 of 30, 16 of 20           28 of 30, 20 of 20           lines 369 of 369, branches
                                                                      160 of 160
==========  ===========================  ===========================  ===========================

Survivors before the round, and what became of them:

- Bank, the reader's hazard on macro 3's first write place, and the age count's saturation in two
  bins: caught by the bank's ``+test=hazard`` and ``+test=age``.
- Bank, the free-chunk search (``prefix[849]``, the term of chunks 80 and 81 in the prefix of 83):
  it loses chunk 80 from the pool when chunks 80 or 81 are the lowest free ones, 82 and 83 are
  taken and a chunk above them on that branch of the search (84, 88 and so on) is free. The
  fragmented pool of ``+test=chunks`` makes that state, and the run to the last chunk then finds
  a miss waiting with two entries' credits out.
- Bank, the miss wait (``miss_waits``): caught by ``+test=misses``, where a miss with an unsettled
  candidate evicts a bin of the burst younger than four cycles.
- Top, bank 1's free-chunk count (``free_kept[6]``): ``bank_in_ready`` no longer falls below 64
  free chunks, so with the banks run down to one chunk the trickle of ``+test=bins`` waits for a
  chunk. A copy of the RTL with this change in every bank waited 236 bank cycles there.
- Top, the crossbar's match bit 95: in one of the eight priority orders it marks lane 3 busy after
  the cell of bank 3 even when lane 3 holds no entry for bank 3, so lane 3 loses its grant once in
  eight cycles. Ports sent to shifted banks catch it (3.875 hits a cycle in copies with the change
  in two of the possible orders).
- Lookup, the arbiter's pointer update (``group_lost``): the priority moved in a cycle without a
  loser. The sequence of the interface's new paragraph counts two conflicts there instead of one.

Survivors after the round:

- Bank, the launch queue's ``waiting`` flag without its count: it matters only while
  ``bank_in_ready`` is low with the reader idle and a wave queued, which needs at least 119 of the
  128 chunks in bins. At 24 bins they hold at most 96. A copy of the RTL with the change passed
  all five runs of the bank's bench.
- Bank, the constant in the reader's ``chunk_written`` test: for waves of 9 to 24 rays it misses
  a queued write of the fourth beat, so ``wave_request`` can rise before that write lands. The
  beat's read then waits at most two cycles for the write and still lands before its ``take``, so
  no port sees a difference. A copy with the change passed all five runs.
- Top, bank 3's reader on macro 2 with every read ahead of the queued writes (``grant``): reads
  that should yield (three beats ahead, or one or two ahead before the wave streams) win instead.
  That only delays writes, so it costs throughput. A copy with the change on macro 2 of every bank
  took 0.967 to 0.981 entries a cycle in ``+test=stream`` (0.973 in bank 3), where the design takes
  0.987 to 0.992, and a copy with it on all four macros took 0.925 to 0.949, which the new bound
  of 0.97 catches. No bound that the plan's 3% budget for bank stalls justifies separates the
  change on one macro from the design.

What failed or was not run
--------------------------

- The bank's bench as committed holds the frozen revision's rules: ``bank_in_ready`` low at one
  free chunk, and the younger eviction in a burst of misses. The ECO series patches it for ECO 1,
  and this round did not run that version. The top-level bench with this round's tests was run by
  hand on a copy patched with the four ECO patches, which apply without fuzz: all twelve runs
  passed.
- Gate-level simulation of the new tests was not run.
- No lookup-level bench was written. The lookup's survivor was answered at the top.
