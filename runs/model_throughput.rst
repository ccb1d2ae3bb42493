Reference model throughput
==========================

The cycle model in ``model/`` runs the whole block with every macro's single port and every
registered loop across a partition boundary. It also computes the entries and headers of the
interface specification and checks them on every launched beat, so each run below is also a
scoreboard run (every ray launched exactly once, with its entry, program, bank, mask and beat
order, and no ray of a port passing an older ray of the same program). Every 16 cycles it checks
that each bank's free, binned and queued chunks add up to 128. With ``--dump FILE`` it writes
every launched beat (cycle, header and data in hex), which gives expected results for a stimulus.

The model has the following structure, which the RTL must not lengthen without a new run:

=====================  ===========================================================================
Unit                   Registers and rules
=====================  ===========================================================================
lookup lane            hit register (with one skid place), product, sum, request (group
                       arbitration, two reads a group, losers retry in order, round robin), SRAM
                       output, entry register, lane buffer of 8 slots. A request needs a slot
                       reserved: occupied slots plus the SRAM output and entry stages below 8. A
                       slot counts as free once the lane's output register has shown its entry,
                       two cycles after the grant clears it.
crossbar (top)         ``slot_valid`` and ``slot_bank`` matched as the lookup drives them, wavefront
                       match over the lane-by-bank requests (first diagonal moves every cycle,
                       direction turns every four cycles), oldest visible slot of the granted bank,
                       grant register, mask until seen empty, crossbar output register. 8 credits
                       a bank, a returned credit usable two cycles after ``bank_in_credit``.
sort bank              input register, 8-place input buffer, one-cycle bin stage (32 bins, 128
                       chunks), a two-entry write queue per macro whose room is judged from the
                       registered count, output buffer of OUT_BEATS beats filled entry by entry,
                       registered ``take``, ``bank_in_ready``, ``wave_request``.
launch (top)           arbiter on captured ``wave_request``, registered ``take``, launch FIFO
                       with room for every beat in flight, FIFO head on the port.
=====================  ===========================================================================

A read wins its macro over a write when its beat is one of the two nearest the head of the
output buffer, because a read lands in its place two cycles later. Other reads yield to writes,
and a read never passes the pending write of its own entry. A bank raises ``wave_request`` when
the head wave's first two beats are complete and all its writes are done, and lowers it for at
least the cycle after the first registered ``take``, so the arbiter masks a granted bank until it
sees the request low.

In the sustained workload, record ``r`` runs program ``(13 * (r mod 32) + 5) mod 32``, so every
program owns 32 records spread over the table and its four groups, and each bank gets exactly
eight programs. Hits use uniformly random in-range indices at full rate on all four ports, and
``launch_ready`` stays high. The table is filled through the fill port in the first 256 cycles.
Figures are taken over cycles 4,000 to 20,000, and one run takes about 3 s.

Commands
--------

You can repeat every figure below from the repository root::

   python3 model/rsd_model.py --workload sustained --cycles 20000 --seed 1
   python3 model/rsd_model.py --workload sustained --seed S --out-beats N      # S = 1..5, N = 2..4
   python3 model/rsd_model.py --workload one_bank --out-beats N
   python3 model/rsd_model.py --workload sustained --out-beats N --read-lead 1
   python3 model/rsd_model.py --workload sustained --lane-slots 4
   python3 model/rsd_model.py --workload own_bank --credits C                  # C = 6..8
   python3 model/rsd_model.py --workload own_bank --fifo-beats 3
   python3 model/rsd_model.py --workload sustained --write-depth 1
   python3 model/rsd_model.py --workload sustained --slot-release output
   python3 model/rsd_model.py --workload sustained --matching offer
   python3 model/rsd_model.py --workload sustained --arbiter-register --slot-release output \
       --matching offer --slot-view direct --seed S                           # S = 1..3
   python3 model/rsd_model.py --workload sustained --matching greedy --slot-view registered \
       --slot-release clear                                                   # earlier model

Figures under *Settled parameters* and *Other results* come from the earlier model, so repeat
them with ``--matching greedy --slot-view registered --slot-release clear`` added.

The other patterns are ``own_bank`` (each lane to its own bank and table group), ``one_bank``,
``stream`` (one lane writes one program into bank 0 every cycle), ``random_ready`` (70%
``launch_ready``), ``aged`` (bursts of 1 to 4 and 17 to 20 rays with an age limit of 64) and
``bin_miss`` (33 programs of bank 0 in rotation, aging off).

