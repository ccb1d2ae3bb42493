Exuma-RSD design review
=======================

The plan was reviewed before any design work, from the requirements and the plan alone. Concrete
cases were worked through it step by step (areas and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards),
and its budgets were recomputed. Only faults that could be shown with a failing case are listed.
Every finding was accepted and the plan was fixed. A second review of the fixed plan found five
more cases, which are in the second table.

The last column says whether the test or run that covers a finding has passed. Testbench runs are
named by their plusargs, and every one of them passes at this revision. The model run is
``model/rsd_model.py`` on the sustained workload (run *Reference model throughput*). Placement
figures come from the first placement of each level and are estimates. Every level has since
been routed to GDS and had a whole sign-off run, and the scan shift simulation, flat timing and the
clock tree check have run on the final netlists (runs *Whole sign-off run 4* to *6* and *Own checks
1*). A finding whose run still fails stays open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - One registered ready bit per lane, with two-entry queues per lane and bank. The top had to
       commit three entries of unknown bank per ready, so a lane was open at most two cycles in
       three (2.0 to 2.67 rays a cycle).
     - Lane buffers in the lookup whose slots leave in any order (now eight slots, DR-19). The
       top scheduler sees every slot's bank and grants, so a lane's flow control stays inside the
       lookup.
     - ``+test=full_rate`` (each lane to its own bank at 4.000 hits a cycle, all lanes to one
       bank), ``+test=workload`` (3.364 rays a cycle), model run (3.451)
     - passed
   * - DR-2
     - serious
     - Crossbar entry storage of 16 x 2 x 144 bits, about 1,900 um2 of scan flops, filled 69% of
       the 12 um channel X before its multiplexers and wiring.
     - The entry storage moved into the lookup's lane buffers. The top keeps the scheduler, the
       4x4 multiplexer and the output registers, and the planned sizes were corrected.
     - Top placement with partition abstracts (X at 25.3% utilization), top global route
       estimate (4,782 overflows in X, 18,900 pushed over the partitions), the floorplan check
       script
     - open: X clear (4 gcells over), 8,241 over beside it (run *Top level, fourth routing run*)
   * - DR-3
     - serious
     - Merging the banks at the east edge put two 577-bit buses on each of banks 2 and 3, that is
       577 to 1,154 vertical nets in the 12 um LAUNCH channel, which has 578 usable tracks.
     - A wired-OR launch chain through the banks (0 to 2 and 1 to 3 across V, 3 to 2 across Hm).
       Only bank 2's east edge feeds the launch FIFO.
     - Top global route estimate with bank abstracts (559 overflows in LAUNCH, 36 in Hm, none in
       V, but X overflows), flat timing of the chain at SS (not run)
     - open: LAUNCH 961 gcells over (same run)
   * - DR-4
     - serious
     - A two-beat output buffer with writes always winning the macro. A bank written every cycle
       lost one or two cycles inside each full wave, and the port fell to 2.7 to 3.1 rays a
       cycle.
     - The read for the beat due next wins its macro, except against a write to the same row
       (DR-15), and so does a read for either of the next two beats while the head wave streams.
       The output buffer holds four beats. The model shows no idle cycle inside a wave from two
       beats, and fewer writes losing their macro with more (3.15 to 3.18 rays a cycle at two
       beats, 3.36 to 3.39 at four).
     - ``+test=stream`` (one entry a cycle into a streaming bank, no idle cycle inside a wave),
       ``+test=workload``, model run
     - passed
   * - DR-5
     - serious
     - A 20-ray aged wave leaves the second row of its third chunk unread. Returning a chunk only
       after its second row leaked it, and a bank ran out of chunks after about 6,000 cycles and
       hung.
     - A chunk returns when the last of its rows that holds rays of the wave has been read.
     - ``+test=waves`` (200 aged waves of 1 to 4 and 17 to 20 rays in each bank, asserting in
       every cycle that free, binned and queued chunks add up to 128)
     - passed
   * - DR-6
     - serious
     - The AHB bridge's toggle handshake across resets. A write answered ERROR during a core
       reset was performed after it, a fabric reset after an odd number of accesses made the core
       run a phantom access, and a short reset completed the next access with stale data.
     - First, each side loaded the other side's synchronized toggle on reset, and the
       acknowledge carried an executed bit. That still failed (DR-16). Now either reset clears
       both halves, accesses are refused with ERROR while the core domain is in reset, and each
       reset lasts at least 33 ns, which covers the round trip.
     - ``+test=resets`` and ``+test=reset_sweep`` (each reset at its minimum length in every cycle
       of a read and a write, from a random start, and an access in the first fabric cycle after)
     - passed
   * - DR-7
     - serious
     - With only buffers between the AHB pins and registers, ``ahb_hreadyout`` in a data phase
       could not reflect its address phase. There was no wait state, no two-cycle ERROR and no
       zero-wait OKAY for an IDLE.
     - The address-phase inputs are decoded straight into the data-phase ``ahb_hreadyout`` and
       ``ahb_hresp`` registers, with about 1.16 ns inside the block.
     - ``+test=ahb`` (IDLE zero-wait OKAY, two-cycle ERROR, read after write,
       ``ahb_hreadyout`` high in reset)
     - passed
   * - DR-8
     - major
     - ``launch_ready`` could fall with up to six beats in flight in registered stages that could
       not hold them, so beats were lost or overwritten.
     - A launch FIFO at the east edge, now of four beats (DR-18). The arbiter raises ``take``
       only with room for every beat in flight, and the FIFO head follows valid/ready in the same
       cycle.
     - ``+test=launch_stall`` (random ``launch_ready`` drops mid-wave, each ray launched exactly
       once, the beats of a wave contiguous)
     - passed
   * - DR-9
     - major
     - ``BINS`` + 1 programs in one bank, no bin full and free chunks above the watermark. The
       miss waited for the age limit, and with aging off the block hung.
     - A miss that finds no free bin evicts the oldest bin at once as a partial wave.
     - ``+test=bins`` (33 programs of one bank in turn, aging off, with a bound on forward
       progress)
     - passed
   * - DR-10
     - major
     - ``hit_ready``, with a synchronous reset, fell one cycle after ``core_rst`` rose, so a hit
       was accepted while the logic behind it was being reset and was lost.
     - The port handshake registers are cleared from ``core_rst``, the reset stage before the
       last, and stay low until the local reset falls.
     - ``+test=resets`` (core reset in mid-traffic with ``hit_valid`` held high, accepted and
       launched hits matched, an access in the first cycle after the reset)
     - passed
   * - DR-11
     - major
     - Port registers at a mean latency of 450 ps, against neighbours balanced to 600 ps.
       Because sign-off counts budgets from the mean arrival, it hid 150 ps of setup on inputs and
       of hold on outputs.
     - Port registers at 560 to 600 ps and every sink at 500 to 600 ps from the clock pin at SS,
       with a padded trunk.
     - Flat timing with the neighbours as a clock at 600 ps latency (setup at SS, hold at FF),
       the clock latency script of each level, sign-off of each level
     - open: flat timing -304.2 ps setup and -182.9 ps hold, clock tree 482 to 821 ps at SS (run *Own checks 1*)
   * - DR-12
     - major
     - ``BINS`` chosen on synthesized cells. About five hold buffers per SRAM input (2,760 a
       bank) and the scan hold buffers add about 19%, so 113,000 synthesized cells become about
       135,000 placed.
     - SRAM clock pins about 60 ps early, so that macro hold needs no delay buffers. ``BINS`` is
       set from the growth that the first placement shows, and the expected placed count is
       stated.
     - Placement of each level (synthesized to placed: lookup 30,574 to 31,956, bank 32,345 to
       33,347, top 14,662 to 19,709 with 2,899 tie cells). ``BINS`` is 24, and the corrected sizes
       are stated in the design plan. Hold buffers are counted after the clock tree (not run).
     - open: hold buffers
   * - DR-13
     - major
     - Shift-mode constants in the flow's SDC held the test enable of every ICG at 1, so OpenSTA
       passed no clock edge through it and the chain steps behind the gates got no hold repair.
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and only the sign-off SDCs set
       them.
     - Sign-off of each level (shift-mode hold at the fast corner), the scan shift simulation
     - open: shift-mode hold fails in the lookup (-182.9 ps) and the top (-133.2 ps) at FF; the scan shift passes at every level
   * - DR-14
     - minor
     - The top's grid had straps only on M7 to M9, so its own cells in the channels had no rails.
     - Channel rows get M1 and M2 rails and M5 and M6 straps, tied to the M7 straps.
     - Sign-off of the top (grid and IR drop)
     - open: grid passes, IR drop 2.16% against the top's 1.0% (run *Whole sign-off run 6*)

