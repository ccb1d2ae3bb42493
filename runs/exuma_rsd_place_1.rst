Top level, first placement
==========================

The top level was taken through synthesis, floorplan and detailed placement at the real clocks
(``core_clk`` 1,176 ps, ``fabric_clk`` 2,000 ps) on the RTL of the repository, with the
partitions as hard macros from views of their placed databases. It meets setup at the slow
corner after placement with a worst slack of +120.3 ps and no failing endpoint. A global route estimate of the placed top shows channel X overflowing, which confirms
the concern of DR-2 and DR-3 for X and leaves V, Hm, LAUNCH and the south channel nearly clear.

Commands
--------

From the repository root::

   make abstract-rsd_lookup abstract-rsd_bank   # views of the placed partitions, one corner a session
   make place-exuma_rsd                         # synthesis, floorplan and placement of the top

Each stage is skipped when the hash of its inputs' content and of the tools, kept beside its
result, is unchanged; a second ``make place-exuma_rsd`` printed ``inputs unchanged, result
kept`` for every stage. On 4 threads the top took 1 min (synthesis), 1 min 15 s (floorplan, scan
swap, partitions, pins, rows, taps and grid) and 4 min 47 s (global placement 2 min 24 s,
repair_design 56 s, setup repair and detailed placement 59 s). The views take half a minute a
partition, three corners each.

Floorplan
---------

The die follows from the placed partitions (bank 158.544 x 155.52 um, lookup 73.44 x 332.64 um)
and channels of 221 sites (11.934 um) and 44 rows (11.88 um). ``flow/exuma_rsd/die.awk`` computes
it from the views, and ``flow/exuma_rsd/floorplan.tcl`` holds the derivation and checks it:

==========================  =====================================================  ============
Figure                      Derivation                                             Value
==========================  =====================================================  ============
bank column                 11.88 + 2 x 155.52 + 11.88 + 0.54 (core margin)         335.340 um
lookup column               0.54 + 1.08 (fill rows) + 0.54 (halo) + 332.64 + 0.54   335.340 um
die width                   73.44 + 2 x 158.544 + 3 x 11.934 + 3.78 (hit strip)     430.110 um
die width at 1.25:1         1.25 x 335.34                                           419.175 um
==========================  =====================================================  ============

The partitions are 11 um too wide for a 1.25:1 die, so the die is 430.110 x 335.340 um
(1.283:1) and the flow warns (FLW-0914). After ``place_macro`` put the partitions' pins on the
tracks, the channels are X 11.952 um, V 11.904 um, LAUNCH 11.934 um, south 11.904 um and Hm
11.832 um. The rows cover 17,519 um2, all in the channels, the hit strip and four rows under the
lookup for the fill port's buffers.

Cells and utilization
---------------------

=============================  ==================  ==================
Figure                         Synthesis           Placement
=============================  ==================  ==================
cells (no macros, taps)        14,662              19,709
flops                          3,713 DFFHQN,       3,713 SDFH,
                               4 DFFASRHQN         4 DFFASRHQN
clock gates (ICGx1)            23                  23
buffers                        1,048               3,203
tie cells                      2                   2,899
LVT / RVT / SLVT               ..                  50.4% / 39.2% / 10.4%
cell area                      2,134.6 um2         3,029 um2 with taps
=============================  ==================  ==================

=============  ============  ============  ===========
Region         Cells, taps   Rows          Utilization
=============  ============  ============  ===========
X              797 um2       3,150 um2     25.3%
LAUNCH         910 um2       3,341 um2     27.2%
Hm west        237 um2       1,627 um2     14.6%
Hm east        411 um2       1,627 um2     25.3%
V              118 um2       3,161 um2     3.7%
south          417 um2       3,811 um2     10.9%
hit strip      119 um2       723 um2       16.5%
fill rows      20 um2        79 um2        24.8%
all            3,029 um2     17,519 um2    17.3%
=============  ============  ============  ===========

The crossbar sits in X with a part in the west end of Hm, the launch FIFO in LAUNCH beside bank 2
with its north end along the east end of Hm, and the register block and AHB slave in the south
channel under X and bank 0. Nearly all tie cells hold the chain inputs that no bank drives, and
lie along the banks' west and Hm edges.

The top's own chains take 1,210, 1,210 and 1,208 core flops (chains 20 to 22) and the 85 fabric
flops (chain 23). In each chain a synchronizer's first stage is followed by its second stage.

Two faults of the bring-up changed the scripts. The partitions' scan swap joins four chains
from ``scan_in[0]`` to ``scan_in[3]`` and removes the instance that drove each ``scan_out``; at
the top those are the lookup's own chains, so it removed ``u_lookup``. The top now has its own
swap and stitch (``flow/exuma_rsd/scan*.tcl``). The swap also rebuilds every flop, which emptied
the ``-from`` lists of the bridge's exceptions, so that the written SDC of the floorplan could
not be read again (``STA-0562``). The exceptions now name the nets into the synchronizers and out
of the held registers, which the swap keeps.

Timing
------