Sustained workload
------------------

With the parameters settled below, the model gives 3.30 launched rays per cycle::

   FIGURE launch_rays_per_cycle 3.296
   FIGURE accepted_hits_per_cycle 3.295
   FIGURE loss_lookup_conflict 0.139
   FIGURE loss_lane_buffer_full 0.566
   FIGURE bank_stall_write 0.0038
   FIGURE idle_cycles_inside_waves 0
   FIGURE min_hit_to_bin_cycles 12

Seeds 1 to 5 give 3.287 to 3.297, just under the 3.3 that the plan asks of the model before the
RTL is frozen. Only full waves are launched, no bank ever drops ``bank_in_ready`` (at least 96
chunks stay free), and a launch queue holds at most 5 waves.

==================================  ===================  ======================
Loss                                Plan budget          Model (rays a cycle)
==================================  ===================  ======================
table group conflicts               5% (0.20)            0.139
crossbar matching, lane buffers     3% (0.12)            0.566
bank stalls                         3% (0.12)            under 0.02
partial beats                       4% (0.16)            0
launched                            3.4                  3.30
==================================  ===================  ======================

The crossbar loss is nearly five times its budget. The workload loads every bank at exactly its
rate of one entry a cycle, so a lane whose visible slots all wait on banks that other lanes took
in that cycle gets no grant. A slot is held at least three cycles by the registered loop, and two
more are reserved for reads in flight, so only three slots of a lane absorb that contention. The
partial-beat budget is not used, which keeps the total near 3.3.

Crossbar match
--------------

The RTL crossbar matches lanes to banks along the diagonals of the 4x4 request matrix. Cells of one
diagonal share no lane and no bank, so each diagonal grants all its open requests at once, and four
diagonals in a row give a maximal match in one cycle. The first diagonal moves on every cycle, and
the diagonals turn the other way every four cycles, so any two lanes that want one bank win it
equally often. The model now uses the same order (``--matching wavefront``, the default), and its
slot loop follows the RTL in two more points. The crossbar matches on ``slot_valid`` and
``slot_bank`` as the lookup drives them, with no capture register, and the lane frees a slot's
reservation only when its output register has shown the entry, one cycle later than before. The
two changes cancel in the loop, so the figure moves with the match alone (seed 1):

======================================================================  =========  ==========
Model                                                                   Sustained  Hit to bin
======================================================================  =========  ==========
earlier model: greedy match, captured slots, release after the clear    3.380      13
wavefront match                                                         3.301      13
wavefront match, no capture register                                    3.379      12
wavefront match, no capture, release when the output shows it (now)     3.296      12
======================================================================  =========  ==========

The wavefront match loses 0.08 rays a cycle against the greedy match, in which each lane in turn
took its oldest visible slot. The other workloads give ``own_bank`` 3.998, ``one_bank`` 0.988,
``stream`` 1.000 and ``random_ready`` 2.767, with no idle cycle inside a wave and no check error.
Releasing the reservation in the cycle after the clear, as the earlier model did
(``--slot-release clear``), would bring the sustained figure back to 3.379.

Lane priority of each bank
--------------------------

The scheduler now gives each bank a lane priority of its own and lets the banks choose one after
another (*Exuma-RSD design plan*, section Crossbar). The model follows it as ``--matching lead``,
now the default, with the hold of a lane to the bank of a slot that has waited 16 cycles. On seed
1 and 20,000 cycles:

==============================  ==========  ==========
Workload                        wavefront   lead
==============================  ==========  ==========
``sustained``                   3.379       3.451
``sustained``, ECO revision     3.379       3.451
``own_bank``                    3.998       3.998
``one_bank``                    0.988       0.989
``stream``                      1.000       1.000
``random_ready``                2.767       2.814
==============================  ==========  ==========

Hit to bin stays 12 cycles at least, and no run has a check error.

Settled parameters
------------------

================================  ==========  ===========  ===========  =======================
Parameter                         Value       Sustained    Directed     Sustained idle or late
================================  ==========  ===========  ===========  =======================
OUT_BEATS                         2           3.15-3.18    0.898 (1)    0
                                  3           3.31-3.33    0.966 (1)    0
                                  **4**       3.36-3.39    0.990 (1)    0
OUT_BEATS, head read only wins    3           3.381        0.991 (1)    6,357 late beats
                                  4           3.394        0.996 (1)    1,574 late beats
lane slots                        4           2.393        2.669 (2)    0
                                  **8**       3.380        3.998 (2)    0
