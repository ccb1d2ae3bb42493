Exuma-RSD interface
===================

Exuma-RSD takes ray hits on four ports, finds each hit's shader record, sorts the resulting ray
entries by shader program and launches them as waves of up to 32 rays on one port. This document
gives what you see at the ports and registers of the block and at the boundaries of its two
hardened partitions. It is written so that a testbench can be built from it alone.

Every port of the block is synchronous to ``core_clk`` except the AHB-Lite port, which is
synchronous to ``fabric_clk``. The two clocks are asynchronous to each other. All handshakes
follow the valid/ready rule: a transfer takes place on a rising edge at which both valid and ready
are high, and a source that has raised valid holds it and its data until the transfer.

Formats
-------

Hit record
~~~~~~~~~~

A hit port carries one 160-bit record per transfer. Port ``n`` uses ``hit_data[160*n+159:160*n]``.

============  ==========  ===========================================================
Bits          Field       Meaning
============  ==========  ===========================================================
31:0          ray_id      ray identifier, returned unchanged in the ray entry
63:32         hit_t       hit distance (IEEE single), returned unchanged
87:64         prim_id     primitive index, returned unchanged
119:88        geom_index  geometry index within the instance
143:120       inst_off    instance shader-table offset
151:144       geom_mult   multiplier for the geometry contribution
159:152       ray_contr   ray contribution to the shader-table index
============  ==========  ===========================================================

The shader-table index of a hit is computed without truncation:

``index = TABLE_BASE + inst_off + ray_contr + geom_index * geom_mult``

An index of 1,024 or more is out of range. The hit is still processed with ``index[9:0]``, the
out-of-range counter is incremented and the sticky ``STATUS.range_error`` bit is set.

Shader record
~~~~~~~~~~~~~

The shader table holds 1,024 records of 64 bits.

============  ============  ======================================================
Bits          Field         Meaning
============  ============  ======================================================
15:0          program       shader program index
63:16         root_pointer  byte address of the root data, 256-byte aligned
============  ============  ======================================================

Root data is 256-byte aligned, so ``root_pointer[7:0]`` is not carried into the ray entry. The block
ignores those bits.

Ray entry
~~~~~~~~~

A launched ray is a 128-bit entry.

============  ==============  ==================================================
Bits          Field           Source
============  ==============  ==================================================
31:0          ray_id          hit record
63:32         hit_t           hit record
87:64         prim_id         hit record
127:88        root_pointer    shader record bits 63:24 (root_pointer[47:8])
============  ==============  ==================================================

The entry's sort bank is an XOR fold of the program index to two bits:
``bank = p[1:0] ^ p[3:2] ^ p[5:4] ^ p[7:6] ^ p[9:8] ^ p[11:10] ^ p[13:12] ^ p[15:14]``.

Wave header
~~~~~~~~~~~

Every launch beat carries a 64-bit header, repeated with the wave's fields on each beat.

============  ============  ==============================================================
Bits          Field         Meaning
============  ============  ==============================================================
15:0          program       program index of every ray in the wave
21:16         ray_count     rays in the wave, 1 to 32
23:22         reason        0 full, 1 aged, 2 evicted for lack of chunks, 3 evicted on a bin miss
25:24         bank          sort bank that built the wave
41:26         wave_number   per-bank wave sequence number, from 0 after reset, wraps at 2^16
44:42         beat          beat number within the wave, 0 to 7
48:45         entry_mask    valid entries of this beat, bit k for ``launch_data[128*k+127:128*k]``
63:49         age           cycles from the bin's allocation to its launch decision, saturating at 32,767
============  ============  ==============================================================

A wave of ``c`` rays has ``ceil(c/4)`` beats. Beat ``j`` holds rays ``4j`` to ``4j+3`` of the wave in
arrival order at the bank, and ``entry_mask`` is all ones except on a last, partial beat. Entries
that the mask leaves out are zero.

Top-level ports
---------------