Found without a fault: the die and partition areas at 45%, the pin counts on every edge, the Hm
feed of banks 2 and 3 (about 300 signals), the port budgets against register placement, SRAM path
timing with the derate, clock insertion adding up to at most 600 ps, and the IR split.

Not checked by the review, and covered instead by a later run:

=============================================  ================================================
Item                                           Run and result
=============================================  ================================================
logic depth of the bin loop at SS              first placement of ``rsd_bank``: no bin-stage
                                               endpoint fails (worst slack -0.25 ps, on the
                                               launch chain feed-through only), estimate
lookup conflict rate with in-order retries     model run: 0.139 rays a cycle
IR drop with real bump sources                 chip integration, beyond the block's M9 pins
SLVT share                                     first placements: lookup 4.2%, bank 14.8%,
                                               top 10.4%, estimates
cells moved by each ECO                        none: ECO 1 adds 3 cells to the bank and removes
                                               1 (run *ECO run 4*), ECO 2 adds 146 to the top
                                               and sweeps 77 (run *ECO run 3*)
=============================================  ================================================

Second review
-------------

All five cases were accepted, and the design follows the fixes. Each fix holds in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
     - Status
   * - DR-15
     - major
     - A read could overtake the waiting write of the same ray. Bin P holds one ray, and the
       second ray's write waits behind the last beat of the previous wave. P ages out, and the
       read of its only beat wins the macro before the write, so the wave carries stale data.
     - Accepted. A read never passes a queued write to the same macro and row, which goes
       first.
     - The bank's own bench, ``+test=hazard`` (592 cases of the two-conflict sequence, every
       ray's data checked), which fails on the unfixed rule (``[[fault]]`` in the bank's sign-off
       configuration, run *Testbench, second round*), and ``+test=stream`` and ``+test=waves``
     - passed
   * - DR-16
     - serious
     - The toggle handshake did not settle after a fabric reset with repeated register
       accesses, because copying the toggles on reset let a pulse circulate between the halves.
     - Accepted. Toggles are never copied. Either reset, synchronized into the other domain,
       clears both halves, and an access while the core domain is in reset ends with ERROR.
     - ``+test=resets``, ``+test=reset_sweep``
     - passed
   * - DR-17
     - major
     - A bank could stop taking rays with nothing to launch. With 31 bins of 25 to 31 rays, one
       of 20, 127 chunks in use and a watermark of 1, ``bank_in_ready`` is low, nothing is
       evicted and no bin is full. The first ECO widens the case.
     - Accepted. The fullest bin is evicted whenever ``bank_in_ready`` is low for lack of chunks
       and no launched wave is waiting to be read, in both revisions at their thresholds.
     - ``+test=waves``, whose full-bank phase passes with no hang. At 24 bins the bins cannot
       hold 127 chunks, and the case resolves by miss evictions. The same run passes on the ECO
       revision's patched RTL (run *ECO RTL 1*), where the rule still cannot fire at 24 bins.
     - passed
   * - DR-18
     - serious
     - A three-beat launch FIFO with a registered ``take`` carried at most three beats in four
       cycles.
     - Accepted. The FIFO holds four beats, ``take`` is registered inside the bank, and the bank
       drives its beat in the cycle after ``take``.
     - ``+test=workload``, ``+test=stream``, model run (three beats carry 0.75 beat a cycle, four
       carry 1.0)
     - passed
   * - DR-19
     - serious
     - Four slots per lane cost the crossbar far more than the 3% in the throughput budget,
       because a slot is busy for three cycles even when its bank is free.
     - Accepted. Eight slots per lane, with wider slot and grant ports and a larger lookup
       partition.
     - Model run (2.39 rays a cycle with four slots, 3.38 with eight), ``+test=workload``
     - passed

