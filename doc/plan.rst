Exuma-RSD design plan
=====================

Exuma-RSD sorts ray hits by shader program and launches them as waves of up to 32 rays. Four
traversal units each offer one 160-bit hit a cycle. The lookup partition turns every hit into a
shader-table index, reads the program and the root-data pointer from a table of 1,024 records, and
builds a 128-bit ray entry. A crossbar at the top steers each entry by a hash of its program to one
of four sort banks. A bank gathers the entries of one program in a bin and launches the bin as a
wave, and an arbiter at the top merges the four banks onto one launch port at four rays a beat. The
block is designed in ASAP7 for 850 MHz at the SS corner (0.63 V, 100 C), and the die carries sixteen
of them, one per shader engine.

This document is the specification of the design, with its floorplan and clocking. What you see at
the ports, the registers and the partition boundaries is given in *Exuma-RSD interface* and is not
repeated here. Figures marked *estimate* rest on the fakeram macros, which have a typical timing
view only, or on placement with estimated wires and ideal clocks. Every figure names the run that
made it.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 12 12 12 20

   * - Level
     - Module
     - Instances
     - First estimate
     - Synthesized
     - Placed
     - Macros
   * - top
     - ``exuma_rsd``
     - 1
     - 11,000
     - 12,058
     - 16,281
     - none of its own
   * - lookup partition
     - ``rsd_lookup``
     - ``u_lookup``
     - 22,000
     - 33,460
     - 35,221
     - 8 x ``fakeram_256x64``
   * - sort bank partition
     - ``rsd_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000
     - 32,345
     - 33,347
     - 4 x ``fakeram_256x128`` each

Cell counts leave out macros, taps and end caps. The bank's synthesized and placed figures come
from its first placement (run *Sort bank partition, first placement*), and those of the lookup and
the top from their placements with the crossbar's multiplexer in the lookup (runs *rsd_lookup
route 4* and *Top level, fourth routing run*). They rest on estimated wires and ideal clocks,
so they are estimates, and the clock tree and hold repair will add to them.

``rsd_lookup`` and ``rsd_bank`` are hardened once each, and the bank's layout is placed four times.
The lookup holds the crossbar's entry storage as lane buffers (32 slots of 146 data bits with their
read multiplexers) and the crossbar's 4x4 multiplexer with its output registers. The top keeps the
scheduler, the four-beat launch FIFO and the register block.

``BINS``, the number of bins in a bank, may lie between 24 and 48, and it is 24, the lowest value
allowed. At that value the bank synthesizes to 32,345 cells, 7,677 of them flops, with a launch
queue of eight waves. At 32 bins with a launch queue of ``BINS`` waves it came to about 39,000
cells. The block places at about 185,000 cells (35,221 + 4 x 33,347 + 16,281), against the
requirement's estimate of about 113,000. One bin costs about 250 cells, so no value of ``BINS`` in
range comes near 113,000, and the planned sizes are corrected instead:

==========  ================  ====================  =========================
Level       Requirement       Planned, as built     Sign-off limit
==========  ================  ====================  =========================
top         11,000            about 16,500          22,000
lookup      22,000            about 35,500          44,000
bank        20,000 (x 4)      about 33,500 (x 4)    40,000
block       113,000           about 185,000
==========  ================  ====================  =========================

The excess has two causes. The units are register-heavy (9,291 flops in the lookup, most of them in
the lane buffer slots, 7,677 in a bank, in its output and input buffers, write queues, bin records
and launch queue, and 3,117 in the top, most of them in the launch FIFO). The ASAP7 cells are
small, so the wide multiplexers and selects around those registers map to many cells. The top's
placed count also holds 2,899 tie cells for the chain inputs that no bank drove at that placement.
Since every bank has a single chain input (run *RTL change 2*), only the west chain inputs of banks
0 and 1 (577 bits each) are tied.
Nothing was padded or cut to reach a count. The sign-off limits give planned sizes of 44,000 for
the lookup, 40,000 for a bank and 22,000 for the top, twice the requirement's estimates, and every
level stays within them.

Clocks and modes
----------------

============  ===================================  ==========  ===========================================
Clock         Func mode                            Shift mode  Drives
============  ===================================  ==========  ===========================================
core_clk      1.176 ns (850 MHz)                   10 ns       everything except the AHB front end
fabric_clk    2.000 ns (500 MHz), asynchronous     10 ns       AHB-Lite slave, fabric half of the bridge
============  ===================================  ==========  ===========================================

======  =============  ===========
Mode    ``test_mode``  ``scan_en``
======  =============  ===========
func    0              0
shift   1              1
======  =============  ===========

Clock uncertainty is 35 ps for setup and 8 ps for hold in both modes. The partitions see only
``core_clk``. Setup is checked at SS and hold at SS and FF, with 5% on-chip variation on cells and
nets, and 10% on the fakeram macros, which have a typical timing view only.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted asynchronously. Each passes a
two-stage reset synchronizer (``rsd_reset_sync``) at the top, which asserts at once and releases
at the second or third rising edge after the pin rises. In test mode the synchronizers are bypassed,
so that the tester drives each reset from its pin. Every register outside the synchronizers has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous one.

What each reset does at the ports is given in *Exuma-RSD interface*, section Reset.

Core reset pipeline
~~~~~~~~~~~~~~~~~~~

The synchronized core reset runs through a register stage, so that it can reach five partitions
and the top's own logic across the die in whole cycles. Edges are counted from ``core_rst_n``
falling, edge 1 being the first rising edge of ``core_clk`` after it.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Register
     - Placed
     - Asserted after
   * - synchronizer output
     - south channel
     - at once
   * - ``core_rst``, to every partition and to the top
     - south channel
     - edge 1
   * - local reset, in each partition and in the top
     - inside each level
     - edge 2

Every level registers ``core_rst`` once more as its local reset, so all levels leave reset in the
same cycle. The port handshake registers (``hit_ready``, ``fill_ready``, ``launch_valid``) are
cleared by ``core_rst`` itself. They fall at edge 2 and stay low until the local reset has fallen,
so no port is open in a cycle in which the logic behind it is reset. A hit taken at edge 1 is
dropped with the rest of the block's contents.

On release the synchronizer output rises at the second or third edge after the pin rises,
``core_rst`` falls one edge later and the local reset one edge after that. The ports open at the
next edge, E5 or E6 after the rise as *Exuma-RSD interface*, section Reset, gives. The pipeline
delays both edges of the reset alike, so its depth adds latency and never shortens the reset.

A clock gate whose group holds registers with a reset value (the configuration registers, for
example) opens while the local reset is high, so that the reset reaches them.

Register bridge under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Toggles are never copied across on reset. Each half of the bridge is cleared by its own domain's
reset and by the other domain's reset, which reaches it through a two-stage synchronizer
(``rsd_sync``). The core half takes the fabric's synchronizer output, and the fabric half takes
``core_rst``, so that it sees a core reset end about when the ports open. Clearing sets the half's toggle to zero and drops any access that it holds.
The synchronizers that carry the toggles have no reset. They settle because the toggle at their
input is held at zero for longer than three cycles of the receiving clock before the receiving half
leaves reset.

While the fabric half sees the core domain in reset, it refuses every access with the two-cycle
ERROR and ends an open access with ERROR. An access that reached the core half just before the core
reset, and was performed there, can still be answered ERROR. The core reset then returns every
register that it could have written to its reset value, so the access has no effect. After a fabric
reset alone, a write that had been performed in the core domain stays performed once.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 33 ns, which covers 28 ``core_clk`` cycles (32.9 ns)
and 16.5 ``fabric_clk`` cycles. The length has to cover everything that the reset clears.

- Every register with a reset needs one edge of its local reset. The core reset pipeline and the
  synchronizers hold the local resets for longer than the pin is low, so any length gives this.
- The bridge needs a round trip. After a core reset, the core half must stay in reset until the
  fabric half has seen the reset, cleared its request toggle, and the cleared toggle has passed the
  core half's synchronizer. After a fabric reset, the fabric half must stay in reset until the
  same has happened the other way.

A change at the input of a two-stage synchronizer shows at its output within three cycles of the
receiving clock (two edges, and one more when the first stage resolves to the old value).

.. list-table:: Bridge round trip
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Worst case
   * - **Core reset alone**, from ``core_rst`` rising
     -
   * - ``core_rst`` through the fabric half's synchronizer
     - 3 fabric_clk cycles, 6.0 ns
   * - fabric half clears its request toggle
     - 1 fabric_clk cycle, 2.0 ns
   * - cleared toggle through the core half's synchronizer
     - 3 core_clk cycles, 3.5 ns
   * - needed
     - 11.5 ns
   * - core half held in reset by a 33 ns pulse
     - at least 33 ns
   * - **Fabric reset alone**, from ``fabric_rst_n`` falling
     -
   * - synchronized fabric reset through the core half's synchronizer
     - 3 core_clk cycles, 3.5 ns
   * - core half clears its acknowledge toggle
     - 1 core_clk cycle, 1.2 ns
   * - cleared toggle through the fabric half's synchronizer
     - 3 fabric_clk cycles, 6.0 ns
   * - needed
     - 10.7 ns
   * - fabric half held in reset by a 33 ns pulse
     - at least 33 ns after the pin falls

