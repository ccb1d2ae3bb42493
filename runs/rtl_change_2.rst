RTL change 2: one chain input a bank, launch FIFO with a registered select
==========================================================================

This change is made after the RTL freeze at ``091dcc6``. Its reasons come from the top's routing
records (*Top level, third routing run* and *Top level, fourth routing run*), its first placement
(*Top level, first placement*) and its first whole sign-off run (*Whole sign-off run 6:
exuma_rsd, the first of the top*). The RTL is commit ``77101eb`` and the model ``1123018``.

Reason
------

The fourth route's global router ended with 8,241 gcells over::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          3232229        561392           17.37%            15 / 21 / 8241

Of those, 3,541 lie over the banks, 2,581 at the corner of X and Hm and 961 in LAUNCH. Two causes
show in the layout.

Every bank had two chain inputs of 577 bits, ``chain_w_*`` on its west edge and ``chain_n_*`` on
its Hm-facing edge, and a copy of its chain output, ``chain_out_n_*``, on the Hm-facing edge. Only
three of the eight input groups carried data (both inputs of bank 2 and the west input of bank 3).
The top tied the other five, and its first placement holds 2,899 tie cells, which lie along the
banks' west and Hm edges. Those are the west edges of banks 0 and 1 at the corner of X and Hm and
the west half of Hm, where the feeds of the banks must pass.

The launch FIFO's 2,304 registers do not fit the rows of LAUNCH beside bank 2's chain pins. In the
third route the nets over bank 2 beside LAUNCH are ``chain_2_data``, between bank 2's east edge and
FIFO registers in the east end of Hm. The FIFO's output register was loaded through a clock gate
whose enable came from ``launch_ready``, and the sign-off run gives the top's worst setup path
there: -226.2 ps in func mode at SS, from ``launch_ready`` to the launch FIFO's output gate (56 of
7,915 endpoints), with -138.8 ps of output setup on ``launch_valid``.

Change
------

- ``rsd_bank`` and ``rsd_bank_outbuf`` lose ``chain_n_*`` and ``chain_out_n_*``. A bank ORs its
  own beat with ``chain_w_*`` alone onto ``chain_out_*``.
- ``exuma_rsd`` runs the chain from bank 0 to bank 2 and from bank 1 to bank 3 across V, with
  zeros on ``chain_w_*`` of banks 0 and 1. The FIFO's input is the OR of the ``chain_out_header``
  and ``chain_out_data`` of banks 2 and 3, one OR2 a bit in the top. The path from the granted
  bank's output register still passes at most two banks. The chain no longer crosses Hm, and two
  of the four input groups are tied.
- ``rsd_launch_fifo`` replaces its output register with two beat registers, A and B, and a
  registered select ``sel``. The port shows the selected register through a 2:1 select. A transfer
  clears the selected valid flag and inverts ``sel``. The loads read only the valid flags, ``sel``,
  the store count and ``beat_arriving``. A beat for an empty pair goes into the selected register,
  and otherwise into the empty one, from the store or straight from the chain when the store is
  empty. The store keeps two places, so the FIFO still holds four beats, and ``fifo_held`` counts
  A, B and the store. The arbiter's room rule is unchanged. The FIFO keeps its 2,304 data
  registers, but its input now comes from the east edges of both banks 2 and 3, so it can take the
  rows of LAUNCH beside both. No layout has shown that yet.
- The RTL checks in simulation that the store never overflows, that ``fifo_held`` changes by
  exactly the arriving beats less the transfers, and that the port never shows an empty register
  while the other holds a beat. Each check was seen to fail on a copy of the RTL with a fault
  planted: a room rule of five beats (``store_write_room``), an arriving beat dropped when both
  registers are full (``no_beat_lost``), and every load into A first (``selected_holds_oldest``).

Because a beat for an empty pair goes into the selected register, ``sel`` never points at an empty
register while the other holds a beat, so ``sel`` never has to turn without a transfer. The other
way, loading the register that the port does not show and turning ``sel`` to it without a
transfer, puts a beat that reaches an empty FIFO on the port one cycle later, and the arbiter then
waits once for room. A copy of the model with that rule gives 3.375 rays a cycle on the sustained
workload, with the arbiter waiting for room in 1.8% of cycles (``launch_room_wait`` 0.0181), against
3.379 and none.