Changes after the first placement
---------------------------------

The first top placement showed a fault that the reviews did not. The change below moves ports of
both partitions to other places on their edges, and the bank's input port to another edge. It has
not had a review of its own yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-20
     - serious
     - With the lookup's crossbar ports in lane bands along its whole east edge and the banks'
       input ports spread over the lower half of their west edges, every lane bus and every bank
       feed runs along channel X to the scheduler at mid-height. The global route estimate of the
       first top placement overflowed 25,026 gcells, 4,646 of them in X and most of the rest over
       the partitions beside it.
     - The lookup's crossbar ports all sit within about 50 um of mid-height, every other track,
       and each bank's ``bank_in_*`` ports sit at the west end of its north edge, which faces
       Hm, so that the lane buses, the scheduler and the feeds of banks 0 and 1 meet at the
       corner where X meets Hm, and the feeds of banks 2 and 3 run along Hm.
     - Top global route estimate on placed partitions (run *Top level, global route with moved ports*): 8,165
       gcell overflows, 36 of them in X, the rest at the corner of X and Hm and in LAUNCH
     - open

Crossbar multiplexer in the lookup
----------------------------------

The top's routes kept 6,179 gcells over at the corner of X and Hm, where the 4x4 multiplexer met
the lane buses and the feeds (run *Top level, second routing run*). The multiplexer and its output
registers moved into the lookup, whose feed ports now face the banks' inputs (run *RTL change 1*).
This change had a review of its own, from the requirements and the changed plan alone. It found
no fault in the cycles, the credits, ``bank_in_ready``, reset or scan, and the three below, all
accepted.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-21
     - minor
     - The feeds of banks 2 and 3 kept the crossings' 764 ps outside budget, although their top
       wire is now about 360 um (south channel, V, into Hm), 305 to 405 ps when buffered at SS.
       With both partitions using their full share, the top keeps 387 ps, and the slack under
       the budgets is -33 to -123 ps once the clock window of DR-11 is met.
     - The lookup's feeds are ports of their own a bank (``bank0_*`` to ``bank3_*``). Those of
       banks 2 and 3 take 950 ps outside, so their registers stand beside the pins and the top
       keeps about 800 ps for the wire.
     - Lookup sign-off slack on ``bank2_*`` and ``bank3_*``, and flat timing across the
       hierarchy
     - open
   * - DR-22
     - minor
     - The lookup's size was set before the move. The 580 feed registers, their multiplexer and
       the repeaters to the south end add about 500 um2, so the lookup starts at about 47%
       rather than 45%, and the plan's tables still counted the multiplexer at the top.
     - The lookup keeps its die, since 47% lies within the floorplan check's 45 +- 5%, and the
       top's channels stay as they are. The plan's tables are corrected from the next placement.
     - Floorplan check of the lookup (``make check-rsd_lookup``)
     - passed: 47.1% at floorplan; the plan's sizes restated
   * - DR-23
     - minor
     - The plan's text still put part of the crossbar in Hm, left the 290 feed wires and their
       repeaters out of the south channel, and named no channel for ``bank_in_credit`` and
       ``bank_in_ready`` of banks 2 and 3. Through V, the south channel and X (about 525 um)
       those wires would not fit the scheduler's cycle, and through Hm (about 185 um) they do.
     - The plan's floorplan text and tables are corrected, and name Hm for the ready and credit
       wires of banks 2 and 3.
     - Top global route and flat timing
     - open

Single chain input and the 45% floorplan
----------------------------------------

RTL change 2 gives every bank one chain input, ORs the chain ends of banks 2 and 3 at the top, and
splits the launch FIFO's output register into two beat registers behind a registered select. In
the same period the partitions were sized at 45% (lookup 76.788 x 332.64 um, bank 158.544 x 155.52
um), the lookup's feeds of all four banks moved to its east edge around Hm's centre, with banks 2
and 3 fed along Hm at 764 ps, and the bank's ``bank_in_*`` pins moved to the north end of its west
edge, with the chain pins at equal heights over the rest of the west and east edges and the clock
pin on the north edge. These changes were reviewed from the requirements, *Exuma-RSD design plan*
and *Exuma-RSD interface* at commit ``0e449b2``, runs *RTL change 1* and *RTL change 2*, and the RTL
of ``rsd_launch_fifo``, ``rsd_launch_arbiter``, ``rsd_bank_outbuf``, ``rsd_bank`` and
``exuma_rsd``. The top's floorplan script was not read. No layout, route or flat timing of the
change exists yet, so every wire and gate delay below is an estimate, from the buffered wire rate
of DR-21 (360 um in 305 to 405 ps at SS) and the kit's SS liberty for RVT cells. The launch FIFO
and the arbiter were also run in a harness made for this review and not kept in the repository: a
SymbiYosys proof (abc pdr) with the arbiter's requests free, once with no reset after the first and
once with core resets of any length in any cycle, and eight Verilator runs of 400,000 cycles with
random ``launch_ready`` patterns, random requests and 1,576 core resets in all. The proof failed on
a copy of the FIFO that loads A first, and the simulation on that copy and on a room rule of five
beats. The checks in the first table found no fault. The six findings in the second table are
open.

