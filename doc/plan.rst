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
view only, or on cell counts that the first synthesis will replace.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 14 14 26

   * - Level
     - Module
     - Instances
     - Own cells, first estimate
     - Own cells, planned
     - Macros
   * - top
     - ``exuma_rsd``
     - 1
     - 11,000
     - 9,000
     - none of its own
   * - lookup partition
     - ``rsd_lookup``
     - ``u_lookup``
     - 22,000
     - 30,000
     - 8 x ``fakeram_256x64``
   * - sort bank partition
     - ``rsd_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000
     - 21,000 at ``BINS`` = 32
     - 4 x ``fakeram_256x128`` each

``rsd_lookup`` and ``rsd_bank`` are hardened once each, and the bank's layout is placed four times.
The lookup is larger than its first estimate because it holds the crossbar's entry storage as lane
buffers: 32 slots of 147 bits (4,704 flops) with their read multiplexers, about 8,000 cells. The top
keeps the scheduler, the 4x4 multiplexer, the four-beat launch FIFO and the register block.

``BINS``, the number of bins in a bank, sets the size of the design. It is 32 in this plan and may
lie between 24 and 48. The requirement counts placed cells, so ``BINS`` is chosen after the first
placement of each level, from the growth between synthesized and placed cells that the placement
shows, to bring the placed total nearest to 113,000. A bin costs about 250 cells (a 66-bit record,
its tag compare and its share of the fullest-bin and oldest-bin selection), so one step of ``BINS``
moves the block by about 1,000 cells. At the planned counts (123,000 synthesized at 32 bins) and a
growth of about 10%, the placed total is about 135,000 at 32 bins and about 126,000 at 24. Unless
the first synthesis comes out smaller, you should expect ``BINS`` = 24, and this section will then
state the corrected sizes. No logic is added or removed to reach a count. All figures in this
section are estimates.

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

The synchronized core reset runs through a pipeline of registers, so that it can reach five
partitions and the top's own logic across the die in whole cycles. Edges are counted from
``core_rst_n`` falling, edge 1 being the first rising edge of ``core_clk`` after it.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Register
     - Placed
     - Asserted after
   * - synchronizer output
     - south channel
     - at once
   * - reset stage 1
     - south channel
     - edge 1
   * - reset stage 2
     - south channel
     - edge 2
   * - ``core_rst``, one for each partition and one for the top
     - beside each partition's reset pin
     - edge 3
   * - local reset, in each partition and in the top
     - inside each level
     - edge 4

Every level registers ``core_rst`` once more as its local reset, so all levels leave reset in the
same cycle. The port handshake registers (``hit_ready``, ``fill_ready``, ``launch_valid``) are
cleared by ``core_rst`` itself. They fall at edge 4 and stay low until the local reset has fallen,
so no port is open in a cycle in which the logic behind it is reset. A hit taken at edge 4 is
dropped with the rest of the block's contents.

On release the synchronizer output rises at the second or third edge after the pin rises, and the
local reset falls four edges later. The ports open at the first edge after that. The pipeline
delays both edges of the reset alike, so its depth adds latency and never shortens the reset.

A clock gate whose group holds registers with a reset value (the configuration registers, for
example) opens while the local reset is high, so that the reset reaches them.

Register bridge under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Toggles are never copied across on reset. Each half of the bridge is cleared by its own domain's
reset and by the other domain's reset, which reaches it through a two-stage synchronizer
(``rsd_sync``). The core half takes the fabric's synchronizer output, and the fabric half takes the
top's local core reset. Clearing sets the half's toggle to zero and drops any access that it holds.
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

Each reset must be held low for at least 32 ns, which is 16 ``fabric_clk`` cycles, or 28
``core_clk`` cycles rounded up. The length has to cover everything that the reset clears.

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
   * - **Core reset alone**, from the core half's local reset rising
     -
   * - local core reset through the fabric half's synchronizer
     - 3 fabric_clk cycles, 6.0 ns
   * - fabric half clears its request toggle
     - 1 fabric_clk cycle, 2.0 ns
   * - cleared toggle through the core half's synchronizer
     - 3 core_clk cycles, 3.5 ns
   * - needed
     - 11.5 ns
   * - core half held in reset by a 32 ns pulse
     - at least 29 core_clk cycles, 34.1 ns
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
   * - fabric half held in reset by a 32 ns pulse
     - at least 34 ns after the pin falls

