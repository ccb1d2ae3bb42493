Top level, fifth routing run
============================

``make final-exuma_rsd`` on 8 threads at commit ``684ea67``, with the trunk from the foot of V and
every vertical track given to the global route (run *Top level, third global route*). The
partitions' views were written from their routed base layouts, which are the top's final ones
since neither closure ECO got through the detailed router; the abstract targets found them
unchanged. This run counts for sign-off. Its log is ``build/exuma_rsd_logs/final_1.log``.

Floorplan, placement and clock tree
-----------------------------------

The die, partitions and channels are those of run *Top level, second placement*. The placement
met setup (+1.62 ps after detailed placement), and the clock tree gave the same arrivals as the
development run on the same views, from ``4_1_cts.log``::

   cts_post: u_lookup clock pin at 211.6 ps, 4.3 ps short
   cts_post: u_bank0 clock pin at 204.4 ps, -19.5 ps short
   cts_post: u_bank3 clock pin at 210.1 ps, -25.2 ps short
   cts_post: top registers at 590.6 ps, launch FIFO registers at 582.5 ps
   [INFO RSZ-0032] Inserted 4204 hold buffers.
   worst slack max 2.14
   worst slack min -18.87

Global route
------------

From ``5_1_grt.log`` and the stage's metrics::

   Total          4542594        629291           13.85%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 211 hold buffers.
   globalroute__timing__setup__ws -42.4589
   globalroute__timing__hold__ws -1.68293
   globalroute__global_route__wirelength 403270

No gcell is over, and setup after the global route is within 5% of the period: one endpoint,
``scan_out[22]``, misses by 42.5 ps in the func mode, and four of the lookup's fill pins miss
hold by up to 1.7 ps. The stage took 4 min 27 s.

========================  ==================  ==================
Global route              Fourth run          This run
========================  ==================  ==================
overflow (gcells)         8,241               0
wire length (um)          not recorded        403,270
setup after the repair    not read            -42.5 ps, 1 endpoint
hold after the repair     not read            -1.7 ps, 4 endpoints
========================  ==================  ==================

Detailed route
--------------

The detailed router runs up to 64 rounds. Its violations after each round, from
``5_2_route.log``:

=====  ==========  =====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      13,277      6      565         12     257         18     107
1      4,733       7      537         13     186         19     107
2      4,726       8      493         14     174         20     101
3      1,545       9      470         15     129         21     101
4      904         10     388         16     115         22     101
5      758         11     314         17     161         23     99
=====  ==========  =====  ==========  =====  ==========  =====  ==========

The fourth run had 41,588 after its first round. By the router's report after round 5, the
violations stand in LAUNCH where the chain's wires turn from the bank pins into the crossing of
Hm: 289 at 100 to 150 um up the die, round bank 2's highest chain output (111.3 um), 334 at
200 to 300 um, round bank 3's lowest (235.4 um), and 94 on the east edges of banks 2 and 3, 75
of them shorts with the banks' own shapes. Of the 758, 17 lie elsewhere in LAUNCH and 24 in LK
and X. After round 20, 95 of the 101 left were in LAUNCH, 47 of them at 100 to 150 um, mostly shorts
and spacing on M3 to M6, and 6 in LK and X. From round 18 on, each round of about 2.5 minutes
removed a few at most. The picture (runs/exuma_rsd_route_5.png:
partitions grey, the top's registers green, its other cells blue, pins red) shows the placement
after the global route's repair.

Not finished
------------

The detailed route was still running at round 24 when this record was written, and at that pace
its 64 rounds end about 100 minutes later. So the final stage, the GDS and the whole sign-off run
of the top (``signoff run signoff/exuma_rsd.toml``) have not been run on this revision, and
signoff/pending keeps the top's rows of run *Whole sign-off run 6*. The partitions' own runs are
in run *Whole sign-off run 7*. Whether the last hundred violations in LAUNCH clear, or need fewer
wires across Hm there (review finding DR-24), is not yet known.
