RTL change 1: crossbar multiplexer into the lookup
==================================================

This change is made after the RTL freeze at ``091dcc6``. Its reason is a report, the top's global
route congestion report of runs/exuma_rsd_route_2.rst (``congestion.rpt`` of that run, 33,536
lines), read net by net.

Reason
------

Each overflow entry in that report names the nets that cross its gcell. Grouped by net name, the
crossbar's nets lead by far, and the gcells lie at the corner of channels X and Hm (die x 80 to
120 um, y 140 to 200 um) and in LAUNCH (x 400 to 430 um):

==========================================  ==============  ===========================
Nets                                        Entries naming  Where
==========================================  ==============  ===========================
``lane_entry``, ``lane_program``            10,046          corner of X and Hm
``u_xbar.g_bank[*].entry_next``             7,706           corner of X and Hm
``bank_in_entry``, ``bank_in_program``      2,479           corner of X and Hm, Hm west
unnamed repair and buffer nets              9,178           both
``chain_2_data``, ``launch_data``           6,759           LAUNCH
==========================================  ==============  ===========================

The multiplexer needs the four lane buses (580 wires) to meet at one place and its four outputs
(580 wires) to leave from there towards the banks' inputs, which sit at the west ends of the
banks' Hm-facing edges. In X that is about 1,160 wires that change height inside 12 um, next to
the crossbar's 828 cells. No pin order removes it, because every bank's multiplexer takes
bit i of all four lanes.

A second limit shows in the same geometry. Every feed enters Hm through its west mouth, which is
11.88 um high. On the platform's tracks (M2 seven a 270 nm row, one of them under the row's rail,
M4 at 48 nm, M6 at 64 nm) that is about 264, 247 and 185 signal tracks, about 700 in all, of which
the M6 straps take a share.
The four feeds are 580 wires, so even without the multiplexer in X the mouth would be nearly
full.

Change
------

- The lane's output register also loads the bank held in the granted slot (``lane_bank``).
- A new unit, ``rsd_lookup_steer``, holds the 4x4 multiplexer and the feed registers, with one
  clock gate per bank, exactly as the top had them. The lookup's ports ``lane_valid``,
  ``lane_program`` and ``lane_entry`` give way to a group of feed ports for each bank
  (``bank0_valid``, ``bank0_program``, ``bank0_entry`` to ``bank3_*``), so that the feeds of
  banks 2 and 3 can take their own budget (review DR-21).
- ``rsd_xbar`` keeps the scheduler only. It no longer delays the grant's bank, because the lookup
  takes the bank from the slot.
- The top wires the lookup's feeds straight to the banks' ``bank_in_*``.

The cycles do not change. The grant register (cycle 7), the lane output register (8), the feed
register (9) and the bank input register (10) stand as before, and the feed register is now in
the lookup. The slot's bank is the bank that the scheduler matched, since the scheduler picks the
oldest slot among those of the granted bank, and a slot cannot change while it is valid.

The lookup's pins follow the feeds. Those of banks 0 and 1 leave its east edge on either side of
Hm's centre line, and those of banks 2 and 3 at its south end, so that the top can take them along
the south channel and up V. Only 290 feed wires then enter Hm from X. Channel X keeps the
scheduler alone.

Checks
------

====================================================  ======================  ======================
Check                                                 Before                  After
====================================================  ======================  ======================
Bench on the lookup's RTL (``lock,design,bench``)     15 items pass           15 items pass
Bench on the top's RTL (``lock,design,bench``)        passed, count not kept  16 items pass
Sustained workload                                    3.309 rays a cycle      3.309 rays a cycle
====================================================  ======================  ======================

The figures before are those of runs/signoff_3.rst and of the clean-clone CI run on ``c3e0e9d``,
whose item count was not kept. The workload figure is the same to the last digit, since the change moves registers between
levels but keeps every cycle. Coverage and mutants of the lookup and the top, and the routes that
judge the change, are in their own records.