Both cases need less than 12 ns, so 32 ns leaves about 20 ns. When both resets overlap, each half is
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
It takes every macro for that cycle, and the reads due in that cycle move to the next one.
``fill_ready`` is high whenever the core domain is out of reset.

Lane buffers
~~~~~~~~~~~~

Each lane has a buffer of eight slots, and a slot holds the entry, its program, its bank and a
valid bit. A new entry goes into the lowest free slot, and slots leave in any order. A slot is busy
for at least three cycles even when its bank is free at once. It is written, granted by the top and
cleared, and it can take a new entry only in the cycle after it is cleared. With four slots, a lane
at one entry a cycle had a single slot of choice between banks, and the crossbar lost far more than
the 3% in the throughput budget. Eight slots leave five for entries whose bank is busy. The slot
registers, 146 data bits each, are clocked through one clock gate a slot.

Crossbar
~~~~~~~~

The scheduler in channel X sees ``slot_valid`` and ``slot_bank`` of all 32 slots. Each cycle it
grants at most one slot of each lane and one slot to each bank, and only to banks that have credit
and whose ``bank_in_ready`` is high. Lanes that hold slots for one bank take turns in round-robin
order, and within a lane the oldest slot for that bank goes first. The scheduler learns the age
order of a lane's slots from the cycle in which each ``slot_valid`` bit rises, at most one a cycle.
``grant_valid`` and ``grant_slot`` are registered. A granted slot stays masked until
``slot_valid`` shows it empty.

The lookup loads the granted entry into its output register. The top passes ``lane_program`` and
``lane_entry`` through a registered 4x4 multiplexer, selected by the grant delayed to match, onto
``bank_in_*`` of each bank. The crossbar holds no entries, so a blocked bank never stops a lane
that has entries for other banks.

Bank input buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has an input buffer of eight places. The top holds eight credits for each bank after
reset, spends one with each grant, and gets one back for each cycle in which ``bank_in_credit`` is
high. A credit comes back six cycles after the grant that spent it (lookup output, crossbar output,
bank input, bin stage, credit register, credit count), so six credits carry one entry a cycle, and
the other two cover entries that wait for a chunk.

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
Writes reach the macros in order. A write that loses its macro to a read waits, and the entries
behind it wait in the input buffer.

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
2       evicted for chunks      the fullest bin, when free chunks fall below ``WATERMARK``, or
                                whenever ``bank_in_ready`` is low and no launched wave is waiting
                                to be read
3       evicted on a miss       the oldest bin, at once, when a miss finds no free bin
======  ======================  =================================================================

At most one bin launches in a cycle. A launch caused by the entry in the bin stage (full or miss)
goes first, then an eviction for chunks, then an aged bin, the oldest first. Among equally full bins
the lowest-numbered goes. A launched bin is free for allocation in the same cycle, so a miss that
evicts the oldest bin allocates it at once.

The eviction on ``bank_in_ready`` low closes a hang that the watermark alone leaves open. With
``WATERMARK`` at 1, 31 bins of 25 to 31 rays and one of 20 hold 127 chunks, so the one free chunk
holds ``bank_in_ready`` low. No bin is full and free chunks are not below the watermark, so
without this rule nothing launches and no entry arrives. The rule holds in both revisions, each at
its own threshold, since ``bank_in_ready`` falls at one free chunk in this revision and at two in
the ECO revision. It waits while a launched wave is queued, because reading that wave returns its
chunks.

Launch queue
~~~~~~~~~~~~

A launched bin enters the bank's launch queue as a descriptor (program, ray count, reason, wave
number, age and chunk numbers), and its record is free at once. Wave numbers count launches of the
bank from 0 after reset. Waves leave in queue order. While the queue is full no bin launches. The
reference model sets its depth, and eight descriptors are planned.

Reader and macro port rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader reads the head wave's beats in order into the output buffer, one row across the four
macros for each beat. Each macro has one port, and in each cycle it serves, in this order:

#. a pending write to the same macro and row as the read of the beat due next, which goes first
#. the read of the beat due next, while the write waits
#. a write, while any other read waits

The first rule keeps stale data out of a wave. The bin stage counts a ray before its write lands,
so without the rule a bin could launch with a ray whose write is still waiting behind the last beat
of the previous wave, and its read could reach the row first.