========================  ===  =====  ======================================================
Port                      Dir  Width  Description
========================  ===  =====  ======================================================
core_clk                  in   1      core clock, 850 MHz
fabric_clk                in   1      fabric clock, 500 MHz, asynchronous to core_clk
core_rst_n                in   1      core reset, active low, asserted asynchronously
fabric_rst_n              in   1      fabric reset, active low, asserted asynchronously
hit_valid                 in   4      hit port valid, one bit a port
hit_data                  in   640    hit records, 160 bits a port
hit_ready                 out  4      hit port ready
launch_valid              out  1      launch beat valid
launch_header             out  64     wave header
launch_data               out  512    four ray entries
launch_ready              in   1      launch port ready
fill_valid                in   1      table fill valid
fill_addr                 in   8      table row, records 4*fill_addr to 4*fill_addr+3
fill_data                 in   256    four records, record 4*fill_addr+k in bits 64*k+63:64*k
fill_ready                out  1      table fill ready
ahb_hsel                  in   1      AHB-Lite slave select
ahb_haddr                 in   12     byte address
ahb_htrans                in   2      transfer type
ahb_hwrite                in   1      write
ahb_hsize                 in   3      transfer size, only 3'b010 (32 bits) is legal
ahb_hwdata                in   32     write data
ahb_hready                in   1      bus ready (previous transfer complete)
ahb_hreadyout             out  1      slave ready
ahb_hresp                 out  1      slave response, 1 is ERROR
ahb_hrdata                out  32     read data
scan_en                   in   1      scan shift enable
test_mode                 in   1      test mode, bypasses the reset synchronizers
scan_in                   in   24     scan chain inputs
scan_out                  out  24     scan chain outputs
========================  ===  =====  ======================================================

Hit ports
~~~~~~~~~

The four hit ports are independent. ``hit_ready[n]`` is driven by a register. A port stops taking
hits only when its lane in the lookup partition has no room for another hit, so a stall at one
bank never stops a port whose own lane has room. There is no ordering between rays of different
ports. Rays of one port that go to the same program leave in the order in which they were
accepted at that port, unless a wave boundary separates them.

Launch port
~~~~~~~~~~~

The block raises ``launch_valid`` with a beat from a four-beat launch FIFO. ``launch_valid``,
``launch_header`` and ``launch_data`` come from one of the FIFO's two beat registers through a 2:1
select whose select input is a register, so they change only just after a rising edge of
``core_clk``. The port always shows the oldest beat that the FIFO holds. ``launch_ready`` is read in
the same cycle and reaches only registers.

Cycle by cycle:

- A beat that reaches an empty FIFO at an edge is on the port from that edge.
- A beat on the port stays there, with ``launch_valid`` high and its header and data unchanged,
  until an edge at which ``launch_ready`` is high.
- At the edge that takes a beat, the FIFO's next beat, if it holds one or one arrives at that edge,
  is on the port from that edge. With ``launch_ready`` held high the port therefore carries a beat
  in every cycle in which the FIFO is not empty.

The beats of one wave leave contiguously and in beat order: no beat of another wave comes between
beat 0 and the last beat of a wave. ``launch_valid`` never falls while a wave is incomplete unless
``launch_ready`` has been low since the wave's first beat was on the port, and then only for the
cycles in which the FIFO is empty.
``launch_ready`` may be held low for any number of cycles without loss. While ``launch_valid`` is
low, ``launch_header`` and ``launch_data`` are undefined (after a reset they can be unknown), so you
must not read them then.

Fill port
~~~~~~~~~

A fill beat writes one row of four records into both copies of the table. ``fill_ready`` is high
whenever the core domain is out of reset. Fills have priority over lookups. A lookup whose hit was
accepted in the same cycle as a fill beat or later, and whose record lies in the filled row, reads
the new records. A hit accepted before the fill beat may read either the old or the new record of
that row, so you should fill the table before you send hits that use the rows being filled. The reads due in
a fill cycle move to the next cycle and arbitrate there with that cycle's reads. A lane that then
loses counts a conflict.