Both cases need less than 12 ns, so 33 ns leaves about 21 ns. When both resets overlap, each half is
held by its own reset or by the other's copy, whichever ends later. The round trip of the reset that
ends last then runs as in the table, from whatever state the other reset left.
Because both halves are clear by the time either leaves reset, the fabric half refuses accesses only
while it sees the core domain in reset. The minimum applies in func mode. In test mode the tester
holds the reset pins.

Units and pipeline
------------------

Lookup lanes
~~~~~~~~~~~~

Each of the four lanes takes one hit a cycle from its port, and the lanes are independent.

==========  ==========================================================================
Stage       Work
==========  ==========================================================================
0           register the hit
1           multiply ``geom_index`` by ``geom_mult`` (32 x 8)
2           add ``TABLE_BASE``, ``inst_off``, ``ray_contr`` and the product, check the range
3           request a table group
4           read the 64-bit record
5           form the ray entry and fold the program to its bank
6           write the entry into the lane buffer
==========  ==========================================================================

The sum is never truncated. Stage 2 keeps ``index[9:0]`` and whether the full sum reaches 1,024.
An index of 1,024 or more reads ``index[9:0]``, pulses ``evt_range`` and sets
``STATUS.range_error``. A hit enters stage 3 only with a lane buffer slot reserved for it, so a
read never waits for buffer space. ``hit_ready`` is a register, so it falls while there is still
room for the hit that may arrive in the same cycle. A lane stops its port only when its own buffer
and pipeline are full, and its flow control never crosses a partition boundary.

Shader table and fill
~~~~~~~~~~~~~~~~~~~~~

The table is stored twice, as copies A and B, each in four ``fakeram_256x64`` macros interleaved by
``index[1:0]``. Record ``i`` lies in macro ``i mod 4`` of each copy, at row ``index[9:2]``. The two
macros that hold the same ``index[1:0]`` form a group, which serves up to two reads a cycle, one
from each copy. When more than two lanes request one group, two are served and the others retry in
the next cycle, lanes in round-robin order, and each lane that loses pulses ``evt_conflict``.

A fill beat is registered and written into all eight macros at row ``fill_addr`` in the next cycle.
It takes every macro for that cycle. The reads due in a fill cycle move to the next cycle and
arbitrate there with that cycle's reads. A lane that then loses counts a conflict.
``fill_ready`` is high whenever the core domain is out of reset.

Lane buffers
~~~~~~~~~~~~

Each lane has a buffer of eight slots, and a slot holds the entry, its program, its bank and a
valid bit. A new entry goes into the lowest free slot, and slots leave in any order. A slot is busy
for at least three cycles even when its bank is free at once. It is written, granted by the top and
cleared, and it can take a new entry only in the cycle after it is cleared. With four slots, a lane
at one entry a cycle had a single slot of choice between banks, and the crossbar lost far more than
the 3% in the throughput budget (2.39 rays a cycle in the reference model, against 3.38 with
eight). Eight slots leave five for entries whose bank is busy. The slot
registers, 146 data bits each, are clocked through one clock gate a slot.

Crossbar
~~~~~~~~

The scheduler in channel X sees ``slot_valid`` and ``slot_bank`` of all 32 slots as the lookup
drives them, with no capture register at the top. Each cycle it grants at most one slot of each
lane and one slot to each bank, and only to banks that have credit and whose ``bank_in_ready`` is
high.

The match runs over the 4x4 lane-by-bank request matrix. The banks choose one after another, and
each takes the requesting lane that no earlier bank has taken and that comes first from its own
lead lane. A bank's lead then moves past the lane that it granted. If a lane ahead of that one
asked for the bank as well, an earlier bank took it, and the lead stays on the first such lane.
The bank that chooses first keeps that place until a cycle in which it is open, and then passes
it to the next bank. A bank that opens rarely therefore chooses first at its next opening and
takes the lane whose turn it is, so lanes that keep asking for one bank win it in turn whatever
the rhythm in which its credits and ``bank_in_ready`` open it. Only while a closed bank keeps the
first place can a bank that chooses earlier take a lane in every cycle in which a later bank
opens. For that case a lane whose oldest slot has waited 16 cycles asks only for that slot's bank
in the cycles in which that bank is open. A closed bank holds nothing, so a blocked bank never
stops a lane's other slots. The four bank orders are matched in parallel and the turn selects
one, so the turn register is off the request path, and every match is maximal.
Within a lane the oldest slot for the granted bank goes first. The scheduler learns
the age order of a lane's slots from the cycle in which each ``slot_valid`` bit rises, at most one
a cycle. ``grant_valid`` and ``grant_slot`` are registered, and a granted slot stays masked until
``slot_valid`` shows it empty.

The lookup loads the granted entry, with the bank held in its slot, into the lane's output register
and returns the slot's reservation at the grant edge. In the next cycle a registered 4x4 multiplexer
in the lookup, selected by those banks, puts each lane's entry on the feed ports of its bank
(``bank0_valid``, ``bank0_program`` and ``bank0_entry`` for bank 0, and so on), and the top wires
these straight to ``bank_in_*`` of each bank. The
crossbar holds no entries, so a blocked bank never stops a lane that has entries for other banks.

The multiplexer sits in the lookup because channel X cannot carry it. Its inputs are the four lane
buses and its outputs the four bank feeds, about 1,160 wires that must all change height within
the 12 um of X, and the first routes of the top kept thousands of gcells over there (runs *Top
level, second routing run*). Inside the lookup the same wiring spreads over its 73 um width, and
each bank feed leaves the lookup at the height where the top takes it on.

Bank input buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has an input buffer of eight places (``INPUT_PLACES``), and the top holds eight credits
for each bank after reset. It spends one with each grant and gets one back for each cycle in which
``bank_in_credit`` is high. When the input buffer is empty, the bin stage takes the entry straight
from the boundary register, so the entry skips the buffer. The credit loop is then seven cycles
(grant decision, grant register, lookup output register, crossbar output register, bank input
register with the bin stage, ``bank_in_credit`` register, and the count at the top). Seven credits
carry one entry a cycle, and the eighth covers an entry that waits for a chunk or a write queue.

``bank_in_ready`` is a register that is low when one free chunk or fewer is left, and the top then
grants the bank nothing. Up to three entries granted before the top saw it fall still arrive. An
entry that needs a new chunk when none is free waits in the input buffer, and ``evt_chunk_wait``
pulses for each such cycle.

Bin stage
~~~~~~~~~

The bin match, allocation and count update take one cycle. The entry's program is compared with the
tags of all ``BINS`` bins. A hit takes the next position of that bin, and a miss allocates a free
bin. A position that starts a chunk (0, 8, 16 or 24) takes a chunk from the pool in the same cycle.
A bin record holds a valid bit, the 16-bit program, a 6-bit count, a 15-bit age and four 7-bit
chunk numbers.

The entry at position ``p`` of a bin goes into the bin's chunk number ``p/8``. If that chunk is
``c`` in the pool, the entry lies at row ``2c + (p mod 8)/4`` of macro ``p mod 4``. The four
entries of one beat thus lie in one row across the four macros, and a beat is read in one cycle.
Writes reach each macro in order through its write queue (see Reader and macro port rule).

Chunk pool
~~~~~~~~~~

The 1,024 entry places of a bank form 128 chunks of eight entries, two rows across the four
macros. A full wave uses four chunks. A chunk returns to the pool when the last of its rows that
holds rays of the wave has been read, so a partial wave returns every chunk that it used (a 20-ray
wave returns its third chunk after one row, rays 16 to 19). In every cycle the free chunks, the
chunks held by bins and the chunks held by launched waves add up to 128.

Launch conditions
~~~~~~~~~~~~~~~~~

A bin launches for one of four reasons, which the wave header carries.

======  ======================  =================================================================
Reason  Name                    Condition
======  ======================  =================================================================
0       full                    its 32nd entry is placed
1       aged                    ``CTRL.age_enable`` is set and its age reaches ``AGE_LIMIT``
2       evicted for chunks      the fullest bin, when free chunks plus the chunks held by launched
                                waves fall below ``WATERMARK``, or when ``bank_in_ready`` is low
                                and no wave is staged, queued or being read
3       evicted on a miss       the oldest bin, at once, when a miss finds no free bin
======  ======================  =================================================================

At most one bin launches in a cycle. A full bin goes first, then an aged bin (the lowest-numbered
of those due), then the fullest bin for chunks. A full bin launches in the cycle after its 32nd
entry is placed. An aged bin launches in the cycle after its age reaches ``AGE_LIMIT``, and at age
2 at the earliest. An entry that reaches the bin stage in the cycle of its bin's aged or chunk
launch joins the bin, and the launch moves to the next cycle.

An eviction for chunks ranks the bins by their counts of three cycles before it, and the watermark
eviction comes two cycles after the entry whose chunk takes the bins over the limit. Among equally
full bins the lowest-numbered goes.