Output buffer and wave request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer holds two to four beats. Its depth is the least at which the reference model shows
no idle cycle inside a wave at the workload's write rate. The bank builds each beat's header from the
descriptor, its ``bank_id`` and the beat number, and drives entries beyond the ray count as zero.

``wave_request`` is high when the head wave can leave at one beat a cycle from its first ``take``.
``wave_ready_count`` then gives the wave's beats, ``ceil(c/4)`` for ``c`` rays.

Launch chain and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one bank's whole wave at a time, banks in round-robin order among those whose
``wave_request`` is high. It raises ``take`` for that bank in as many cycles as
``wave_ready_count`` gives, and for no other bank in between. ``take`` pauses while the launch FIFO
has no room, so the cycles of one wave are consecutive only while ``launch_ready`` stays high.
Switching between banks costs no idle cycle.

``take`` leaves the arbiter from a register and is registered again inside the bank. In the cycle
after ``take`` was high at its pin, the bank drives its head beat on ``chain_out_*`` and
``chain_out_n_*``, and it drives its own part as zero in every other cycle. Each chain output is the
OR of the bank's own part with ``chain_w_*`` and ``chain_n_*``. The beat of a ``take`` in cycle
``n`` reaches the FIFO at the end of cycle ``n + 1``.

====  ======================  ======================  ============================  ======================
Bank  ``chain_w_*`` from      ``chain_n_*`` from      ``chain_out_*`` to            ``chain_out_n_*`` to
====  ======================  ======================  ============================  ======================
0     tied low                tied low                bank 2, across V              not connected
1     tied low                tied low                bank 3, across V              not connected
2     bank 0                  bank 3                  launch FIFO, across LAUNCH    not connected
3     bank 1                  tied low                not connected                 bank 2, across Hm
====  ======================  ======================  ============================  ======================

The longest chain path starts at bank 1's output register and runs through banks 3 and 2, with
three channel crossings, to the launch FIFO within one cycle.

The arbiter raises ``take`` for cycle ``n`` only if the FIFO's occupancy in cycle ``n - 1``, plus
the takes of cycles ``n - 1`` and ``n - 2``, plus one, is at most four. The arbiter does not read
``launch_ready``, which would add the port's 590 ps outside share to the ``take`` path. With
``launch_ready`` high, each beat stays in the FIFO for one cycle, so the sum is exactly four in
steady state and the port carries a beat every cycle. A FIFO of three beats would pass only three
beats in four cycles.

Launch FIFO
~~~~~~~~~~~

The launch FIFO holds four beats of 577 bits beside bank 2's east edge. Its head place is the port
register that drives ``launch_valid``, ``launch_header`` and ``launch_data``. A beat leaves when
``launch_valid`` and ``launch_ready`` are both high, and ``launch_ready`` drives only the head's load
enable and the FIFO's read side. A beat from the chain enters the head place when it is free or
leaving, and the next free place behind it otherwise.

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
data phase with OKAY. A legal access takes five to seven ``fabric_clk`` cycles of wait states.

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
plan takes 11.

=====  ====================================  ============
Cycle  Stage                                 Level
=====  ====================================  ============
0      hit register                          lookup
1      multiply                              lookup
2      add and range check                   lookup
3      table group arbitration               lookup
4      SRAM read                             lookup
5      record multiplexer, entry and bank    lookup
6      lane buffer write                     lookup
7      crossbar grant register               top
8      lookup output register                lookup
9      crossbar output register              top
10     bank input register                   bank
11     bin stage                             bank
=====  ====================================  ============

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

The crossbar figure holds only with eight slots a lane. The reference model must confirm it.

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
east        ``launch_valid``, ``launch_header``, ``launch_data``, ``launch_ready``, beside bank 2
south       ``fill_*`` under the lookup, ``ahb_*`` under X and bank 0, ``core_clk``,
            ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``, ``test_mode``,
            ``scan_in``, ``scan_out``
north       none
==========  ======================================================================================

Signal pins are on M4 on the west and east edges and on M5 on the south edge.

Lookup partition (``rsd_lookup``):

==========  ======================================================================================
Edge        Ports
==========  ======================================================================================
west        hit ports, spread over the edge in lane bands
south       fill port
east        ``slot_*``, ``grant_*``, ``lane_*``, ``cfg_table_base``, ``evt_*``, ``core_rst``, scan
==========  ======================================================================================

Sort bank partition (``rsd_bank``), edges as placed in R0:

==========  ======================================================================================
Edge        Ports
==========  ======================================================================================
west        ``bank_in_*``, ``bank_in_credit``, ``bank_in_ready``, ``chain_w_*``, ``cfg_*``,
            ``evt_*``, ``bank_id``, ``core_rst``, scan
north       ``chain_n_*`` and ``chain_out_n_*``, interleaved one track apart so that the pins of
            a mirrored copy meet them across Hm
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
a register, with nothing between pin and register but a load enable, the launch FIFO's read enable
from ``launch_ready``, and the AHB address-phase decode.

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
     - ``slot_*``, ``grant_*``, ``lane_*``, ``cfg_*``, ``evt_*``
     - 764 ps
     - 65% of the cycle outside, register to register through the 12 um channel X
   * - ``rsd_bank``
     - ``bank_in_*``, ``wave_*``, ``take``, ``cfg_*``, ``evt_*``, ``bank_id``
     - 764 ps
     - as for the lookup's crossings
   * - ``rsd_bank``
     - ``chain_w_*``, ``chain_n_*`` in, ``chain_out_*``, ``chain_out_n_*`` out
     - 450 ps
     - leaves 726 ps from the bank's own output register to a chain output, and 276 ps for the
       feed-through from a chain input to a chain output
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

The chain shares bound each bank's part of the chain alone. The longest path, one bank's output,
two feed-throughs and three crossings, must fit in one cycle as a whole (1,141 ps after the
uncertainty). The shares alone don't ensure that, since 726 ps and two times 276 ps add up to more
than a cycle, so only the flat timing of the top shows it.

Floorplan
---------

Data flows west to east. The top may route over the partitions only on M7, which is vertical, so
its long buses run north and south in the channels and its east-west hops stay short.

::

      north
      +--------+---+--------------+---+--------------+---+
      |        |   |    bank 1    |   |    bank 3    |   |
      |        |   |     (MX)   ------->   (MX)      |   |
      |        | X +--------------+ V +-------|------+ L |
      |   LK   |   |      Hm      |   |      Hm      | A |
      |        |   +--------------+   +-------v------+ U |
      |        |   |    bank 0    |   |    bank 2    | N |  east edge:
      |        |   |     (R0)   ------->   (R0)    -----> launch port
      |        |   +--------------+   +--------------+ C |
      |        |   south channel                     | H |
      +--------+---+--------------+---+--------------+---+
      south edge: fill under LK, AHB and test under X and bank 0
      arrows: launch chain

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Region
     - x (um)
     - y (um)
     - Size (um)
     - Contents
   * - die
     - 0 to 381
     - 0 to 305
     - 381 x 305
     - 1.25:1
   * - LK, ``u_lookup``
     - 1 to 73
     - 1 to 304
     - 72 x 303
     - macros in two columns of four at mid-height, lanes in bands from the west edge, fill
       logic at the south
   * - X, channel
     - 73 to 85
     - 0 to 305
     - 12 wide
     - scheduler, 4x4 multiplexer and output registers at mid-height
   * - south channel
     - 85 to 369
     - 0 to 12
     - 12 high
     - register block, AHB slave and bridge, reset synchronizers and pipeline, under X and
       bank 0
   * - ``u_bank0`` (R0), ``u_bank1`` (MX)
     - 85 to 221
     - 12 to 152, 164 to 304
     - 136 x 140
     - macros along the outer edge (south in R0, north in MX), logic towards Hm
   * - ``u_bank2`` (R0), ``u_bank3`` (MX)
     - 233 to 369
     - 12 to 152, 164 to 304
     - 136 x 140
     - as banks 0 and 1
   * - Hm, channels
     - 85 to 221, 233 to 369
     - 152 to 164
     - 12 high
     - feeds of banks 2 and 3, chain from bank 3 to bank 2, wave request and take wires
   * - V, channel
     - 221 to 233
     - 0 to 305
     - 12 wide
     - chain from banks 0 and 1, configuration, event and reset wires of banks 2 and 3
   * - LAUNCH, channel
     - 369 to 381
     - 0 to 305
     - 12 wide
     - launch arbiter, and the launch FIFO beside bank 2

The floorplan script snaps these edges to the placement grid (0.27 um rows, 0.054 um sites).

The lookup reaches over the whole height of the die, 1 um inside the west, north and south edges,
so the hit and fill pins of the top sit right beside its own. At a height of 293 um above the south
channel, the lookup with eight-slot lane buffers would need 75 um of width, 2 um more than the die
has beside the banks and channels. It therefore takes the whole height, and the fill port enters it
straight from the south edge.