Reset
~~~~~

Each reset must be held low for at least 33 ns, which is 28 cycles of ``core_clk`` and 16.5 cycles
of ``fabric_clk``. Below, E1 is the first rising edge of the named clock after the reset pin
changes, E2 the second, and so on. A reset of either domain alone:

- ``core_rst_n``: every core-domain register and counter returns to its reset value, all hits,
  entries and waves in the block are dropped, and the table contents are kept. ``hit_ready``,
  ``fill_ready`` and ``launch_valid`` are low from E2 of ``core_clk`` after the fall, so transfers
  at E1 and E2 may be taken. Fill beats taken then are written into both copies of the table, and
  hits taken then are dropped. A wave that is leaving the launch port is cut short, so the receiver
  can see a wave without its last beat. ``hit_ready`` and ``fill_ready`` are low through E4 and
  high from E5 or E6 of ``core_clk`` after the rise, depending on when the reset synchronizer
  resolves. An AHB access whose address phase is at E1 of
  ``fabric_clk`` after the fall or later, up to E3 after the rise, ends with an ERROR response and
  has no effect. One at E4 to E6 after the rise gets either answer, depending on the phase of the
  two clocks, and one at E7 or later is performed.
- ``fabric_rst_n``: the AHB-Lite slave and both halves of the register bridge return to idle.
  ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the fall, without waiting for an edge. At
  E1 after the fall an open access is dropped and the bus is ignored. A write that had reached the
  core domain before the reset was seen there is performed once. The master must drive IDLE
  while the pin is low, as AHB-Lite requires. An address phase at E1 or later after the rise is
  taken: it is performed and answered OKAY, or it gets ERROR if the core domain is in reset. A
  legal access whose address phase is at E1 to E4 after the rise is performed as if it were at E5
  (E6 when the reset synchronizer resolves late), so it waits up to twelve ``fabric_clk`` cycles.
  Core-domain traffic on the hit, fill and launch ports continues.

The first hit and fill may be offered while ``hit_ready`` is still low, and are taken at the first
edge at which ready is high.

After scan shift, both resets must be applied, at their minimum length or longer, before any
traffic. A shift leaves every register at the value shifted in, and the block's state (the launch
FIFO's copies of its port select among it) is consistent again only after a reset.

AHB-Lite registers
------------------

Only 32-bit, word-aligned accesses are legal. An access of another size, to an unaligned or
unmapped address, or one made while the core domain is in reset, gets the two-cycle ERROR
response. An IDLE or BUSY transfer, or one with ``ahb_hsel`` low, gets a zero-wait OKAY. A legal
access is inserted wait states while it crosses to the core domain and back. Reads of a counter
return the value at the cycle in which the core domain performed the read. Writes to a read-only
field are ignored.

=======  ===============  ====  ==========  =================================================
Offset   Name             Type  Reset       Description
=======  ===============  ====  ==========  =================================================
0x000    CTRL             RW    0x00000001  bit 0 age_enable: aged bins launch (see AGE_LIMIT)
0x004    TABLE_BASE       RW    0x00000000  base added to every shader-table index
0x008    AGE_LIMIT        RW    0x00000400  bits 14:0, an aged bin launches in the cycle after its age
                                            reaches AGE_LIMIT, and at age 2 at the earliest
0x00C    WATERMARK        RW    0x00000008  bits 6:0, the fullest bin is evicted when free chunks plus the
                                            chunks held by launched waves fall below this value