A miss that finds no free bin takes the bin that launches in the same cycle, and only when none
launches does it evict the oldest bin. It allocates that bin in the same cycle, so such misses are
taken one a cycle while macro 0's write queue and the launch queue have room, each evicting the
oldest bin of its cycle. Among bins of equal age, as once ages
saturate at 32,767, the lowest-numbered counts as the oldest. The bin stage keeps the order in
which the bins were allocated, so the oldest bin is known in every cycle. The launch is chosen a
cycle ahead, so such a miss waits one cycle when the launch chosen for its cycle is withdrawn:
an aged launch after a write that clears ``CTRL.age_enable`` or raises ``AGE_LIMIT``, and, in the
frozen revision with ``WATERMARK`` above 32, a chunk eviction that the last launch has made
unneeded.

The watermark counts the chunks held by launched waves as well as the free ones. Counting free
chunks alone, an eviction in every cycle below the watermark would empty every bin before the
first evicted wave is read and returns its chunks.

The eviction on ``bank_in_ready`` low closes a hang that the watermark alone leaves open. With
``WATERMARK`` at 1 and 32 bins, 31 bins of 25 to 31 rays and one of 20 hold 127 chunks, so the one
free chunk holds ``bank_in_ready`` low. No bin is full and the watermark is not reached, so without
this rule nothing launches and no entry arrives. At 24 bins the bins hold at most 96 of the 128
chunks, so while ``bank_in_ready`` is low at least 31 chunks belong to launched waves that wait to
be read, and the rule cannot fire. It stays for the
ECO revision, where ``bank_in_ready`` falls at two free chunks, and for larger values of ``BINS``.

Launch queue
~~~~~~~~~~~~

A launched bin enters the bank's launch queue as a descriptor (program, ray count, reason, wave
number, age and chunk numbers), and its record is free at once. Wave numbers count launches of the
bank from 0 after reset. Waves leave in queue order.

The queue holds eight waves (``LAUNCH_DEPTH``). While it is full, the bin stage and every launch
decision wait, and nothing is dropped. The reference model shows at most five waves queued in a
bank on the sustained workload, and gives the same figure with eight places as with 32 when
``launch_ready`` is random (runs *Reference model throughput*).

Reader and macro port rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader reads the head wave's beats in order into the output buffer, one row across the four
macros for each beat. Writes from the bin stage wait in a two-place write queue for each macro, and
the bin stage takes an entry only when the queue of its macro has room. Each macro has one port,
and in each cycle it serves, in this order:

#. a queued write to the same macro and row as the read of the beat due next, which goes first
#. a read for the head beat of the output buffer, or for either of the next two beats while the
   head wave streams, while the write waits
#. a queued write, while any other read waits

A read lands in the output buffer two cycles after it wins, so a read for one of the two beats
behind the head must also win, or the beat is late. The first rule keeps stale data out of a wave.
The bin stage counts a ray before its write lands, so without the rule a bin could launch with a
ray whose write is still queued, and its read could reach the row first.

Output buffer and wave request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer holds four beats (``OUT_BEATS``). The reference model shows that no wave has an
idle cycle at any depth from two beats, and that the depth sets how often writes lose their macro:
two beats put the sustained figure under 3.3 rays a cycle (runs *Reference model throughput*).
The bank builds each beat's header from the descriptor, its ``bank_id`` and the beat number, and
drives entries beyond the ray count as zero.

``wave_request`` rises when the first three beats of the head wave are in the output buffer (or
all of them, for a shorter wave) and none of its writes is queued. ``wave_ready_count`` then gives
the wave's beats, ``ceil(c/4)`` for ``c`` rays. The bank lowers ``wave_request`` from the cycle
after the first registered ``take`` until its next wave is ready.

Launch chain and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one bank's whole wave at a time, banks in round-robin order among those whose
``wave_request`` is high. It raises ``take`` for that bank in as many cycles as
``wave_ready_count`` gives, and for no other bank in between. ``take`` pauses while the launch FIFO
has no room, so the cycles of one wave are consecutive only while ``launch_ready`` stays high.
Switching between banks costs no idle cycle.

``take`` leaves the arbiter from a register and is registered again inside the bank. In the cycle
after ``take`` was high at its pin, the bank drives its head beat on ``chain_out_*``, and it drives
its own part as zero in every other cycle. The chain output is the OR of the bank's own part with
its one chain input, ``chain_w_*``. The chain runs in two branches across V, and the top ORs their
ends beside the launch FIFO, one OR2 a bit. The beat of a ``take`` in cycle ``n`` reaches the FIFO
at the end of cycle ``n + 1``.

====  ======================  ============================================
Bank  ``chain_w_*`` from      ``chain_out_*`` to
====  ======================  ============================================
0     tied low                bank 2, across V
1     tied low                bank 3, across V
2     bank 0                  the top's OR into the launch FIFO, in LAUNCH
3     bank 1                  the top's OR into the launch FIFO, in LAUNCH
====  ======================  ============================================

The ``chain_out_valid`` outputs of banks 2 and 3 are not read, because the FIFO writes on
``beat_arriving``, the arbiter's own copy of ``take`` one cycle later. The longest chain path starts at the output
register of bank 0 or bank 1 and runs through one more bank and the top's OR, with two channel
crossings (V and LAUNCH), to the launch FIFO within one cycle. Only one bank drives the chain in any
cycle, because ``take`` is high for at most one bank a cycle.

The arbiter raises ``take`` for cycle ``n`` only if the FIFO's occupancy (``fifo_held``) in cycle
``n - 1``, plus the takes of cycles ``n - 1`` and ``n - 2``, plus one, is at most four. The arbiter
does not read ``launch_ready``, which would add the port's 590 ps outside share to the ``take``
path. With ``launch_ready`` high, each beat stays in the FIFO for one cycle, so the sum is exactly
four in steady state and the port carries a beat every cycle. A FIFO of three beats would pass only
three beats in four cycles.

Launch FIFO
~~~~~~~~~~~

The launch FIFO holds four beats of 576 bits (header and data) in LAUNCH, where the chain ends of
banks 2 and 3 meet. Two beat registers, A and B, drive the port through a 2:1 select whose select
input is a register, and a store of two places holds the beats behind them.

======================================  ======  ========================  ======================================
Register                                Bits    Reset                     Holds
======================================  ======  ========================  ======================================
``beat_a``, ``beat_b``                  576     none                      a beat, each register loaded through
                                        each                              its own clock gate
``valid_a``, ``valid_b``                1 each  0, by ``core_rst`` or     the beat register holds a beat
                                                the local reset
``sel``                                 1       0 (A), as the valid       the beat register that the port shows
                                                flags
``sel_group``                           18      0, as ``sel``             copies of ``sel``, one for each group
                                                                          of 32 port bits of one parity
store places 0 and 1                    576     none                      beats behind A and B in arrival order,
                                        each                              each written through its own clock gate
``store_count``                         2       0, by the local reset     beats in the store, 0 to 2
``read_pointer``, ``write_pointer``     1 each  0, by the local reset     the oldest stored beat, the next free
                                                                          place
``launched``                            1       0, by the local reset     a beat was taken in the previous cycle
======================================  ======  ========================  ======================================

The port shows the selected register: ``launch_valid`` is ``sel ? valid_b : valid_a``, and
``launch_header`` and ``launch_data`` are ``sel ? beat_b : beat_a``. This select is the only logic
between those registers and the pins. Each group of 32 header and data bits takes its select from
a copy of ``sel`` of its own in ``sel_group``, so that no select drives more than 32 multiplexers.
Copy g serves bits 64 (g / 2) + 2n + (g mod 2) of ``{launch_header, launch_data}``, n = 0 to 31,
the bits of one parity within 64, because the top lays the bits out in the two halves of LAUNCH in
turn and those bits lie together.
Each copy clears with ``sel`` and inverts from its own value on a transfer, which keeps it equal to
``sel`` and keeps synthesis from merging the copies. From a single ``sel`` the port's 576
multiplexers were a buffer tree of six levels, and the routed top missed its output budget by
104.1 ps (run *RTL change 3*). The counters' decode (rays, last beat and reason of the beat taken)
reads both beat registers' headers and selects last. A transfer is a cycle in which ``launch_valid`` and
``launch_ready`` are both high. At each rising edge, from the state at the start of the cycle:

#. A transfer clears the selected register's valid flag and inverts ``sel`` and its copies.
   ``launch_ready`` reaches only ``valid_a``, ``valid_b``, ``sel``, ``sel_group`` and
   ``launched``, and no clock gate.
#. A beat is ready to load when the store holds one (the oldest), or when a beat arrives
   (``beat_arriving``) while the store is empty, which bypasses the store.
#. That beat loads into the selected register when both registers are empty, into the empty one
   when one is empty, and nowhere when both hold beats.
#. An arriving beat is written into the store when the store already holds a beat or when both
   registers hold beats.

The loads read only the valid flags, ``sel``, ``store_count`` and ``beat_arriving``, all registers,
so the clock gates' enables come from registers. A register emptied by a transfer at one edge is
loaded at the next edge at the earliest, while the port already shows the other register. Because a
beat for an empty pair goes into the selected register, the selected register is empty only while
both are, so ``sel`` never has to turn without a transfer. With ``launch_ready`` high and a beat
arriving every cycle, A and B take turns: each cycle the port's beat is taken, the other register
loads the arriving beat, and the store stays empty.