Each wide bus crosses a channel as a short hop between facing edges: the lanes into X, the feeds of
banks 2 and 3 along Hm (about 300 signals), the chain across V and across Hm, and bank 2's east edge
into the launch FIFO. The wave request and take wires of banks 0 and 1 run through V, then along Hm
and the south channel to LAUNCH. Pins of each partition face the neighbour that they talk to.

Partition sizes
~~~~~~~~~~~~~~~

A partition starts at 45% utilization, cells and macros over its area, at 0.14 um2 a cell with the
taps included. These sizes will be corrected at the first synthesis.

===================================  =====================  =====================
                                     ``rsd_lookup``         ``rsd_bank``
===================================  =====================  =====================
planned cells                        30,000                 21,000
cell area at 0.14 um2                4,200 um2              2,940 um2
macro area                           8 x 702.24 um2         4 x 1,404.48 um2
                                     = 5,617.9 um2          = 5,617.9 um2
cells and macros                     9,817.9 um2            8,557.9 um2
area at 45%                          21,817.6 um2           19,017.6 um2
chosen size                          72 x 303 um            136 x 140 um
                                     = 21,816 um2           = 19,040 um2
utilization                          45.0%                  44.9%
===================================  =====================  =====================

The height of the lookup is the die's less 2 um, and its width follows from the area. A bank takes
about half of the height that the south channel and Hm leave, and its width follows from its area.

Channels
~~~~~~~~

The top's own cells sit in the channels. Channels are at most 12 um wide.

==============  ===========  ==================================================  =================
Channel         Area         Top logic (estimate)                                Density
==============  ===========  ==================================================  =================
X               3,660 um2    crossbar, about 3,400 cells, 500 um2                14%
LAUNCH          3,660 um2    FIFO and arbiter, about 3,800 cells, 1,000 um2      27%, about 60%
                                                                                 beside bank 2
south channel   3,408 um2    register block, AHB, resets, about 1,900 cells,     10%
                             330 um2
==============  ===========  ==================================================  =================

The launch FIFO (2,308 flops) and the arbiter take about 60% of LAUNCH beside bank 2, where the
FIFO's head must stay. The FIFO's other places may spread north beside Hm and bank 3 if the
placement needs the room.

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
   * - port registers (hit and fill inputs, ``hit_ready``, ``fill_ready``, launch FIFO head,
       AHB registers)
     - 560 to 600 ps
   * - skew across the block
     - at most 100 ps
   * - partition tree, from its clock pin
     - about 300 ps
   * - top trunk, to each partition clock pin
     - about 250 ps, padded
   * - SRAM clock pins
     - about 60 ps before the registers that drive them, inside the window
   * - clock pin slew at the typical corner
     - at most 60 ps

The SRAM clock pins are taken off the tree builder's macro tree and hung on the register tree,
because the macros need about 50 ps of hold at every corner. Clocked 60 ps early, they meet it
without delay buffers at every input. The skew limit of 100 ps includes this offset.
``fabric_clk`` drives the AHB slave and the fabric half of the bridge in the south channel, on its
own tree, which is held to the same window. Clock routing uses M4 and above, and the clock gates
(``rsd_clock_gate``) are part of each partition's tree.

Power
-----

===================  ======================  ======================  ==============
Level                Rails                   Straps                  Supply pins
===================  ======================  ======================  ==============
partitions           M1, M2                  M5, M6                  M6
top                  M1, M2 in channel rows  M5, M6 in the           M9
                                             channels, tied to M7,
                                             and M7, M8, M9 over
                                             the whole die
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
placement. The top passes each partition's ``scan_in`` and ``scan_out`` straight through. No chain
mixes clock domains or ends on a synchronizer's first stage, and the flow balances chain lengths
within a level. ``test_mode`` bypasses the reset synchronizers.

The flow's SDC leaves ``scan_en`` and ``test_mode`` free (no case analysis). An ICG whose enable is
held at 1 passes no clock edge in OpenSTA, so constants there would leave the shift paths behind
the clock gates without hold repair. Only the sign-off SDCs set the two inputs by case analysis, to
0 in func mode and to 1 in shift mode.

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
``bank_in_ready`` low holds there at the new threshold, and without it the hang described under
Launch conditions becomes more likely.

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