Four beats sustain one beat a cycle. In steady state one beat is held, two are in flight and one
take is new, which is four.

Checks
------

The figures before come from the same commands on an export of ``e0d3d13``, whose RTL and model
are those of the head before the change. The lookup's own runs were made after the change only,
since none of its RTL changed.

=======================================================  =======================  =======================
Check                                                    Before                   After
=======================================================  =======================  =======================
``make model`` (sustained, seed 1)                       3.379 rays a cycle       3.379 rays a cycle
model, ``own_bank``, ``one_bank``, ``stream``            3.998, 0.988, 1.000      3.998, 0.988, 1.000
model, ``random_ready``, ``aged``, ``bin_miss``          2.793, 0.590, 0.973      2.793, 0.590, 0.973
model, sustained with a three-beat FIFO                  2.995, 3,497 idle        2.995, 3,497 idle
                                                         cycles in waves          cycles in waves
top bench, ``+test=workload``                            3.309 rays a cycle       3.309 rays a cycle
top bench runs                                           16 items pass            16 items pass
bank bench runs                                          15 items pass            15 items pass
lookup bench runs                                        not run                  15 items pass
top coverage, lines and branches                         99.263%, 98.701%         99.281%, 98.734%
bank coverage, lines and branches                        99.458%, 99.375%         99.458%, 99.375%
lookup coverage, lines and branches                      not run                  100%, 100%
top mutants, all and control                             28 of 30, 18 of 20       28 of 30, 19 of 20
bank mutants, all and control                            27 of 30, 16 of 20       27 of 30, 16 of 20
lookup mutants, all and control                          not run                  30 of 30, 19 of 20
FIFO flops, generic synthesis of ``rsd_launch_fifo``     2,318                    2,318
FIFO clock gates                                         4                        4
endpoints of ``launch_ready`` in that synthesis          7                        4
=======================================================  =======================  =======================

The model's launched beats with ``random_ready`` (``--dump``, 14,592 beats) are the same before and
after, cycle for cycle, so the change keeps every cycle at the port. The bench figures are the
same to the last digit for the same reason. The model with a three-beat FIFO (2.995) and the
bench, at 3.309 with no idle cycle inside a wave, show that four beats are the smallest FIFO that
carries one beat a cycle.

The endpoints of ``launch_ready`` were traced in a Yosys synthesis (``synth``, assertions ignored)
of the FIFO alone. Before the change they were the D inputs of ``launch_valid``, ``launched`` and
the two store count bits, the enables of the two read pointer bits and the latch of the output
register's clock gate. After it they are the D inputs of ``valid_a``, ``valid_b``, ``sel`` and
``launched``. Both versions have 2,304 data flops and 14 others. The 576-bit 2:1 select
after the registers is new, driven by the one flop ``sel``.

No mutant survives in the changed RTL. The top's draw took two mutants in the FIFO (the write
pointer's reset and ``launch_ready`` stuck at 1 in the transfer), and both were caught. Its three
survivors lie in the bank's chunk count, the bank's reader grant and the crossbar's match, where
the draw before the change also left survivors. The bank's seven survivors are those of the draw
before the change, at the same places. A second draw of the top (``--seed 2``, a review draw) took
two mutants in the changed RTL (a bit of the FIFO's load select and a bit of the top's chain OR)
and caught both. It caught 24 of 30 and 15 of 20 overall, under the bar of 26 of
30, with its survivors in the banks' bin, chunk, input and reader logic, the lookup's table
arbiter and the register block, none of which changed.

Not run
-------

The change has no layout yet: no synthesis in the flow, placement, route or sign-off timing of any
level, and no flat timing of the new chain. The gate-level simulation, equivalence and the
four-state check on netlists were not run. The four-state check on the RTL
(``scripts/four_state.sh``) passes, with ``launch_valid`` low after reset. The bank's pin script
and floorplan check already place and check one chain input. Its flow and sign-off constraints
still take ``chain_n_*`` into the chain inputs' group, which now matches no port, and the top's
floorplan still lines the launch pins up with bank 2's chain outputs alone, so both must follow
before the next layout run. The change has not had a design review.