``fifo_held``, the FIFO's occupancy for the arbiter's room rule, is ``valid_a + valid_b +
store_count``, 0 to 4. Under that rule the beats held and those on their way never add up to more
than four, so the store never needs a third place. Simulation checks in the RTL fail if the store
overflows, if ``fifo_held`` changes by anything but the arriving beats less the transfers, or if the
port shows an empty register while the other holds a beat, or if a copy of ``sel`` differs from it. The valid
flags, ``sel`` and its copies clear at the edge after
``core_rst`` rises, one cycle ahead of the local reset, so ``launch_valid`` stays low until the
local reset has fallen.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave runs on ``fabric_clk``. Its address-phase inputs are decoded straight into the data-phase
``ahb_hreadyout`` and ``ahb_hresp`` registers, which leaves about 1.16 ns inside the block for that
decode. An IDLE or BUSY transfer, or one with ``ahb_hsel`` low, gets a zero-wait OKAY. An illegal
access, or any access while the fabric half sees the core domain in reset, gets the two-cycle ERROR.
A legal access is held with ``ahb_hreadyout`` low until the core half answers.

Register bridge
~~~~~~~~~~~~~~~

The fabric half registers the address, the write flag and the write data, keeps them stable while
the access is open, and flips its request toggle. The core half sees the toggle through a two-stage
synchronizer, performs the access in one core cycle, holds the read data and flips its acknowledge
toggle. The fabric half sees that through its own synchronizer, loads ``ahb_hrdata`` and ends the
data phase with OKAY. A legal access takes five to seven ``fabric_clk`` cycles of wait states,
except one just after a fabric reset (*Exuma-RSD interface*, section Reset).

Register file
~~~~~~~~~~~~~

The configuration registers and counters are core-domain registers at the top. ``TABLE_BASE`` goes
to the lookup as ``cfg_table_base``, and ``CTRL.age_enable``, ``AGE_LIMIT`` and ``WATERMARK`` go to
every bank as ``cfg_*``. Events from the partitions are registered at the top before they count.

===================  =======================================================================
Counter              Counts
===================  =======================================================================
CNT_HITS             ``evt_hit`` of the four lanes
CNT_RAYS             entries of each beat taken at the launch port, by its ``entry_mask``
CNT_WAVES            last beats taken at the launch port
CNT_WAVES_FULL       last beats taken at the launch port with reason full
CNT_WAVES_AGED       the same with reason aged
CNT_WAVES_EVICT      the same with reason evicted for chunks
CNT_WAVES_MISS       the same with reason evicted on a miss
CNT_RANGE            ``evt_range`` of the four lanes
CNT_FILLS            ``evt_fill``
CNT_CONFLICTS        ``evt_conflict`` of the four lanes, more than one a cycle possible
CNT_CHUNK_WAIT       ``evt_chunk_wait`` of the four banks, more than one a cycle possible
===================  =======================================================================

Cycle budget
------------

A hit must reach its bin stage within 12 cycles of acceptance when nothing contends for it. The
design takes 11, counted from the edge that accepts the hit to the end of the bin-stage cycle.

=====  =====================================================  ============
Cycle  Stage                                                  Level
=====  =====================================================  ============
0      hit register                                           lookup
1      multiply                                               lookup
2      add and range check                                    lookup
3      table group arbitration                                lookup
4      SRAM read                                              lookup
5      record multiplexer, entry and bank                     lookup
6      lane buffer write                                      lookup
7      crossbar grant register                                top
8      lookup output register                                 lookup
9      crossbar output register                               lookup
10     bank input register                                    bank
11     bin stage, straight from the input register            bank
=====  =====================================================  ============

The bin stage takes the entry from the bank input register only when the input buffer is empty.
The reference model, which has no such bypass, gives 12 cycles (runs *Reference model
throughput*).

Throughput budget
-----------------

The sustained workload (32 programs over 1,024 records) must average 3.0 launched rays a cycle in
the testbench, which prints it as ``launch_rays_per_cycle``. Before the RTL is frozen, the reference
model (``model/rsd_model.py``), which counts every macro's single port and every registered loop
across a boundary, must show at least 3.3.

=====================================================  ==============
Loss, share of the peak of four rays a cycle            Planned
=====================================================  ==============
lookup group conflicts                                  5%
crossbar matching, with eight slots a lane              3%
bank stalls (chunk waits, reads that win a macro)       3%
partial beats                                           4%
idle cycles inside or between waves                     none
expected rate                                           3.4 rays a cycle
=====================================================  ==============

The reference model's breakdown (runs *Reference model throughput*, with the slot reservation
returned one cycle later than the RTL returns it) gives 0.139 rays a cycle for group conflicts,
0.566 for crossbar matching, under 0.02 for bank stalls, no partial beats and no idle cycle inside
a wave. The crossbar loses far more than planned, and the unused partial-beat share makes up part
of it.

=====================================================  ==============  ================================
Figure                                                 Rays a cycle    Run
=====================================================  ==============  ================================
sustained workload, testbench                          3.382           ``+test=workload``
sustained workload, reference model                    3.441           runs *Testbench, fifth
                                                                       round*
sustained workload, model with four slots a lane       2.39            runs *Reference model
                                                                       throughput*
each lane to its own bank, hits accepted               4.000           ``+test=full_rate``
=====================================================  ==============  ================================

Four slots a lane fall far short, so the lanes keep eight. The full rate of each lane to its own
bank holds for one program a port, or programs in runs of 32, and with the testbench's table also
for random programs among the eight of each bank (4.000 over 200,000 cycles). With each bank's
programs taken in turn the block takes 3.418 hits a cycle (runs *Program patterns 1*).

Memories
--------

===========  ======================  ===================  ============  ===============================
Level        Macro                   Size (um)            Count         Use
===========  ======================  ===================  ============  ===============================
rsd_lookup   ``fakeram_256x64``      16.72 x 42.0         8             shader table, copies A and B
rsd_bank     ``fakeram_256x128``     16.72 x 84.0         4 a bank      ray entries, 1,024 a bank
===========  ======================  ===================  ============  ===============================

Each macro sits behind a wrapper (``rsd_sram_256x64``, ``rsd_sram_256x128``). Simulation uses the
project's own behavioural model, because the kit's model ORs write data into the old word. Read data
appears at the clock edge after the access, and a macro can't read and write in one cycle. The
macros have a typical timing view only, so they carry a 10% derate. Their clock-to-output is about
240 ps with the derate (218 ps typical), and their setup and hold are 50 ps (estimates). All pins
are on the macro's left edge on M4. Macros are placed unrotated (R0, MX, MY or R180).

Ports by edge
-------------

Top (``exuma_rsd``):

==========  ======================================================================================
Edge        Ports
==========  ======================================================================================
west        ``hit_valid``, ``hit_data``, ``hit_ready``
east        ``launch_header`` and ``launch_data`` along the whole edge, each bit at its FIFO place in
            LAUNCH, ``launch_valid`` and ``launch_ready`` at Hm
south       ``fill_*`` under the lookup, ``ahb_*`` under X and bank 0, ``core_clk`` under V,
            ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``, ``test_mode``,
            ``scan_in``, ``scan_out``
north       ``scan_in`` and ``scan_out`` of banks 1 and 3, above their scan pins
==========  ======================================================================================

Signal pins are on M4 on the west and east edges and on M5 on the south and north edges.

Lookup partition (``rsd_lookup``):

==========  ======================================================================================
Edge        Ports
==========  ======================================================================================
west        hit ports, spread over the edge in lane bands
south       fill port
east        ``bank0_*`` and ``bank1_*`` on either side of channel Hm's centre line (175.5 um
            above the edge's foot), with ``core_clk`` and ``slot_*`` and ``grant_*`` beside
            them; ``bank2_*`` and ``bank3_*``, then ``cfg_table_base``, ``evt_*``,
            ``core_rst`` and scan at the south end
==========  ======================================================================================

Sort bank partition (``rsd_bank``), edges as placed in R0:

==========  ======================================================================================
Edge        Ports
==========  ======================================================================================
west        ``chain_w_*``, ``cfg_*``, ``evt_*``, ``bank_id``, ``core_rst``, scan
north       ``bank_in_*``, ``bank_in_credit`` and ``bank_in_ready`` at the west end, and
            ``core_clk``
east        ``chain_out_*``, ``wave_request``, ``wave_ready_count``, ``take``
==========  ======================================================================================

In MX (banks 1 and 3) the north edge faces south, towards Hm.

Port budgets
------------

A budget is the outside share of the cycle, the ``-max`` of ``set_input_delay`` and
``set_output_delay``, counted from the mean clock arrival at the registers (``at_mean_arrival``).
It applies to an interface's inputs and outputs alike. The ``-min`` of every input and output delay
is 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.

Top, func mode, ``core_clk`` at 1,176 ps and ``fabric_clk`` at 2,000 ps:

============  ==========  ============  ===============
Interface     Clock       Outside       Inside
============  ==========  ============  ===============
``hit_*``     core_clk    530 ps        646 ps
``launch_*``  core_clk    590 ps        586 ps
``fill_*``    core_clk    640 ps        536 ps
``ahb_*``     fabric_clk  800 ps        1,200 ps
============  ==========  ============  ===============

In shift mode every port has 30% of the 10 ns cycle outside. Every top port is captured or driven by
a register, with nothing between pin and register but a load enable, the launch FIFO's 2:1 select
between its two beat registers (whose select inputs are the registers ``sel_group``), the few gates
from ``launch_ready`` to the FIFO's valid flags, ``sel``, ``sel_group`` and ``launched``, and the AHB
address-phase
decode. ``ahb_hreadyout`` and ``ahb_hresp`` are
the exception, with one gate after their registers. The gate holds them at ready and OKAY while
``fabric_rst_n`` is low, because the bus must see the slave ready from the fall of the pin, before
any ``fabric_clk`` edge.

``scan_en`` and ``test_mode`` change only between shift and capture, so the flow constraints of the
top bound them by 7,000 ps (the 70% of the 10 ns shift cycle that is left inside the block) rather
than time them against a clock. The partitions' flow constraints time ``scan_en`` over eight
``core_clk`` cycles for the same reason.

Partitions, func mode, derived from the top:

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 28

   * - Level
     - Ports
     - Outside
     - Reason
   * - ``rsd_lookup``
     - ``hit_valid``, ``hit_data``, ``hit_ready``
     - 630 ps
     - the top's 530 ps plus 100 ps for the top's wiring and buffers
   * - ``rsd_lookup``
     - ``fill_*``, ``fill_ready``
     - 740 ps
     - the top's 640 ps plus 100 ps
   * - ``rsd_lookup``
     - ``slot_*``, ``bank0_*`` to ``bank3_*``, ``cfg_*``, ``evt_*``
     - 764 ps
     - 65% of the cycle outside, register to register through the 12 um channel X, and for
       banks 2 and 3 about 170 um along Hm to V
   * - ``rsd_lookup``
     - ``grant_*``
     - 600 ps
     - the scheduler's register stands beside the lookup's ports at mid-height, and the rest of
       the cycle goes to the wire to the lanes' bands and the slot select
   * - ``rsd_bank``
     - ``bank_in_*``, ``wave_*``, ``take``, ``cfg_*``, ``evt_*``, ``bank_id``
     - 764 ps
     - as for the lookup's crossings
   * - ``rsd_bank``
     - ``chain_w_*`` in
     - 150 ps
     - see below
   * - ``rsd_bank``
     - ``chain_out_*`` out
     - 726 ps
     - see below
   * - both
     - ``core_rst``
     - 764 ps
     - from the top's ``core_rst`` register beside the pin
   * - both
     - ``scan_in``, ``scan_out``
     - 764 ps in func, 30% of 10 ns in shift
     - timed in func mode as well, so that the flow repairs their hold

The slot and grant crossing holds the scheduler. The lookup drives ``slot_*`` from the slot
registers within its 412 ps, and the scheduler's match and the grant register's setup use the
764 ps outside.

The chain budgets give a bank's own beat 450 ps from its output register to a chain output
(1,176 less 726 ps) and each feed-through 300 ps from a chain input to a chain output (1,176 less
150 and 726 ps). The worst chain runs from the output register of bank 0 or bank 1 through bank 2
or bank 3 to the launch FIFO, 450 + 300 = 750 ps. That leaves 391 ps of the 1,141 ps (the period
less the setup uncertainty) for the two channel crossings, the top's OR, the FIFO's load select and
its setup. The budgets bound each bank alone, so only the flat timing of the top shows the whole
path.

Floorplan
---------

Data flows west to east. The top routes in its channels. With M7 as the top's highest routing
layer, the global router gives the top no track over a partition on any layer, M7 included (run
*Top level, second placement*), so every top net has a path along the channels, and each wide bus
crosses a channel as a short hop between facing edges.

::

      north strip: configuration, reset, events and scan of banks 1 and 3
      +--------+---+--------------+---+--------------+---+
      |        |   |    bank 1    |   |    bank 3  ------>  FIFO, north half
      |        |   |     (MX)   ------->   (MX)      | L |
      |        | X +--------------+ V +--------------+ A |
      |   LK   |  ---- feeds of banks 2 and 3 along Hm | U |  east edge:
      |        |   +--------------+   +--------------+ N |  launch port
      |        |   |    bank 0    |   |    bank 2    | C |  along LAUNCH
      |        |   |     (R0)   ------->   (R0)    ------>  FIFO, south half
      |        |   +--------------+   +--------------+ H |
      |        |   south channel                     |   |
      +--------+---+--------------+---+--------------+---+
      south edge: fill under LK, AHB and test under X and bank 0
      arrows: launch chain

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Region
     - Size (um)
     - Contents
   * - die
     - 433.458 x 346.680
     - 1.2503:1, 150,271 um2, see below
   * - LK, ``u_lookup``
     - 76.788 x 332.64
     - macros in two columns of four at mid-height (copy A in R0, copy B in MY), lanes in bands
       from the west edge, fill logic at the south; its foot lies 2.784 um above the die's, so
       that its feeds of banks 2 and 3 centre on Hm
   * - hit strip
     - 3.78 wide
     - the top's hit port buffers, west of the lookup
   * - X, channel
     - 11.916 wide
     - crossbar scheduler at mid-height, the feeds of banks 0 and 1 across it, and the tie
       cells of the chain inputs of banks 0 and 1
   * - south channel
     - 11.904 high
     - register block, AHB slave and bridge, reset synchronizers and pipeline, under X and
       bank 0, and the lookup's clock line from the ``core_clk`` pin under V
   * - ``u_bank0`` (R0), ``u_bank1`` (MX), ``u_bank2`` (R0), ``u_bank3`` (MX)
     - 158.544 x 155.52
     - macros on the outer edge (south in R0, north in MX) in two back-to-back pairs (R0 and
       MY), logic towards Hm
   * - Hm, channel
     - 11.880 high
     - feeds of banks 2 and 3 from the lookup to V, the clock trunk to the partitions,
       ``bank_in_ready`` and ``bank_in_credit``, wave request and take wires
   * - V, channel
     - 11.952 wide
     - the chain's hops from bank 0 to bank 2 and from bank 1 to bank 3, configuration, event
       and reset wires of bank 2 at the south end and of bank 3 at the north end, and the clock
       trunk from the ``core_clk`` pin at its foot up to Hm
   * - LAUNCH, channel
     - 11.922 wide
     - the launch FIFO and its OR gates in a south and a north half, the wires of the chain
       between them, and the launch arbiter and the FIFO's control at Hm
   * - north strip
     - 11.856 high
     - configuration, reset, event and scan wires of banks 1 and 3, which MX turns to the
       north end of their west edges

The sizes are those of the placed partitions at 45% utilization, and the channel widths are
those left after each partition was moved by up to half a track to put its pins on the tracks
(run *Top level, second placement*). ``flow/exuma_rsd/floorplan.tcl`` derives the die from the
partitions' views, and ``flow/exuma_rsd/die.awk`` computes it for the flow in the same way:

=================  ====================================================  ===========
Figure             Derivation                                            Value (um)
=================  ====================================================  ===========
die width          3.78 + 76.788 + 2 x 158.544 + 3 x 11.934 (hit strip,  433.458
                   lookup, two banks, three vertical channels of 221
                   sites)
die height         433.458 / 1.25 = 346.766, in whole rows (1,284)       346.680
north strip        346.68 - (11.88 + 2 x 155.52 + 11.88)                 11.880
aspect, area       433.458 / 346.68, 433.458 x 346.68                    1.2503,
                                                                         150,271 um2
=================  ====================================================  ===========

The bank column alone (south channel, two banks and Hm) is 11.88 um short of a 1.25:1 die. That
height becomes the north strip, within the 12 um of a channel, because the pins that a bank keeps
at the south end of its west edge (reset, configuration, events, scan) lie at the north end in
MX. Without the strip the wires to bank 3 ran straight over bank 1 (run *Top level, second
placement*). The die area stays under the 150,500 um2 of the specification's outline, 229 um2 or
0.66 um of width short of it.

The lookup takes the whole height of the die beside the banks, so the hit and fill pins of the top
sit right beside its own, and the fill port enters it straight from the south edge. It is placed so
that the middle of its feed pins for banks 2 and 3 lies on Hm's centre line. Those feeds (about 290
signals) run along Hm to V, where banks 2 and 3 take them at the north end of their west edges.
Bank 0's feed leaves the lookup just below Hm and bank 1's just above, each facing its bank's input
port across X. The chain runs from bank 0 to bank 2 and from bank 1 to bank 3 as straight hops
across V, since each bank has its chain outputs on the east edge at the heights of its chain inputs
on the west edge. The wave request and take wires of banks 0 and 1 cross V near Hm and run along Hm
to LAUNCH. In a bank the four macros stand on the outer edge with their pins towards a west, a
middle and an east band of equal width.