0x010    STATUS           W1C   0x00000000  bit 0 range_error, set by an out-of-range index
0x020    CNT_HITS         RW    0           hits accepted on all ports
0x024    CNT_RAYS         RW    0           rays launched (entries of beats taken at the launch port)
0x028    CNT_WAVES        RW    0           waves launched (last beats taken)
0x02C    CNT_WAVES_FULL   RW    0           waves launched with reason full
0x030    CNT_WAVES_AGED   RW    0           waves launched with reason aged
0x034    CNT_WAVES_EVICT  RW    0           waves launched with reason evicted for lack of chunks
0x038    CNT_WAVES_MISS   RW    0           waves launched with reason evicted on a bin miss
0x03C    CNT_RANGE        RW    0           hits with an out-of-range index
0x040    CNT_FILLS        RW    0           fill beats accepted
0x044    CNT_CONFLICTS    RW    0           lookup cycles lost to table group conflicts
0x048    CNT_CHUNK_WAIT   RW    0           bank cycles in which an entry waited for a free chunk
=======  ===============  ====  ==========  =================================================

Counters are 32 bits and wrap. A write loads the written value, and an event in the same core
cycle as the write is lost. The wave counters count at the launch port, when the wave's last beat
is taken. CNT_RAYS, CNT_HITS, CNT_CONFLICTS and CNT_CHUNK_WAIT can add up to four in one cycle. Bits of a register that the table
does not name read as zero. A write to TABLE_BASE applies to hits accepted after the write has
completed on the bus; hits in flight at that time may use either value.

Partition boundaries
--------------------

Every boundary signal is driven by a register and captured by a register, except the launch chain,
which is timed from the granted bank's output register through at most two banks and the top's OR
of the chain ends of banks 2 and 3 to the top's launch FIFO within one cycle.

``core_rst`` into a partition is the reset pipeline stage before the last. Each partition registers
it once more for its own logic, so all levels leave reset in the same cycle, and uses the
unregistered input to clear its port handshake registers one cycle early.