=============================================  ================================================
Checked without a fault                        Result
=============================================  ================================================
launch FIFO cycle by cycle, with ready         No beat is lost, repeated or reordered. The port
toggling, long stalls, ready low in the        shows the oldest held beat whenever one is held
cycle a beat arrives and core resets in        and keeps it while ready is low, and
mid-wave                                       ``fifo_held`` equals the beats held (both proofs
                                               pass, no simulation error).
the arbiter's room rule against the new        At most four beats are held or on their way, and
``fifo_held``                                  the store never needs a third place (proof, with
                                               the RTL's own store checks).
two banks on the chain in one cycle            ``take`` is one-hot from one arbiter register, and
                                               a bank drives its beat only in the cycle after
                                               its own ``take`` (proof).
port rule with the new select                  The plan's rule holds. ``launch_ready`` reaches
                                               only ``valid_a``, ``valid_b``, ``sel`` and
                                               ``launched`` (RTL).
launch outputs with the fan-out of ``sel``,    Three buffer levels to its 577 select inputs take
FIFO beside bank 2                             about 200 ps at SS, so ``sel`` to a pin beside it
                                               takes about 450 of the 551 ps inside.
feeds of banks 2 and 3 at 764 ps               About 230 um of top wire (X, Hm's 158.544 um, V
                                               and the jogs to the pins) takes 196 to 260 ps of
                                               the 387 ps that the top keeps, so at least 27 ps
                                               remain after the 100 ps clock window of DR-11.
pin counts                                     The bank's west edge takes about 760 pins on
                                               3,240 M4 tracks. The lookup's 580 feed pins, one
                                               every third track, take 83.5 um around Hm's
                                               centre. Hm's west mouth carries about 294
                                               signals on about 700 horizontal tracks.
bank size and die area                         The bank's 10,960 um2 at floorplan over its new
                                               core of 157.464 x 154.44 um is 45.1%. The die at
                                               1.25:1 is about 433.45 x 346.77 um, 150,300 um2,
                                               within 150,500 um2 (see DR-26).
reset and scan                                 The valid flags and ``sel`` clear at the edge
                                               after ``core_rst`` rises and stay clear until the
                                               local reset falls, the store clears with the
                                               local reset before the FIFO takes beats again,
                                               the four clock gates open on ``scan_en``, and
                                               every gate enable comes from registers (RTL,
                                               proof with resets).
=============================================  ================================================

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix proposed
     - Covered by
     - Status
   * - DR-24
     - serious
     - The launch pins lie beside bank 2, so for each of the 576 header and data bits either bank
       3's chain end or, for a FIFO place beside bank 3, bank 2's chain end and the launch output
       cross the line of bank 3's south edge inside LAUNCH. Bank 3's chain pins face LAUNCH alone,
       and the top routes over a bank only on vertical M7. LAUNCH is 11.934 um wide, which holds
       331 M3, 248 M5 and 186 M7 tracks (pitches of 36, 48 and 64 nm), 765 in all before the M5
       and M7 straps and the pin access of the FIFO's own cells, and DR-3 counted 578 usable.
       Before the change bank 3's beat crossed Hm as short hops between the banks' Hm-facing
       edges, spread over 158.5 um, and this line carried only bank 3's wave and take wires. The
       change brings back the failing case of DR-3 there, where the fourth top route already had
       961 gcells over in LAUNCH.
     - Cross Hm between the banks again for bank 3's branch, through an output copy of
       ``chain_out_*`` on the bank's Hm-facing edge (an output needs no tie cell) and a chain
       input there that only bank 2 uses. Tie the unused input groups of banks 0, 1 and 3 through
       a few shared tie cells rather than one a pin, which meets the change's tie-cell reason
       without moving the crossing. The path from bank 1 then passes banks 3 and 2, as before
       the change. If the OR stays at the top, the plan must give this line's tracks.
     - Run *Top level, fifth routing run*: the global route holds the crossing with no overflow
       once every vertical track is given to it. Run *Top route 6*: the detailed route ends after
       24 rounds with 90 violations, every one in LAUNCH where the chain's wires turn into the
       launch FIFO; *Whole sign-off run 8* reads 80 router violations and 13 shorts there.
       *Whole sign-off run 13* (route 8): 37 violations and 1 short, 31 of them at the stacks of
       the M5 straps 2.9 um from the banks' edge and at wrong-way M6 along it, which the top's
       grid now keeps clear; not yet routed (run *Top level, ninth routing run*)
     - open
   * - DR-25
     - major
     - The chain budget leaves the top 391 ps for two channel crossings, the OR, the FIFO's load
       select and setup, and has no run along LAUNCH. At the outer ends of banks 2 and 3 the two
       OR inputs of one bit are about 2 x 155.52 + 11.83 = 323 um apart. With the launch pins
       lined up with bank 2's chain outputs, as the top's floorplan has them (run *RTL change
       2*), that bit's FIFO place is beside bank 2's pin, and bank 1's beat takes its own 450 ps,
       bank 3's 300 ps and about 320 um down LAUNCH, 271 to 360 ps. The OR2, the load select and
       the beat register's setup add about 45, 45 and 35 ps, so the top needs 396 to 485 ps, 5
       to 94 ps over its share. With the uncertainty counted once, as flat timing counts it
       (415 and 265 ps in the banks, 461 ps at the top), the slow end still misses by 24 ps
       before OCV and the clock window of DR-11. A FIFO place beside bank 3 moves the run into
       bank 2's branch.
     - The Hm crossing of DR-24 removes the run. If the OR stays at the top, assign the launch
       pins beside bank 2 in the reverse order of the chain pins, so that a bit whose chain pins
       lie far from Hm is launched near Hm. Its longest branch is then about 170 um (144 to 191
       ps), which leaves about 75 ps of the 391 ps. The plan should give the run in the chain
       budget and count the uncertainty once.
     - Flat timing of the chain at SS, from the output registers of banks 0 and 1 through banks
       2 and 3 to the FIFO (not run)
     - open
   * - DR-26
     - minor
     - With 45% banks the plan's derivation of the die no longer closes. The bank column is 11.88
       + 2 x 155.52 + 11.88 + 0.54 = 335.34 um high, and the width, with the lookup at 76.788 um
       and the plan's channels, hit strip and banks, is about 433.45 um, which is 1.293:1. At
       1.25:1 the die is about 346.77 um high, and 11.4 um of its height has no region in the
       plan. Added to the south channel or Hm it makes a channel of 23.3 um against the 12 um
       limit, and the top's port table has nothing on the north edge.
     - Give the 11.4 um a region of its own in the plan (a north channel within 12 um, with its
       rows, rails and straps, or a placement blockage), and derive the die from it. The width
       then leaves about 0.3 um before 150,500 um2, so no channel can grow.
     - The top's channel and utilization check (``make area-exuma_rsd``) and the die in the
       top's next placement record
     - open
   * - DR-27
     - minor
     - At commit ``0e449b2`` the design plan still gives the floorplan before these changes. Its
       tables give the lookup as 73.44 x 332.64 um with 10,842 um2 at 45.2% (43.2% of the new
       core), the banks as 158.544 x 159.84 um and the die as 430.110 x 343.980 um. Its port
       tables put the bank's ``bank_in_*`` on the north edge and the lookup's ``bank2_*`` and
       ``bank3_*`` at the south end of its east edge, and give those feeds 950 ps. Its floorplan
       text runs them along the south channel and up V, and puts the FIFO beside bank 2 alone,
       where run *RTL change 2* expects it beside both banks. A check or constraint written from
       the plan follows the old floorplan.
     - Restate the plan's tables and floorplan text from the floorplan run of the changed pins,
       with that run's figures.
     - Floorplan checks of both partitions (``make check-rsd_bank``, ``make check-rsd_lookup``)
       and the top's next placement record
     - open
   * - DR-28
     - minor
     - The port's contents while ``launch_valid`` is low changed. A transfer that empties the
       FIFO turns ``sel`` to the other register, which holds an older beat or, after reset,
       nothing. A four-state simulation of ``rsd_launch_fifo`` (Icarus) that takes one beat
       after reset shows ``launch_header`` and ``launch_data`` unknown from that edge, with
       ``launch_valid`` low. Before the change the output register kept the beat just taken.
       With a beat every second cycle and ``launch_ready`` high, the 576 outputs now alternate
       between each new beat and a stale one, which can double their toggles. The interface says
       nothing about header and data while ``launch_valid`` is low.
     - Turn ``sel`` on a transfer only when the other register holds a beat or loads one at that
       edge. The port then keeps the taken beat as before, and ``launch_ready`` still reaches the
       same four flops. Otherwise the interface must say that header and data are undefined, and
       can be unknown, while ``launch_valid`` is low.
     - Taken in its second form: the interface's launch port section now says that header and
       data are undefined, and can be unknown, while ``launch_valid`` is low. The sustained
       workload's activity at the launch pins for power is not yet measured.
     - open
   * - DR-29
     - minor
     - A core reset in mid-wave. ``core_rst`` rises at E1 and clears the FIFO's valid flags at
       E2, so ``launch_valid`` is still high in the cycle before E2, and with ``launch_ready``
       high the beats on the port at E1 and at E2 are both taken. A simulation of
       ``rsd_launch_fifo`` with ``core_rst`` raised at E1 shows the transfer at E2. The rest of
       the wave is dropped, so the receiver gets a wave without its last beat. The interface says
       that a transfer at E1 may be taken, and that ``launch_valid`` never falls while a wave is
       incomplete unless ``launch_ready`` has been low, with no exception for a reset.
       ``hit_ready`` and ``fill_ready`` clear from ``core_rst`` in the same way, so a hit or a
       fill at E2 is also taken and then dropped.
     - State in the interface's Reset section that transfers at E1 and E2 complete on every core
       port, and that a core reset can end a wave at the launch port before its last beat, with
       no later beat of that wave.
     - ``+test=resets`` with the core reset in mid-wave and ``launch_ready`` high, checking the
       beats at E1 and E2 and none after (run *Testbench, second round*); the interface's Reset section now
       says so
     - passed

Findings on the first full pass
-------------------------------

The first pass through every level (runs *Sign-off 4* to *Sign-off 6* and *Own checks 1*) was read
against the requirements, the design plan and the scripts at commit ``dc8117b``. Each finding below
is either fixed at its cause, with the run that shows it, or shown wrong by a run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-30
     - serious
     - The top's global route was 2,581 gcells over at the corner of X and Hm. About 1,150 tied
       ``chain_w_*`` pins of banks 0 and 1 stood on their west edges beside the corner, about
       1,150 tied ``chain_n_*`` pins lined the west half of Hm, and 2,899 tie cells, the feeds of
       banks 0 and 1 and those of banks 2 and 3 met there.
     - One chain input a bank (run *RTL change 2*): only the west chain inputs of banks 0 and 1
       are tied, spread along the whole west edge, and no chain pin faces Hm. The bank's input
       port moved to the north end of its west edge, and the lookup's four feeds face their
       banks around Hm's centre, those of banks 2 and 3 running along Hm.
     - The top's global route on views of the routed partitions ends with no overflow (run *Top
       level, fifth routing run*). The 33 gcells over of run *Top level, second global route* came
       from the 10% of vertical tracks held back, which sent 381 nets round the banks (run *Top
       level, third global route*). Run *Top level, ninth routing run* went 204 gcells over where
       the crossbar's scheduler stood in Hm's entry; with those rows cut, run *Top level,
       eleventh routing run* ends its global route without overflow
     - passed
   * - DR-31
     - serious
     - LAUNCH was 961 gcells over: the launch FIFO's 2,304 registers sat in 55 um beside bank 2's
       chain pins. ``launch_ready`` reached the FIFO's output clock gate at -226.2 ps through a
       fan-out that grows with the port's width.
     - The FIFO's output stage is two beat registers behind a registered select, so
       ``launch_ready`` reaches four flops (run *RTL change 2*, review DR-24 to DR-29), and 22 with the
       select's copies of run *RTL change 3* (DR-44). The chain
       pins of banks 2 and 3 are spread over their east edges, so the FIFO can lie along LAUNCH.
     - Top global route and sign-off slack on ``launch_ready``. Run *Top level, seventh routing
       run*: output budgets met and the FIFO's clock slew 47.0 ps at TT with RTL change 3; 33
       router violations remain at LAUNCH's west edge and X. Run *Top level, eleventh routing
       run*: 71 router violations along the east edges of banks 2 and 3, 31 of them against the
       M6 obstruction beside those edges. Run *Top level, twelfth routing run*, without that
       obstruction: 38, 35 of them chain wires against the banks' shapes and each other, and
       the clocks check passes with the FIFO's gates padded apart (port skew 55.4 ps)
     - open
   * - DR-32
     - major
     - 3,541 gcells over the banks in the top's global route, with no stated cause.
     - With M7 as the top's highest layer the global router gives the top no capacity over a
       partition, M7 included, so every net over a bank counted as overflow: 2,153 gcells of
       launch chain and FIFO wires over bank 2, 972 of four configuration and reset nets over bank
       1, 31 of pin access. Every net now has a channel path (a north strip, the FIFO in LAUNCH).
     - Run *Top level, second global route*
     - passed
   * - DR-33
     - major
     - The top was routed in detail with 8,241 gcells over after global routing.
     - The top is not routed in detail again until its global route has no overflow and its
       timing after global routing is within about 5% of the period.
     - Run *Top level, fifth routing run*: the detailed route started after a global route with
       no overflow and -42.5 ps setup on one endpoint, within 5% of the period
     - passed
   * - DR-34
     - minor
     - The lookup started at 47.1% at floorplan, since the floorplan check accepted 45 +- 5%.
     - The lookup is 76.788 x 332.64 um (45.0%), the bank 158.544 x 155.52 um (44.7%), and the
       check holds every partition to 45 +- 1%. The locked limits' outline goals are copied in.
     - ``make check-rsd_lookup``, ``make check-rsd_bank`` (run *Lookup route 5*)
     - passed
   * - DR-35
     - serious
     - The lookup's routed tree spread 338.8 ps against 79 ps on its estimate.
     - The branch nets of the tree and the balance chains read up to 190 ps slower on the global
       route than on the estimate, and the global route gave the routed arrivals within 20 ps.
       The gated groups are balanced again on the global route's parasitics, and the tree is
       built on the router's layers with each clock gate's places on branches of their own.
     - Run *Lookup route 5*: groups from 400.3 to 427.0 ps at global route, routed with no
       router violation. Run *Partition clock trees 4*: the routed tree's skew 52.5 ps, port skew
       26.2 ps, clock slew 43.4 ps at TT, and the clocks check passes
     - passed
   * - DR-36
     - serious
     - The lookup's timing was not repaired after its tree: setup -324.8 ps, hold -182.9 ps, 565
       slew violations.
     - Slew, setup and hold are repaired after the balancing at global route, and the routed
       database is mended by a closure ECO, as for the bank.
     - Run *Lookup route 5*: -63.0 ps setup and -18.3 ps hold at global route, -45.1 and -21.9
       ps in the routed final report. Whole sign-off run 7: -38.4 ps setup, -23.3 ps hold, 62
       slew violations. The closure ECO repaired to 4 setup endpoints but its detailed route stopped
       with the router's DRT-1231 (run *Lookup closure 1*), whose cause is found and mended (run
       *Closure router 1*). Run *Lookup closure 2*: routed with no violation, -38.3 ps setup on
       3 endpoints and -7.7 ps hold on 2 at sign-off. Run *Partition clock trees 4*: the rebuilt
       base layout at -23.8 ps setup (16 endpoints), -0.6 ps hold and 55 slew pins. Run
       *Partition closure 6*: the third closure round signs the lookup off, setup +6.9 ps, hold
       +4.1 ps and no pin over a limit (``SIGNOFF PASS rsd_lookup``)
     - passed
   * - DR-37
     - major
     - IR drop of 2.764% in the lookup (share 2.0%) and 2.162% at the top (share 1.0%).
     - In the lookup, the first rail below the macro columns had no strap via, since the macro
       grid's halo equalled the rows'; the macro grid's halo is now half of it. The top's grid is
       derived again from its power density.
     - Whole sign-off run 7: the lookup at 0.709% and the bank at 0.479%. Whole sign-off run 8:
       the top at 0.650% against its 1.0%
     - passed
   * - DR-38
     - major
     - Flat timing read -304.2 ps from ``u_regs.cfg_watermark`` to bank 3, over an unbuffered
       400 um top net.
     - The top's flow buffers and repairs its long nets after placement and after global route.
     - Own checks 2: the flat run's worst setup is -172.4 ps, at the launch FIFO's select, so the
       configuration path is within that; it is not yet met
     - open
   * - DR-39
     - major
     - The top was built and signed off on the lookup's clock-tree views.
     - Every top run that counts uses the partitions' final views of the same commit, which
       ``make signoff`` builds in order.
     - ``make signoff`` from a clean checkout
     - open
   * - DR-40
     - minor
     - The ``record`` check was said to fail on every whole run without ``--record``, since
       ``runs/signoff.csv`` was not committed.
     - Shown wrong: the file has been committed since ``ecd4ff2``, and each whole run that moved
       the figures was made with ``--record`` and its file committed.
     - ``git log -- runs/signoff.csv``
     - passed
   * - DR-41
     - major
     - The second review's case 1 had no committed test, four mutants survived, and the check of
       the port readies after a core reset was loose.
     - The bank's own bench forces the case and fails on the unfixed rule; the survivors have
       tests; the readies are checked at the exact edges.
     - Run *Testbench, second round*: mutants 30 and 19 (top), 30 and 20 (lookup), 28 and 20 (bank)
     - passed
   * - DR-42
     - minor
     - CI took 27 to 30 minutes against the aim of 20.
     - The three levels' benches, coverage and mutants run side by side with the flow.
     - Clean-clone CI runs passed in 23.5 minutes on commit ``6cb2e8b``, in 20.3 minutes on
       commit ``bd108bc`` and in 22.2 minutes on commit ``a7cdc99``, against 27 to 30 before; the
       aim of 20 is not yet met
     - open