The placement report gives ``worst slack max 120.33`` and ``tns max 0.00``. A separate OpenSTA
session on ``3_place.odb`` with both corners gives the same figures, a clean ``check_setup`` and
a worst hold slack of -0.06 ps before the clock tree, which is left to the tree step. The worst paths at SS:

=====================================  ========  ============================================
Endpoint                               Slack     Path
=====================================  ========  ============================================
``ahb_hreadyout``                      +120.3    ``fabric_rst_n`` through the test-mode bypass
                                                 (``set_max_delay 1176`` and 800 ps outside)
``launch_valid``                       +122.1    FIFO head register, three wire buffers to
                                                 the east edge (590 ps outside)
``u_xbar.grant_slot[0]``               +143.2    ``u_lookup/slot_*`` into the scheduler
``u_regs.g_counter[6]...count[31]``    +149.5    counter carry
=====================================  ========  ============================================

The first run with the partitions' views (then 163.296 x 162.0 and 68.688 x 345.6 um) bounded
``scan_en`` and ``test_mode`` by one core cycle. Each bank's view gives ``scan_en`` a setup time
of 1,103 ps, since inside the bank the enable is timed against its 764 ps budget and reaches
about 10,000 flops, so the top could not meet the bound. Both controls change only between shift
and capture, so the flow constraints now bound them by the 70% of the 10 ns shift cycle that is
left inside the block:

=========================  ==========================  ================
Figure                     bound 1,176 ps              bound 7,000 ps
=========================  ==========================  ================
WNS after placement        -224.2 ps                   +72.2 ps
TNS after placement        -620.6 ps                   0.00
failing endpoints          4 (``u_bank*/scan_en``)     0
=========================  ==========================  ================

Congestion
----------

A global route of the placed top (M2 to M7, the platform's 0.25 adjustment, 10 rounds of
congestion repair) reports ``Total 3092669 712196 23.03% 14 / 19 / 25026``, that is 23.0% of
the resources used and 25,026 gcell overflows, 13,383 of them on M3 and 8,157 on M2. By where
the overflowing gcells lie:

==================  ===============  ==========
Region              Gcells           Overflow
==================  ===============  ==========
X                   2,390            4,646
LAUNCH              219              556
Hm west             9                17
Hm east             17               19
V                   0                0
south channel       0                0
over partitions     16,309           19,078
==================  ===============  ==========

The overflow over the partitions (bank 0 7,034, bank 1 6,990, lookup 3,900, bank 2 1,154) has no
capacity under it: it is wiring that the router could not fit into X and pushed across the
partitions, 6,258 of bank 0's within 60 um of the corner where X meets Hm. Most of it is
``bank_in_entry`` (7,321 gcells), then ``lane_entry``, the crossbar's ``entry_next`` and
``bank_in_program``. The lookup drives its four lanes from bands along its whole east edge,
while the banks take their feeds 16 to 74 um from their south end (north end when mirrored, or
through Hm and V for banks 2 and 3), so every bank's multiplexer gathers lanes from over the
whole height of X. Only M3, M5 and M7 run along X, about 580 usable tracks, and a crossing at
mid-height carries several times 144 bits. The remedy of DR-2 took the entry storage out of X but
not this traffic along it. Before the top's tree and global route, the lookup's crossbar ports
should meet X near mid-height, where the scheduler and the feeds into Hm are, and the banks'
input ports should move towards their Hm end.

Not checked
-----------

Every figure rests on estimated wires, ideal clocks and partition views written from placed
databases with ideal clocks, and the SRAMs have a typical view only, so all are estimates. The
global route was an estimate in a scratch session, with 10 rather than 50 rounds of congestion
repair (a run with 50 rounds on an earlier placement passed 25 rounds in 40 minutes and was
stopped). ``signoff run --early`` passed on this database (lock, sdc, constrained, exceptions and
taps, in both modes) with a scratch configuration that added the partitions' typical views,
which the level's configuration still lacks. Clock tree, hold repair, routing, the drop analysis
with M8 and M9 resistance, and the crossings check of the stitched chains were not reached.

Second placement, 1.25:1 die
----------------------------

The first die came out at 1.283:1, because the partitions were about 11 um too wide for a
1.25:1 die of their height. The bank was made 159.84 um tall (74 rows of 2.16 um; 43.9%
utilization at floorplan, inside the 45% +-5 target), which makes the die
11.88 + 2 x 159.84 + 11.88 + 0.54 = 343.98 um tall and 430.110 um wide, 1.2504:1. The flow's
aspect warning now allows the rounding to whole sites and rows (0.1%). The placement was run
again with ``make place-exuma_rsd`` on views of the re-placed partitions:

==============================  ==================  ==================
Figure                          First placement     Second placement
==============================  ==================  ==================
die (um)                        430.110 x 335.340   430.110 x 343.980
aspect                          1.283:1             1.2504:1
worst slack at SS               +120.3 ps           +129.8 ps
TNS at SS                       0.00                0.00
==============================  ==================  ==================

The picture above the README is this second placement. The global route estimate was not
repeated on it; channel X keeps its width and its traffic, so its overflow stands.
