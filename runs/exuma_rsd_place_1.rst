Top level, first placement
==========================

The top level was taken through synthesis, floorplan and detailed placement at the real clocks
(``core_clk`` 1,176 ps, ``fabric_clk`` 2,000 ps) on the RTL of the repository, with the
partitions as hard macros from views of their placed databases. It meets setup at the slow corner
after placement with a worst slack of +72.2 ps. A global route estimate of the placed top shows
channel X overflowing, which confirms the concern of DR-2 and DR-3 for X and leaves V, Hm, LAUNCH
and the south channel nearly clear.

Commands
--------

From the repository root::

   make abstract-rsd_lookup abstract-rsd_bank   # views of the placed partitions, one corner a session
   make place-exuma_rsd                         # synthesis, floorplan and placement of the top

Each stage is skipped when the hash of its inputs' content, kept beside its result, is unchanged.
On 4 threads the top took 1 min (synthesis), 1 min 30 s (floorplan, scan swap, partitions, pins,
rows, taps and grid) and 5 min (global placement 2 min 30 s, repair_design 1 min, setup repair
and detailed placement 1 min 10 s). The views take half a minute a partition.

Floorplan
---------

The die follows from the placed partitions (bank 163.296 x 162.0 um, lookup 68.688 x 345.6 um)
and channels of 221 sites (11.934 um) and 44 rows (11.88 um), as derived in
``flow/exuma_rsd/floorplan.tcl``:

==========================  =====================================================  ============
Figure                      Derivation                                             Value
==========================  =====================================================  ============
die height                  11.88 + 2 x 162.0 + 11.88 + 0.54 (core margin)         348.300 um
lookup column               0.54 + 1.08 (fill rows) + 0.54 (halo) + 345.6 + 0.54   348.300 um
die width                   1.25 x 348.3, in whole sites                           435.348 um
hit strip                   435.348 - 68.688 - 2 x 163.296 - 3 x 11.934            4.266 um
==========================  =====================================================  ============

After ``place_macro`` put the partitions' pins on the tracks, the channels are X 11.952 um,
V 11.952 um, LAUNCH 11.892 um, south 11.904 um and Hm 11.832 um. The rows cover 18,279 um2, all
in the channels, the hit strip and four rows under the lookup for the fill port's buffers.

Cells and utilization
---------------------

=============================  ==============  ==============
Figure                         Synthesis       Placement
=============================  ==============  ==============
cells (no macros, taps)        14,662          19,762
flops                          3,713 DFFHQN    3,717 (3,713 SDFH, 4 DFFASRHQN)
buffers                        ..              3,256
LVT / RVT / SLVT                               50.6% / 39.1% / 10.3%
cell area                      2,134.6 um2     3,046 um2 with taps
=============================  ==============  ==============

=============  ============  ============  ===========
Region         Cells, taps   Rows          Utilization
=============  ============  ============  ===========
X              823 um2       3,276 um2     25.1%
LAUNCH         935 um2       3,457 um2     27.1%
Hm west        237 um2       1,675 um2     14.2%
Hm east        386 um2       1,675 um2     23.1%
V              123 um2       3,287 um2     3.7%
south          397 um2       3,914 um2     10.1%
hit strip      122 um2       920 um2       13.3%
fill rows      22 um2        74 um2        30.1%
all            3,046 um2     18,279 um2    16.7%
=============  ============  ============  ===========

The crossbar sits in X with a part in the west end of Hm, the launch FIFO in LAUNCH beside bank 2
with its north end along Hm, and the register block and AHB slave in the south channel under X
and bank 0. The 2,884 tie cells of the chain inputs that no bank drives are spread along the
banks' west and Hm edges.

Timing
------

The placement report gives ``worst slack max 72.22`` and ``tns max 0.00``. A separate OpenSTA
session on ``3_place.odb`` with both corners gives the same figures, a clean ``check_setup`` and
a worst hold slack of -0.10 ps before the clock tree. The worst paths at SS:

======================================================  ========  ===============================
Endpoint                                                Slack     Path
======================================================  ========  ===============================
``u_launch_fifo.store_count[0]``                        +72.2 ps  ``launch_ready`` (590 ps
                                                                  outside), two wire buffers,
                                                                  four gates
``u_launch_fifo.read_pointer[0]``                       +106.9    ``launch_ready``
``u_xbar.grant_slot[0]``                                +116.4    ``u_lookup/slot_*`` to the
                                                                  scheduler
bridge crossings (``set_max_delay 1176``)               +157.6    ``fabric_rst_n`` to
                                                                  ``ahb_hresp``
======================================================  ========  ===============================

The first run with the partitions' views bounded ``scan_en`` and ``test_mode`` by one core
cycle. Each bank's view gives ``scan_en`` a setup time of 1,103 ps, since inside the bank the
enable is timed against its 764 ps budget and reaches about 10,000 flops, so the top could not
meet the bound. Both controls change only between shift and capture, so the flow constraints now
bound them by the 70% of the 10 ns shift cycle that is left inside the block:

=========================  ================  ================
Figure                     bound 1,176 ps    bound 7,000 ps
=========================  ================  ================
WNS after placement        -224.2 ps         +72.2 ps
TNS after placement        -620.6 ps         0.00
failing endpoints          4 (``u_bank*/scan_en``)  0
=========================  ================  ================

Congestion
----------

A global route of the placed top (M2 to M7, the platform's 0.25 adjustment, 10 rounds of
congestion repair) reports ``Total 3201156 749952 23.43% 16 / 23 / 33792``, that is 23.4% of
the resources used and 33,792 gcell overflows, 20,327 of them on M3 and 8,556 on M2. Sorted by
where the overflowing gcells lie:

==================  ===============  ==========
Region              Gcells           Overflow
==================  ===============  ==========
X                   2,157            4,958
LAUNCH              198              414
Hm west             18               51
Hm east             8                14
V                   0                0
south channel       0                0
over partitions     16,969           21,491
==================  ===============  ==========

The overflow over the partitions has no capacity under it: it is wiring that the router could
not fit into X and pushed across bank 0, most of it within 60 um of the corner where X meets Hm,
and the nets are ``bank_in_entry``, ``lane_entry``, ``bank_in_program`` and ``lane_program``.
The lookup drives its four lanes from bands along its whole east edge, while the banks take
their feeds 16 to 74 um from their south end (north end when mirrored, or through Hm and V for
banks 2 and 3), so every bank's multiplexer gathers lanes from over the whole height of X. Only
M3, M5 and M7 run along X, about 580 usable tracks, and the crossing at mid-height needs several
times 144 bits. The plan's remedy of DR-2 removed the entry storage from X but not this vertical
traffic. Before the tree and global route of the top, the crossbar ports of the lookup should
meet X near mid-height, where the scheduler and the feeds into Hm are, and the banks' input
ports should move towards their Hm end.

Not checked
-----------

Every figure rests on estimated wires, ideal clocks and partition views written from placed
databases with ideal clocks, and the SRAMs have a typical view only, so all are estimates. The
global route was an estimate in a scratch session, with 10 rather than 50 rounds of congestion
repair (a run with 50 rounds passed 25 rounds in 40 minutes and was stopped). ``signoff run
--early`` passed on this database (lock, sdc, constrained, exceptions and taps) in both modes,
with a scratch configuration that added the partitions' typical views, which the level's
configuration still lacks. Clock tree, hold repair, routing, the M8 and M9 resistance for the
drop analysis, and the chain stitching's crossings check were not reached.