Copies of the launch FIFO's select
----------------------------------

RTL change 3 drives the launch port's multiplexers from 18 copies of the FIFO's select register
(run *RTL change 3*). It was reviewed from the requirements, *Exuma-RSD design plan* and
*Exuma-RSD interface*, the change itself, the routed top of run *Top level, sixth routing run* and
the first trial's global route. The new FIFO was compared with the frozen one in a lockstep
simulation (three seeds of 200,000 cycles, with 74 to 79 core resets in traffic and every output
compared every cycle), in an unbounded SymbiYosys proof (abc pdr) of a miter of the two with the
clock gates replaced by load enables, and in the top testbench with and without the ECO patches.
The harnesses were made for the review and are not kept in the repository. No run found a
difference at the port, and the proof failed on two planted faults, so it is not vacuous.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-43
     - major
     - Copies for 32 consecutive bits. The top deals the launch bits to LAUNCH's two halves in
       turn, so each group split 16 and 16 and its multiplexers spanned 135.8 to 344.5 um of the
       channel, as long as the single select's wires. The first trial placed all 18 copies
       beside Hm.
     - Copy g drives the bits of one parity within 64, 64 (g / 2) + 2n + (g mod 2) for n = 0 to
       31. On route 6's layout each such group lies within 12.2 um.
     - The second trial at global route (run *RTL change 3*): copy 0's multiplexers within
       11.9 um and the worst launch output +122.46 ps at SS, against +28.38 ps in the first
       trial. Routed (run *Top level, seventh routing run*): every launch output meets its budget
       at sign-off
     - passed
   * - DR-44
     - minor
     - ``launch_ready`` now reaches 22 flops (``valid_a``, ``valid_b``, ``sel``, ``launched`` and
       the 18 copies), while DR-31 and the README said four.
     - DR-31 and the README give the new count.
     - This table and the README
     - passed
   * - DR-45
     - minor
     - A scan shift can leave a copy unequal to ``sel``. Without a reset after it, the port showed
       a beat other than the oldest in 18,654 of 20,000 cycles of traffic in the review's
       lockstep run; with a core reset after the shift the outputs agreed again.
     - The interface (section *Reset*) and the integration notes (section *Scan*) require both
       resets, at their minimum length, after shift and before traffic.
     - The interface; no test in the repository runs traffic after a shift
     - passed