With the multiplexer in channel X, the top's global routes kept 11,855 gcells over, 6,179 of them
at the corner of X and Hm (run *Top level, second routing run*). That led to the move of the
multiplexer into the lookup. The fourth routing run still kept 8,241 gcells over, 3,541 of them
over the banks, where the global router has no track for the top.

Hm has no rows for its first 30 um east of X, where the feeds of banks 2 and 3 enter it. Rows
there took the crossbar's scheduler, which the placement put beside the lookup's slot pins, and
its wires crossed the feeds' entry: 204 gcells over at global route (run *Top level, ninth
routing run*), none without those rows (run *Top level, tenth routing run (trial)*).

Launch FIFO in LAUNCH
~~~~~~~~~~~~~~~~~~~~~

Banks 2 and 3 both end the chain on their east edges, and the top ORs bit ``i`` of the two ends
into the launch FIFO. Bank 2's chain outputs lie 28 to 111 um up the die and bank 3's mirror them
about Hm, 235 to 318 um up, so one wire of each of the 576 header and data bits crosses the 124 um
between them in LAUNCH, whichever half holds the bit. LAUNCH holds 765 vertical tracks (331 on
M3, 248 on M5 and 186 on M7), about 730 past the supply straps. The platform's global route keeps
75% of them, 548, and the top's global route keeps all of them. With 90% the router found room
for only about 380 of the crossings and sent the rest round bank 2 or 3 through V, up to
1,150 um long (run *Top level, third global route*).

The bits are dealt to the two halves in turn, in order of their distance from Hm, so that each half
holds every other bit at the height of that bit's own pin. Each half's places are then stretched
from the span of its pins out to the far end of the channel, including the rows of the south
channel and the north strip that run on under LAUNCH's ends. That keeps LAUNCH at 41% of its rows
with the port buffers and taps, and its middle free for the wires that cross it.
``flow/exuma_rsd/launch_place.tcl`` finds each bit's cells by walking forward from the two chain
pins through one register (the OR gate, the load select, the two store places, the beat registers
A and B and the port select) and lays them out in the rows nearest the bit's place, from the bank
pins on the west to the port on the east. They stay fixed through global placement and are freed
for the resizer and the legalizer. Each bit's ``launch_header`` or ``launch_data`` pin lies at the
same height on the east edge, so the launch port spreads along the whole east edge, with
``launch_valid`` and ``launch_ready`` at Hm beside the FIFO's control registers.

Partition sizes
~~~~~~~~~~~~~~~

A partition starts at 45% utilization, cells, taps and macros over its core, sized from its
synthesis. The scan swap adds 0.073 um2 a flop.

===================================  =====================  =====================
                                     ``rsd_lookup``         ``rsd_bank``
===================================  =====================  =====================
synthesized cells                    30,574                 32,345
cells, scan swap, taps, tie cells    10,842 um2             10,960 um2
and macros at floorplan
core                                 72.36 x 331.56 um      157.464 x 158.76 um
                                     = 23,992 um2           = 24,999 um2
utilization                          45.2%                  43.9%
die, with 0.54 um margins            73.44 x 332.64 um      158.544 x 159.84 um
===================================  =====================  =====================

The height of the lookup is the die's less the margins and the fill rows, and its width follows
from its area. The bank's height sets the block's die at 1.25:1.

Channels
~~~~~~~~

The top's own cells sit in the channels and the north strip, all at most 12 um wide. The figures
come from the top's second placement, on views of the placed partitions (estimates).

==================  ===========  ==============  ===========
Region              Rows         Cells, taps     Utilization
==================  ===========  ==============  ===========
LAUNCH              3,580 um2    1,467 um2       41.0%
X                   3,150 um2    448 um2         14.2%
south channel       3,679 um2    458 um2         12.4%
hit strip           757 um2      121 um2         16.0%
Hm, west of V       1,672 um2    151 um2         9.0%
Hm, east of V       1,666 um2    28 um2          1.7%
V                   3,162 um2    73 um2          2.3%
north strip         3,609 um2    16 um2          0.5%
==================  ===========  ==============  ===========

LAUNCH holds the launch FIFO (6,347 cells placed by bit), the port buffers and the buffers of the
chain's wires across Hm. The clock tree's hold repair adds about 4,500 buffers, most of them on
the FIFO's scan inputs, so LAUNCH is the one crowded region. X holds the scheduler and the tie
cells of the chain inputs of banks 0 and 1, and the south channel the register block.

Clock plan
----------

The traversal units and the wave launcher balance their clock trees to 600 ps, so the block's port
registers are clocked at the same latency and those ports run flop to flop. The top runs one trunk
from the ``core_clk`` pin to the five partition clock pins, padded so that each partition's own
tree lands its registers in the window below, and balances its own registers to the same arrival.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure, at SS, from the block's clock pin
     - Value
   * - insertion delay to any register or macro
     - at most 600 ps
   * - every register and macro clock pin
     - 500 to 600 ps
   * - port registers (hit and fill inputs, ``hit_ready``, ``fill_ready``, the launch FIFO's
       beat registers, valid flags and ``sel``, AHB registers)
     - 560 to 600 ps
   * - skew across the block
     - at most 100 ps
   * - partition tree, from its clock pin
     - about 300 ps
   * - top trunk, to each partition clock pin
     - about 210 ps before padding, each line padded for its partitions' own trees
   * - SRAM clock pins
     - about 60 ps before the registers that drive them, inside the window
   * - clock pin slew at the typical corner
     - at most 60 ps

The SRAM clock pins are taken off the tree builder's macro tree and hung on the register tree,
because the macros need about 50 ps of hold at every corner. Clocked 60 ps early, they meet it
without delay buffers at every input. The skew limit of 100 ps includes this offset.
``fabric_clk`` drives the AHB slave and the fabric half of the bridge in the south channel, on its
own tree, held to the same insertion and skew limits. Clock routing uses M3 and above: M2 is the
most resistive layer, and M5 alone cannot take every vertical clock segment of the lookup.

How the trees are built
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances every clock gate's input with the ungated registers and leaves out the
branch below each gate, so the flow finishes each tree with its own steps (hooks
``flow/common/cts_*.tcl`` and ``flow/exuma_rsd/cts_*.tcl``):