Lookup partition (``rsd_lookup``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ======  ================================================================
Port                    Dir  Width   Description
======================  ===  ======  ================================================================
core_clk                in   1
core_rst                in   1       reset, active high, synchronous
hit_valid, hit_data     in   4, 640  as at the top
hit_ready               out  4       as at the top
fill_valid, fill_addr,  in   1, 8,   as at the top
fill_data                    256
fill_ready              out  1       as at the top
slot_valid              out  32      lane buffer slot holds an entry, bit ``8*lane+slot``
slot_bank               out  64      bank of each slot's entry, bits ``2*(8*lane+slot)+1:2*(8*lane+slot)``
grant_valid             in   4       the top grants one slot of the lane
grant_slot              in   12      granted slot, bits ``3*lane+2:3*lane``
bankN_valid             out  1       the feed register of bank N (0 to 3) holds an entry
bankN_program           out  16      program of bank N's entry
bankN_entry             out  128     ray entry for bank N
cfg_table_base          in   32      TABLE_BASE
evt_hit                 out  4       a hit was accepted on the lane
evt_range               out  4       a lane's index was out of range
evt_conflict            out  4       a lane lost a table group arbitration
evt_fill                out  1       a fill beat was accepted
scan_en, test_mode      in   1, 1
scan_in                 in   4
scan_out                out  4
======================  ===  ======  ================================================================

Each lane has an eight-slot buffer whose slots can leave in any order. A slot's ``slot_valid`` bit
is the slot's own valid register. When ``grant_valid[lane]`` is high in a cycle, the lane loads the
granted slot into its output register at the end of that cycle and clears the slot, so
``slot_valid`` shows the slot empty in the next cycle. At the end of that next cycle the entry is
loaded into the feed register of the bank that ``slot_bank`` gave for the slot, and
``bankN_valid`` with the entry on ``bankN_program`` and ``bankN_entry`` appear one cycle later,
two cycles after the grant. The top grants at most one slot to each bank a cycle, so two lanes
never meet in one feed register. The top never grants an empty slot, and never grants a slot again
before it has seen it empty. A cleared slot can be refilled in the cycle after it is cleared. Event outputs are
one-cycle pulses from registers.

Sort bank partition (``rsd_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===  =====  ============================================================
Port                       Dir  Width  Description
=========================  ===  =====  ============================================================
core_clk                   in   1
core_rst                   in   1      reset, active high, synchronous
bank_id                    in   2      the bank's number, tied at the top
bank_in_valid              in   1      an entry for this bank
bank_in_program            in   16     its program
bank_in_entry              in   128    the ray entry
bank_in_credit             out  1      one input buffer place has been freed
bank_in_ready              out  1      the bank can take entries that start a chunk
chain_w_valid              in   1      launch chain input from the west bank, low at banks 0 and 1
chain_w_header             in   64
chain_w_data               in   512
chain_out_valid            out  1      launch chain output, east edge
chain_out_header           out  64
chain_out_data             out  512
wave_request               out  1      the head wave is ready to stream
wave_ready_count           out  4      beats of the head wave, 1 to 8
take                       in   1      the arbiter takes one beat of the head wave
cfg_age_enable             in   1      CTRL.age_enable
cfg_age_limit              in   15     AGE_LIMIT
cfg_watermark              in   7      WATERMARK
evt_chunk_wait             out  1      an entry waited for a free chunk this cycle
scan_en, test_mode         in   1, 1
scan_in                    in   4
scan_out                   out  4
=========================  ===  =====  ============================================================

Input and credits. The bank has an eight-place input buffer. After reset the top holds eight
credits for each bank, spends one for each entry that it sends, and gets one back for each cycle in
which ``bank_in_credit`` is high. ``bank_in_ready`` is low when one free chunk or fewer is left; the
top then sends the bank nothing. An entry that needs a new chunk when none is free waits in the
input buffer.

Launch chain. When ``take`` is high in a cycle, the bank registers it, and in the next cycle drives
its head beat on ``chain_out_*``. In every other cycle it drives its own part as zero. The chain
output is the OR of the bank's own part with ``chain_w_*``. Bank 0 feeds bank 2 and bank 1 feeds
bank 3, and the top ORs the chain outputs of banks 2 and 3 into the launch FIFO.

Wave request. ``wave_request`` is high when the bank's head wave can be streamed at one beat a
cycle from the first ``take``. ``wave_ready_count`` gives the head wave's beats while
``wave_request`` is high. The arbiter raises ``take`` once for each beat of the wave. The takes of a
wave are consecutive while the launch FIFO has room, and can pause when ``launch_ready`` has been
low, so the bank must hold its next beat for as long as ``take`` is low. The bank lowers
``wave_request`` from the cycle after the first registered ``take`` until its next wave is ready, so
the arbiter must not read a bank's ``wave_request`` in the cycle in which ``take`` is high at the
bank's pin and in the next cycle. Event outputs are one-cycle pulses from registers.

Where requests meet
-------------------

============================================  ========================================================
Case                                          Outcome
============================================  ========================================================
fill beat and a lookup on the same record      the fill is written first; see Fill port
more than two lanes read one table group       two are served, the others retry next cycle, in
in a cycle                                     round-robin order between lanes
several lanes hold slots for one bank          one slot a cycle goes to the bank. Each bank keeps a
                                               lane priority of its own and takes the first lane
                                               from it that no other bank took in that cycle. The
                                               priority then moves past the granted lane, or stays
                                               on a lane ahead of it that asked and was taken by
                                               another bank. Lanes that keep asking for one bank
                                               win it in turn, whatever the rhythm in which it
                                               opens. While another bank stays closed and keeps the
                                               first choice, a lane whose oldest slot has waited 16
                                               cycles asks only for that slot's bank and is granted
                                               within four of its openings. Oldest slot first
                                               within a lane
one lane holds slots for several banks         at most one slot a cycle leaves the lane. The banks
                                               choose one after another, and the first of them
                                               passes the first choice on after each cycle in which
                                               it is open. The lane goes to the first open bank in
                                               that order that chooses it. A closed bank never
                                               holds the lane
a launch and an allocation on one bin          the launched bin is free for allocation in the same
                                               cycle (this revision)
bank read and write on one macro               a read for the head beat of the output buffer, or for
                                               either of the next two beats while the head wave
                                               streams, wins, and other reads yield. A read never
                                               passes a queued write to the same macro and row
several banks request a launch                 the arbiter grants one whole wave at a time, banks in
                                               round-robin order
beats of banks 2 and 3 at the top's chain OR   never in one cycle: ``take`` is high for at most one
                                               bank a cycle, and every other bank drives zeros
AHB access during a core reset                 ERROR, no effect
write and event on one counter in one cycle    the write wins
a range event and a write that clears          the bit stays set
``STATUS.range_error`` in one cycle
============================================  ========================================================

Each table group keeps a priority lane, lane 0 after a core reset. When more than two lanes read
the group in one cycle, the first two of them in lane order from the priority lane (lane 3 is
followed by lane 0) are served, and the priority moves to the lane after the second of them, so
the lanes that lost lead in the next cycle. In a cycle in which two lanes or fewer read the group,
its priority stays where it is. You can verify this with ``CNT_CONFLICTS`` from a reset: lanes 1
and 2 on one group in one cycle, then lanes 0, 2 and 3 on it in one cycle with a second hit on
lanes 0 and 3, count exactly one conflict.

ECO revision
------------

The ECO revision carries two changes after the netlist freeze. Everything above holds for it
except what this section gives.

Sort bank partition
~~~~~~~~~~~~~~~~~~~

``bank_in_ready`` is low when two free chunks or fewer are left, and the top then sends the bank
nothing. It falls at the first edge after the cycle in which an entry takes the chunk that leaves
two, and it rises at the first edge after the cycle in which a returned chunk makes three. The two
chunks kept back serve the entries that the top granted before it saw the fall.

An entry that misses when no bin is free stays in the bin stage for one cycle more. In the cycle in
which it reaches the bin stage, a bin launches: the one that launches in that cycle anyway, or else
the oldest bin, evicted with reason 3. The entry allocates that bin in the next cycle, so its
``bank_in_credit`` comes one cycle later than in the frozen revision, and its bin's age counts from
the cycle of the allocation. In the cycle after a write that clears ``CTRL.age_enable`` or raises
``AGE_LIMIT``, such an entry can wait one cycle before the oldest bin launches.

============================================  ========================================================
Case                                          Outcome in the ECO revision
============================================  ========================================================
a launch and an allocation on one bin         the launched bin is allocated in the next cycle, never
                                              in the cycle of its launch
============================================  ========================================================

Registers
~~~~~~~~~

The ECO revision adds one register. Offset 0x04C, unmapped in the frozen revision, is mapped.

=======  ===============  ====  ==========  =================================================
Offset   Name             Type  Reset       Description
=======  ===============  ====  ==========  =================================================
0x04C    CNT_PARTIAL      RO    0x00000000  bits 7:0, partial waves launched, stopping at 255
=======  ===============  ====  ==========  =================================================

A partial wave has a ``ray_count`` below 32. It is counted when its last beat is taken at the launch
port, and the count is one higher from the first rising edge of ``core_clk`` after the edge that
takes that beat, as for ``CNT_WAVES``. At 255 the count stays until the next core reset. Unlike the
other counters, CNT_PARTIAL is eight bits wide, and bits 31:8 read as zero.

CNT_PARTIAL is a core-domain register, so ``core_rst_n`` clears it and ``fabric_rst_n`` alone leaves
it as it is. The access rules of the other registers apply. An access in the first ``fabric_clk``
cycle after a core reset ends with ERROR, as any access does up to E3 after ``core_rst_n`` rises,
and the first read answered OKAY after the reset returns 0 unless a partial wave has been counted
since. A read in the first ``fabric_clk``
cycle after a fabric reset alone is performed and returns the count kept through that reset. A
write to 0x04C is a legal access: it is answered OKAY and leaves the count as it is, also when a
partial wave is counted in the same cycle.