credits a bank                    6           2.753        3.000 (2)    0
                                  7           3.114        3.498 (2)    0
                                  **8**       3.380        3.998 (2)    0
launch FIFO beats                 3           2.993        2.999 (2)    3,499 idle cycles
                                  **4**       3.380        3.998 (2)    0
================================  ==========  ===========  ===========  =======================

All figures are launched rays a cycle. Directed runs: (1) ``one_bank``, a bank written every
cycle, limit 1.0; (2) ``own_bank``, limit 4.0, which accepts 4.000 hits a cycle with the bold
values. The sustained range for OUT_BEATS is over seeds 1 to 5, the other rows use seed 1. The bin-stage write stalls fall
from 6.9% of bank cycles at two beats to 2.0% at three and 0.44% at four.

OUT_BEATS is 4. With the read rule above, no wave has an idle cycle at any depth from two beats,
in the sustained, ``stream``, ``one_bank`` and ``random_ready`` runs. The depth instead sets how
often writes lose their macro. Two beats put the sustained figure under 3.3, and three beats
leave 0.03 of margin. If only the read of the beat at the head of the buffer wins, which is one
reading of the port rule, beats are late at every depth up to four, so the rule must cover the
two beats nearest the head.

Eight lane slots are needed. Four slots cannot cover the loop even without contention, and
``own_bank`` stops at 2.67.

Eight credits suffice, with no margin. The credit loop is eight cycles: the grant decision,
grant register, lookup output register, crossbar output register, bank input register, bin stage
on the buffer head, ``bank_in_credit`` register and its capture at the top. Any register added to
that loop needs a ninth credit and a ninth input place.

The launch FIFO needs four beats. With a registered ``take`` two beats are always in flight, and
the beat that leaves in the current cycle is still counted, so a three-beat FIFO carries three
beats in every four cycles and leaves an idle cycle inside most waves.

Other results
-------------

The figure depends most on the lane's slot loop, the crossbar match and the bank's write path,
which the plan leaves partly open. Each row changes one thing in the earlier model (seed 1):

==================================================================  =========  ==========
Variant (option)                                                    Sustained  Hit to bin
==================================================================  =========  ==========
earlier model                                                       3.380      13
slot free in the cycle of its grant (``--slot-release grant``)      3.464      13
slot free a cycle after it is cleared (``--slot-release output``)   3.273      13
register between group arbiter and macros (``--arbiter-register``)  3.272      14
both of the last two                                                3.126      14
match on ``slot_valid`` without capture (``--slot-view direct``)    3.455      12
single pass, banks offer and lanes accept (``--matching offer``)    2.961      13
maximum lane-to-bank match (``--matching maximum``)                 3.510      13
arbiter register, later release, offer match, no capture            2.896      13
one write register per macro (``--write-depth 1``)                  2.923      13
==================================================================  =========  ==========

Each cycle added between a table grant and the release of its slot costs about 0.11 rays a
cycle. The greedy match lets each lane in turn, from a rotating first lane, take its oldest
visible slot whose bank is still open. A single pass in which banks offer and lanes accept loses
0.42 against it. Together with the arbiter register, the later release and the match on
uncaptured ``slot_valid``, it brings the figure under the 3.0 that the RTL must reach (2.87 to
2.90 over seeds 1 to 3). The plan says only that the write waits a
cycle: one write register per macro, with the bin stage waiting while the register of its macro
holds a write at the start of the cycle, also gives 0.80 on ``one_bank``, against 0.99 with two.

In the earlier model the shortest time from a hit's acceptance to its bin stage was 13 cycles, one
more than the requirement's 12. The plan's count has no cycle for the register that captures
``slot_valid`` at the top, and the RTL has none, so the model now gives 12. Letting the bin stage
take an entry from the bank input register when the buffer is empty would remove one more cycle
and also give the credit loop one cycle of margin.

The model reads the watermark rule as one eviction each time the free chunks fall below
WATERMARK, because an eviction in every cycle below it would empty all bins before the first
evicted wave returns its chunks. With ``random_ready`` a bank's launch queue reaches 30 waves,
and a queue of 8 waves gives the same figure (2.807 against 2.802, ``--launch-queue 8``).

Not checked
-----------

The model does not cover fills during traffic, resets, the AHB-Lite registers, counters or
configuration changes. It says nothing about logic depth: the wavefront match over four diagonals
in one cycle and the bin stage are assumed to close at 850 MHz. All figures come from seeds 1 to 5
of the workload.