1. Before the builder, every clock gate becomes ``ICGx4`` of the same flavour, and the SRAMs'
   clock pins (at the top, the partitions' clock pins) are taken off the clock net.
2. After the builder, its delay buffers on the register tree are taken out, and the registers
   are grouped by the clock gate they are behind. Each gate's input, and the ungated registers'
   branch, is delayed by ``BUFx12`` buffers until every group's mean meets the latest group's.
   Each chain is spread evenly along the wire from its net's driver to the gate, so that no
   clock net keeps a long unbuffered wire.
3. Each SRAM gets a ``BUFx12`` of its own beside its clock pin, fed from the ungated tree net
   whose arrival comes nearest to 60 ps before the registers' mean.
4. At the top, the launch FIFO's clock gates come off the builder's tree. The ``core_clk`` pin
   sits at the foot of channel V, the same distance from the clock pins of all four banks,
   which lie at the middle of their Hm-facing edges. The trunk to the partitions is a branch of
   its own at that pin: a root buffer and a repeater halfway drive the way up V, and a repeater
   at Hm drives three lines along it (to the pins of banks 0 and 1, to those of banks 2 and 3,
   and through a driver of its own along Hm and down LAUNCH to the launch FIFO's gates). The
   lookup's line starts with its own driver beside the pin and runs along the south channel
   and up X. Repeaters stand about every 90 um, 100 um on the lookup's longer way, and each
   line's last repeater sits at its partitions' pins, so that no long wire ends on their
   14 fF. Each line is padded so that its registers, whose latency inside a partition the
   partition's views report, land where the top's registers are. The FIFO's four gates each reach registers over
   the whole height of LAUNCH, so their leaves are balanced only up to the top's target. Balanced
   to their latest leaf, the beat registers came about 50 ps after the registers of banks 2
   and 3, and the chain's hold repair put two buffers on nearly every bit. The builder's leaf
   clusters of the FIFO held 30 registers but spanned up to 256 um of the channel, so each
   gate's tree is built again along LAUNCH: places of at most 25 um with a buffer each, joined
   by halves up to a strong buffer beside the gate, with a repeater half way to a half more than
   40 um away (run *RTL change 3*). Any leaf of the top's own registers wider than 40 um is split
   the same way into places with a buffer each.
5. The constraints are read again on the built tree, so that the port budgets count from the
   registers' mean arrival, and setup and hold are repaired.
6. After global routing, the partitions' gated groups are balanced again on the global route's
   parasitics. At the top, each trunk line's pads are counted again on those parasitics, a
   ``BUFx4`` for each 30 ps that its earliest partition or the launch FIFO lies before the
   target, since the routed trunk came 60 to 72 ps faster than the placement's estimate.
   Each of the FIFO's four gates then gets pads of its own for what its line's pads left,
   because one gate's registers could stand 55 to 65 ps from another's and the two beat
   registers are the launch port's registers. The FIFO's leaves whose clock slew reads 55 ps or
   more at SS are driven from ``BUFx16f``. Setup and hold are then repaired on the global
   route's parasitics at every level, at the top with 20 ps of setup margin.

The hooks read late arrivals, with the 5% derate, while the clock-tree check takes the mean of
early and late, so the target of 570 ps is taken late, as 598.5 ps. The global route reads the
trunk and the top's own tree slower than the extraction: on the routed layout of run *Top level,
eighth routing run* the flat check put the partitions' registers 45 to 62 ps and the top's 49 ps
before the hook's late figures (run *Whole sign-off run 13*). The hook after global routing
therefore aims 55 ps past the late target, and the FIFO's gates 20 ps past that, so that
the chain's inputs into beat A keep their setup (run *Top level, twelfth routing run*).

The partitions' own trees are longer than the planned 300 ps. On their routed layouts the
lookup's registers come 360.5 ps after its clock pin on average and the bank's 391.5 ps, so the
lookup's pin must be clocked at 209.5 ps and the banks' at 178.5 ps to land them at 570 ps. The
trunk from the foot of V reaches the lookup at 211.6 ps and the banks at 204 to 210 ps before
any pad, so the banks' registers come 26 to 33 ps after the top's target, at 596 to 602 ps on
average. On the builder's tree the top's launch FIFO, 2,300 registers along channel LAUNCH at
the far side of the die, set every top register at about 680 ps; on its own trunk line the
top's registers come near 590 ps. The window of 500 to 600 ps for every register is missed
inside the partitions, whose registers spread over 184 ps (lookup) and 226 ps (bank) from their
own clock pins. The figures of each run are in ``runs/``.

Power
-----

===================  ======================  ======================  ==============
Level                Rails                   Straps                  Supply pins
===================  ======================  ======================  ==============
partitions           M1, M2                  M5, M6                  M6
top                  M1, M2 in channel rows  M5, M6 in the           M9
                                             channels, and M7, M8,
                                             M9 over the whole die
                                             with a spine over the
                                             middle of each
                                             partition
===================  ======================  ======================  ==============

The drops of the levels add along the path from the top's M9 pins to a cell, so the 3% limit of
static IR drop on each rail is shared out.

=======================  =======================================================
Level                    Static IR drop, share of the supply
=======================  =======================================================
each partition           2.0%, from its M6 pins to its cells and macros
top                      1.0%, from its M9 pins to the partition pins and its
                         own channel cells
=======================  =======================================================

The analysis takes 4 mW for each ``fakeram_256x64`` and 7 mW for each ``fakeram_256x128``, which
is 32 mW for the lookup, 28 mW for a bank and 144 mW of macro power for the block (estimates).
Cell power comes from the activity of the sustained workload.

Top grid
~~~~~~~~

The top's grid is sized from the power that each level draws on the sustained workload at the
typical corner (0.70 V), as the sign-off runs measured it. These are estimates, since the SRAMs
have a typical view only.

=====================  =============  ==============  ==================================
Level                  Power          Current         Density
=====================  =============  ==============  ==================================
each bank              45.7 mW        65.3 mA         1.85 W/mm2 over 158.544 x 155.52 um
lookup                 73.8 mW        105.4 mA        2.89 W/mm2 over 76.788 x 332.64 um
top's own cells        9.0 mW         12.8 mA         0.34 W/mm2 over the channels
block                  265.7 mW       379.6 mA        1.77 W/mm2 over 150,271 um2
=====================  =============  ==============  ==================================

The bank's figure is from run *Whole sign-off run 4*, the lookup's from run *Whole sign-off run
5*, and the top's own from run *Whole sign-off run 6*, whose 191.9 mW held the four banks and
none of the lookup's power.

Spread evenly, that current needs little of a mesh. Over the lookup, the densest level, a 1.6 um
M8 strap (0.25 ohm/um at sign-off's 0.401 ohm a square) that collects a 5.4 um band and runs at
most 10.8 um to an M9 strap drops 0.33 mV, and a 0.544 um M7 strap (0.74 ohm/um) that collects
10.8 um and runs at most 2.7 um to M8 drops 0.12 mV, together 0.06% of the supply.

Sign-off does not spread it. With no ``[power] sources`` in the top's configuration the analysis
feeds the grid over every M9 supply pin, and it draws a partition's power at the middle of each of
the partition's M6 supply pins. A bank has 29 pins of each net, 2.25 mA each, and the lookup 62,
1.70 mA each. The lateral run along such a pin (0.288 um wide, 1.32 ohm/um) to the nearest M7 strap
then decides the drop. In run *Whole sign-off run 6* the nearest VSS strap stood 4.9 um from the
middle of ``u_bank1``, and that length of pin alone took about 7 mV of the 15.1 mV (2.16%)
there. The rest was the M7 run to M8 straps 21.6 um apart.

The top's grid therefore puts a spine over the middle of every partition, one shared by the two
banks of a column, and a regular mesh everywhere:

=====================  ==========  ===================  ========================================
Straps                 Width (um)  Pitch a net (um)     Place
=====================  ==========  ===================  ========================================
M7, spine              0.544       two a net            0.372 and 1.116 um either side of the
                                                        partition's middle, VDD west and VSS
                                                        east nearest the middle
M7, mesh               0.544       10.8                 VSS 5.4 um after VDD, none within
                                                        1.5 um of a spine strap
M8                     1.6         5.4                  VDD and VSS alternating every 2.7 um
M9, spine              1.6         one a net            2.0 um either side of the middle
M9, mesh               1.6         21.6                 VSS 10.8 um after VDD, none within
                                                        3.6 um of a spine strap
=====================  ==========  ===================  ========================================

With M8 every 2.7 um no pin lies more than 1.9 um of M7 from an M8 strap of its own net. For a
bank pin at the worst place:

=================================================================  ===========  =========
Path from the pin's middle                                         Resistance   Drop
=================================================================  ===========  =========
M6 to the spine's two straps (0.372 and 1.116 um) and their V6     0.54 ohm     1.2 mV
(28 cuts each, 8.2 ohm a cut), in parallel
M7 to the M8 straps on either side (1.9 and 3.5 um), for the       0.91 ohm     1.4 mV
nearer strap's 69% of the current
V7 (147 cuts), M8 to the spine's M9 strap (about 1 um) and V8      0.3 ohm      0.6 mV
(196 cuts)
total                                                                           3.2 mV
=================================================================  ===========  =========

That is 0.46% of 0.70 V, against the top's 1.0%. The lookup's pins carry 1.70 mA, for about
2.4 mV (0.34%). The M9 straps are the block's supply pins: 43 in all (23 VDD and 20 VSS) on the
433.458 um die, each a full-height strap that the chip's grid must feed along its length. The
channel cells reach M8 through their M5 and M6 straps and the M7 mesh, with the same M8 and M9
above them. These are derivations. The sign-off run on the routed database measures the drop.

LAUNCH's first 4 um east of banks 2 and 3 has no M5 strap and no stack from the rails. The 577
chain outputs of each of those banks leave its east edge on M4 three tracks apart, and the M3
and M4 pads of the stacks 2.9 um from the edge, in every row, cost their wires 9 spacings (run
*Whole sign-off run 13*). The channel's rails there are fed from the next strap pair, 8.3 um
from the edge. An M6 obstruction 0.4 um wide along the banks' edges, against wrong-way M6 jogs,
drew 31 violations of its own and was taken out again (run *Top level, twelfth routing run*).

Scan and test
-------------

Every register is on a scan chain except the four flops of the two reset synchronizers, whose
asynchronous reset no ASAP7 scan flop offers. Every clock gate (``rsd_clock_gate``, an ICG whose
test enable is ``scan_en``) is open in shift mode. The block has 24 chains, each with its own pair
of top pins.

============  ============================
Chains        Registers
============  ============================
0 to 3        ``u_lookup``
4 to 7        ``u_bank0``
8 to 11       ``u_bank1``
12 to 15      ``u_bank2``
16 to 19      ``u_bank3``
20 to 22      top, ``core_clk``
23            top, ``fabric_clk``
============  ============================

In the RTL every partition's ``scan_out`` is tied low, and the flow stitches the chains after
global placement, by location, with the flops behind each clock gate kept together, so that
neighbours in a chain share a branch of the clock tree. The top passes each partition's ``scan_in`` and ``scan_out`` straight through. No chain
mixes clock domains or ends on a synchronizer's first stage, and the flow balances chain lengths
within a level. ``test_mode`` bypasses the reset synchronizers.

The flow's SDC leaves ``scan_en`` and ``test_mode`` free (no case analysis). An ICG whose enable is
held at 1 passes no clock edge in OpenSTA, so constants there would leave the shift paths behind
the clock gates without hold repair. Only the sign-off SDCs set the two inputs by case analysis, to
0 in func mode and to 1 in shift mode.

Timing closure on the routed partitions
---------------------------------------

Each partition's routed layout goes through rounds of a timing closure ECO before the top is
built on its views (``make closure-LEVEL``, then ``make closure2-LEVEL``, and for the lookup
``make closure3-rsd_lookup``). Each round reads the sign-off command's parasitics of the layout
before it, repairs slew, setup and hold on them, puts back resized cells whose change setup does
not need, legalizes, and routes only the nets whose pins changed, keeping every other wire. The
nets it reroutes come out of the router with delays other than their estimate, so the first
round's 10 ps of margin left both partitions 7 ps short, and the second round starts from the
first round's own extraction. Before the closure script, the second round drives each net over
the slew limit from a buffer halfway between its driver and its loads, and repairs setup with 20
ps of margin, changes that the put-back leaves in place.

A repair judges each change on the placement's estimate of the nets that it touches, which is
far from the routed wire of a long net with many loads. The lookup's third round therefore
changes nothing by repair. On the paths within 10 ps of failing it gives each load that sits
behind more than 50 ps of wire a buffer of its own, beside the driver where other loads stay on
the net and halfway to the load where none do, and holds every other cell and net for the
closure script. The bank's final layout is that of its second round, the lookup's that of its
third.

Threshold voltage
-----------------

Synthesis may use LVT, RVT and SLVT cells. SLVT cells are at most 28% of the cells of each level.

ECOs
----

Two functional changes follow the netlist freeze, and together they make the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ECO 1
     - ECO 2
   * - Change
     - ``bank_in_ready`` falls at two free chunks instead of one, and a bin freed by a launch is
       not allocated again in the same cycle
     - an 8-bit saturating count of partial-wave launches, readable over AHB-Lite
   * - Level
     - ``rsd_bank``, so all four placements
     - ``exuma_rsd``, register block
   * - State
     - awaits the approval of the wave-launcher team
     - wanted by the driver team for the next stepping

In the ECO revision a miss that evicts the oldest bin allocates it one cycle later. The eviction on
``bank_in_ready`` low holds there at the new threshold. At 24 bins it cannot fire, as described
under Launch conditions.

The partial-wave count is register ``CNT_PARTIAL`` at offset 0x04C, read only, bits 7:0, reset 0.
A partial wave has fewer than 32 rays. The count rises when such a wave's last beat is taken at the
launch port and stops at 255.

Each ECO is a script on the routed database of the frozen revision, with its RTL change as a patch
that the build applies to a copy of the RTL. The frozen revision's RTL and scripts stay as they
are, so the build still makes its database. An ECO moves at most 300 existing cells in each
partition. The floorplan, the pins, the macros and the power grid stay frozen. New flops join
existing clock tree leaves and existing scan chains of their level. The ECO revision is proved
equivalent to the patched RTL and signed off again at every level, with a sign-off configuration of
its own that keeps the same limits and lists what is frozen.

The bank's ECO starts from the bank's final layout, that of its second closure round, and the
top's from the top's final layout. The lookup has no ECO, so the ECO revision takes its final
layout as it is. In both ECOs the
repair of the changed logic is kept off every net that the change does not touch. The two levels
are routed in different ways. The bank's change reaches every bin's record, so its ECO keeps the
wire of each net whose pins and cells are unchanged and lets the detailed router rework those wires
where the new ones meet them. The top's change is small and sits beside LAUNCH, whose frozen
wires carry router violations of their own, so its ECO holds every other wire fixed, apart from
the frozen nets whose M1 or M2 wires cross a new cell, which the router may rework.

ECO revision
------------

The ECO revision holds both ECOs. Its sources are the committed tree of the repository, unpacked
into ``build/eco/tree``, with four patches from ``eco/`` applied from the root of that copy by
``patch -p1``, in this order:

#. ``eco1_bank_bin_loop.patch``, the bank's RTL for ECO 1
#. ``eco1_bank_bin_loop_tb.patch``, the testbench for ECO 1
#. ``eco2_partial_counter.patch``, the top's RTL for ECO 2
#. ``eco2_partial_counter_tb.patch``, the testbench for ECO 2

Each patch expects the ones before it, and a patch that does not apply stops the build. Paths in
the copy are those of the repository, so the ECO revision's sign-off configurations and flow run
from the copy's root. *ECO revision sources*, beside the patches, gives the commands. The reference
model follows the ECO revision with ``--revision eco``, in the repository itself.

ECO 1, bin loop
~~~~~~~~~~~~~~~

ECO 1 changes ``rsd_bank`` and so all four bank placements. It awaits the approval of the
wave-launcher team, and the ECO revision carries it until that is given.

``bank_in_ready`` is low when two free chunks or fewer are left, the staged chunk included, and the
top then grants the bank nothing. It stays a register. It falls at the edge that ends the cycle in
which the bin stage takes the chunk that leaves two, and it rises at the edge that ends the cycle in
which a returned chunk makes three. The two chunks kept back serve the entries that the top granted
before it saw the fall.

A miss allocates a free bin only. When no bin is free, the bin stage launches, in the cycle of the
miss, the bin that launches in that cycle anyway (full, aged or evicted for chunks), or else the
oldest bin with reason 3, as in the frozen revision. It keeps the entry, and the entry allocates the
launched bin in the next cycle, when that bin is free. The allocation thus no longer depends on the
launch decision of its own cycle, which takes that path out of the one-cycle bin loop. A hit, and a
miss that finds a free bin, are handled as before.

The changes are seen at the bank's boundary in these cycles, with the miss at the bin stage in
cycle ``n``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Event
     - Frozen revision
     - ECO revision
   * - ``bank_in_ready`` falls, at the edge after the take that leaves
     - one free chunk
     - two free chunks
   * - ``bank_in_ready`` rises, at the edge after the return that makes
     - two free chunks
     - three free chunks
   * - miss with no free bin: the launch that frees a bin
     - cycle ``n``
     - cycle ``n``
   * - the entry allocates that bin and leaves the bin stage
     - cycle ``n``
     - cycle ``n + 1``
   * - ``bank_in_credit`` for the entry
     - cycle ``n + 1``
     - cycle ``n + 2``
   * - the new bin's age counts from
     - cycle ``n``
     - cycle ``n + 1``

The entries behind such a miss wait one cycle more, and the wave that the new bin later launches
carries an age one lower than the frozen revision gives for the same arrivals.

The eviction on ``bank_in_ready`` low (second review, case 3) keeps its rule at the new threshold:
the fullest bin is evicted when ``bank_in_ready`` is low and no launched wave is staged, queued or
being read. At 24 bins the bins hold at most 96 chunks, so two free chunks or fewer need at least 30
chunks held by launched waves, and the rule cannot fire in either revision. The bank then waits
for those waves to be read and takes entries again as their chunks return. The rule stays for
larger values of ``BINS``.

ECO 1 adds no flop. The reference model gives 3.441 launched rays a cycle on the sustained workload
in both revisions, because the workload sends eight programs to each bank and never runs a bank
short of chunks (``python3 model/rsd_model.py --workload sustained --cycles 20000 --seed 1
--revision eco``). With more programs in one bank than it has bins, the block at its built 24
bins launches 0.853 rays a cycle in the frozen revision and 0.782 in the ECO revision, with four
ports offering a hit in every cycle, each reading records of its own table group at random, every
record holding one of 33 programs of bank 0, and aging off (runs *Program patterns 1*).

ECO 2, partial-wave counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 adds register ``CNT_PARTIAL`` (0x04C, read only) to the register block at the top. The
driver team wants it in the next stepping. The launch FIFO registers one more bit beside its
counter outputs (``launched``, ``launched_last``): whether the beat taken at the port belongs to a
partial wave. ``ray_count`` runs from 1 to 32, so the bit is its bit 5 inverted
(``launch_header[21]``). The register block adds one to an 8-bit count for each last beat with the
bit set, unless the count is 255, and the AHB slave's address decode maps word 19. What is seen at
the registers is given in *Exuma-RSD interface*, section ECO revision.

The count takes the same path and cycles as ``CNT_WAVES``: the beat is taken at edge ``e``, the
FIFO's registered outputs show it in the next cycle, and the count is one higher from edge
``e + 1``. The core reset clears it through the register block's local reset, and it has no write
port.

ECO 2 adds nine flops: the partial bit in the launch FIFO and the eight count bits. All nine are
clocked by ``core_clk`` itself, the count bits with a load enable like the configuration registers
beside them, so each can join an existing clock leaf and no clock gate is added.

Testing the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision's testbench adds its tests to three of the twelve runs. ``+test=bins`` brings a
bank to 24 free chunks with ``launch_ready`` held low and offers chunk-starting entries one at a
time: the bank must take 22, stop with two free chunks, and take entries again when a chunk
returns. It then offers five back to back into the last five chunks, and none may wait. The same
run times the allocation after a launch and after a miss eviction by the age of the new bin's wave,
against a bin allocated from a free bin, and sends a burst of misses into 24 taken bins, which must
evict the oldest bins in their order. ``+test=waves`` counts mixed full and partial waves and takes
CNT_PARTIAL to 254, to 255 and past it. ``+test=resets`` reads CNT_PARTIAL in the first
``fabric_clk`` cycle after each reset and after a core reset in mid-count. The bank's own bench
checks that ``bank_in_ready`` is high exactly while three chunks or more are free, sends three late
entries where it sends two for the frozen revision, and in ``+test=evictions`` expects each miss
that finds no free bin to leave the bin stage one cycle later than in the frozen revision. The
sustained workload gives 3.382 launched rays a cycle on the ECO revision, as on the frozen one (run
*Testbench, fifth round*).