Allocation order of the bins
----------------------------

The bin stage keeps the order in which its bins were allocated (commit ``06e92bd``), so that a miss
that finds no free bin evicts the oldest bin at once. The change was reviewed from the
requirements, *Exuma-RSD design plan*, *Exuma-RSD interface* and the change itself, in both
revisions. A bank-level simulation compared the bin stage's choice in every cycle with a reference
of the rule (true ages, the lowest-numbered bin among equal ages) in 3,276 random runs of 20,000
cycles in each revision, across program counts, watermarks, aging settings and take rates, and
48 runs of about 36,000 cycles reached saturated ages. A bounded SymbiYosys check (abc bmc3, 4
bins, ages cut to 7) held the oldest choice, the ages, the validity of the launched bin and the
allocation target to depth 30 in both revisions, and it failed on the bin stage of ``9aa483b`` at
step 9, so it is not vacuous. Launch and accept traces with no miss that finds no free bin were
identical to those of ``9aa483b`` in 1,008 runs of each revision, so the chunk eviction's timing is
unchanged. No unknown value reached a bin-stage control term after reset in Icarus. The
harnesses were made for the review and are not kept in the repository. The review found no fault
in the oldest choice and two cases in which a miss that finds no free bin still waits one cycle,
both present before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-46
     - minor
     - Frozen revision, ``WATERMARK`` 100, 26 programs: a miss takes the 29th chunk, the next
       miss evicts the oldest bin while the chunk eviction for the cycle after is chosen, the
       eviction's chunks bring the bins back to the limit, so that eviction is withdrawn and the
       third miss waits a cycle before it evicts the oldest bin. 15 of 3,024 random runs, all at
       ``WATERMARK`` 70 to 100. The ECO revision cannot reach it, since a miss after any launch
       finds the launched bin free.
     - None in the RTL: a select of the next cycle's chunk count in front of the candidate
       register would renumber the netlist on which ECO 1's change list rests. *Exuma-RSD design
       plan*, section Launch conditions, states the wait.
     - The top's ``+test=bins`` accepts the cycle in its replay of each bank's entries
     - open
   * - DR-47
     - minor
     - Both revisions: a write that clears ``CTRL.age_enable`` withdraws the aged bin chosen for
       the next cycle, and a miss that finds no free bin in that cycle waits one cycle before it
       evicts the oldest bin. A write that raises ``AGE_LIMIT`` can do the same (reasoned, not
       run).
     - *Exuma-RSD design plan*, section Launch conditions, states the wait. A second register
       for the oldest bin would remove it and is not worth its cost.
     - The plan; no test in the repository writes ``CTRL`` while misses find no free bin
     - open

Lane priority of each bank
--------------------------

The crossbar's scheduler gives each bank a lane priority of its own, which moves past the lane
that the bank granted, and lets the banks choose one after another in an order that rotates every
cycle. The change was reviewed from the requirements, *Exuma-RSD design plan*, *Exuma-RSD
interface* and the change itself. A standalone bench of the scheduler with its lanes checked, on
random traffic and random ``bank_in_ready`` (three seeds of 200,000 cycles), one grant a lane and
a bank, a request behind every grant, a maximal match, credits between 0 and 8 with returns after
1, 5 or 11 cycles, no empty or repeated grant, and the reset values. Its timing was estimated by
synthesizing the module alone with Yosys and ABC at the SS corner, unplaced, and timing it in
OpenSTA with no input delay. The bench and the synthesis were made for the review and are not
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-48
     - major
     - A bank that chooses earlier can take a lane in every cycle in which a later bank opens.
       Lane 0 holds one entry for bank 1 and is fed bank 0 hits, lane 1 only bank 1 hits, and
       bank 1 opens every fourth cycle, always in the order 0, 1, 2, 3: bank 0 takes lane 0 each
       time, bank 1's lead moves past lane 1 each time, and lane 0's entry waited more than 2,000
       cycles. With three lanes sending one hit in 16 to a bank that opens every fourth cycle,
       ports lost 7.5 to 25% of their hits, with waits of up to 130 cycles. The rotating order of
       the earlier scheduler had the same fault.
     - A lane whose oldest slot has waited 16 cycles asks only for that slot's bank in the cycles
       in which that bank is open. In the review's bench the entry above then waited 20 cycles at
       most, and every lane of the three-lane case was served within 26 cycles.
     - The top's ``+test=fairness``, its part with other banks busy: longest lane wait 0
       cycles, where the earlier scheduler gave 138 to 270 (run *Testbench, fourth round*). With
       one hit in 16 instead of one in 32 the turn was still lost, which DR-50 mends.
     - passed
   * - DR-49
     - major
     - The banks' choice is a chain of four priority pickers where the wavefront had two gates a
       diagonal. Synthesized alone at SS without wires, the path from ``slot_valid`` to
       ``grant_slot`` grew from 593 to 747 ps in LVT cells (12 to 15 levels). The top's first
       placement had +143.2 ps on that path with the earlier scheduler, so the new one may miss
       by about 11 ps there before routing.
     - None yet. A single-pass propose and accept match, or a register on the request matrix at
       the cost of one cycle of the hit-to-bin budget, would shorten it.
     - A trial of the top to placement on the lookup's routed views: the scheduler's worst
       endpoint +10.85 ps at SS with ideal top clocks, a lane's wait counter at the end of the
       banks' chain, and ``grant_slot`` +41.0 ps (run *Scheduler timing 1*). With the turn rule
       of DR-50, placed twice on the partitions' routed base views: worst scheduler endpoint
       +5.95 ps (a lane's ``held_bank``) against +14.56 ps before the rule, ``grant_slot``
       +14.28 ps against +32.87 ps, and +24.46 ps once a lane's wait counter compares before the
       grant. Trial clock trees leave it within about 11 ps of zero (run *Scheduler timing 2*).
       The routed top on final views decides the row.
     - open
   * - DR-50
     - major
     - The bank that chooses first moved on every cycle, whatever was open. A bank that opens every
       fourth cycle always chose at the same place in the order, and a bank that chose before it
       took the lane whose turn it was at every such opening. The bank then granted the next lane
       and moved its lead past it, so the lane lost its turn. With three ports that send one hit
       in 16 to bank 1, which opens every fourth cycle, and a fourth port that sends every hit to
       it, ports ran at 0.768 to 0.882 hits a cycle and a ray waited up to 70 cycles in its lane.
     - The first place passes on only after a cycle in which its bank was open, and a bank's lead
       stays on a lane that asked first and was taken by an earlier bank. Both change only the
       next values of ``turn`` and the leads.
     - The top's ``+test=fairness``, its step with one hit in 16: 1.000 hits a cycle on ports 0
       to 2 and no lane wait in every phase and both revisions, and the fault
       ``xbar_order_every_cycle`` (run *Testbench, fifth round*).
     - passed
