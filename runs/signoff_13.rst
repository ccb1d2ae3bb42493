Whole sign-off run 13: the top of route 8
=========================================

A whole run of the sign-off command on the top of run *Top level, eighth routing run*, built on
the views of the partitions' first closure layouts, both modes, SS, TT and FF, with ``--record``,
at commit ``bcc541c``, followed by ``make clock-tree`` and ``make flat-timing`` on the same
layouts.

Sign-off
--------

``signoff run signoff/exuma_rsd.toml --record -j 4 --out build/signoff/exuma_rsd``, 92 minutes.

``SIGNOFF OPEN exuma_rsd (not signed off): 24 passed; open: routing, lvs, slack, electrical,
levels; not applicable: frozen, antenna, rebuilt, faults, record``

===========  =========================================================================================
Check        Result
===========  =========================================================================================
slack        open: setup -39.6 ps at SS in func (66 of 7,951 endpoints, TNS -782.8 ps),
             ``u_bank1/chain_out_data[57]`` to ``u_launch_fifo.beat_a[57]``; output setup -3.6 ps
             (10 of 640, ``u_launch_fifo.sel_group[12]`` to ``launch_data[412]``); hold met, +4.7 ps
clocks       passed: port skew 31.9 ps at SS (1,174 port registers), clock slew 48.4 ps at TT
electrical   open: slew over 320 ps on 21 pins at SS (worst 407.4 ps at ``_12397_/A``), 3 at TT, 1 at
             FF; the 266 fill inputs with no buffer between port and logic
routing      open: the 37 router violations of run 8 on LAUNCH's west side
lvs          open: 1 short, ``chain_2_data[511]`` to ``net34908`` on M3 at (421.893, 111.334) um
drc          passed in the 308 windows drawn
ir           passed: 0.681% on VDD and 0.581% on VSS against the top's 1.0%
coverage,    passed: lines 99.5%, branches 99.1%; mutants 30 of 30 and 19 of 20 in control
mutants
levels       open: the partitions' own runs say FAIL (bank) and OPEN (lookup)
===========  =========================================================================================

Against whole run 7 of route 7 (run *Top level, seventh routing run*): setup from -68.3 to
-39.6 ps, hold from -26.2 ps at FF to +4.7 ps, slew from 34 to 21 pins, LVS shorts from 4 to 1,
IR drop from 0.761% to 0.681%; output setup now misses by 3.6 ps, where it was met.

Router violations
-----------------

Of the 37 violations, 22 are on M6 at x = 421.5 um, where wrong-way M6 jogs of four chain nets
run along the east edge of banks 2 and 3 against their M6 obstruction; 9 are M3 spacings to the
supplies at x = 424.39 and 424.69 um (and one at 429.79 um). The top's M5 straps in LAUNCH stand
at x = 424.44 (VSS) and 424.632 um (VDD), 2.9 um from the banks' edge, and their stacks down to
the M2 rails put M3 and M4 pads in every row just where the chain wires leave the banks' M4 pins
one track apart::

    Metal Spacing/M3: VDD and chain_2_data[112] at 424.685 112.050 um
    Metal Spacing/M3: VSS and chain_2_data[130] at 424.390 110.700 um
    Short/M6: chain_2_data[486] and inst:u_bank2 at 421.514 107.472 um

The top's grid hook now takes the straps and stacks out of LAUNCH's first 4 um and keeps M6 0.4
um off the banks' east edges (``flow/exuma_rsd/pdn_post.tcl``), for the next top build.

Clock tree and flat timing
--------------------------

``make clock-tree`` fails with 8 misses. At SS the block's registers lie between 410.9 and 543.1
ps after its pin (skew 132.2 ps), the port registers from 457.0 ps::

    exuma_rsd func SS: core_clk 43075 sinks, 410.9 to 543.1 ps

=========  ===============  ==================  =========================
Group      Mean at SS (ps)  Trunk (flat less    The hook's late figure
                            own mean, ps)       at global route (ps)
=========  ===============  ==================  =========================
top        490.4            (own tree)          564.3
u_lookup   480.5            131.1               227.9 at the pin
u_bank0    511.7            151.8               227.7 at the pin
u_bank2    500.5            140.5               233.0 at the pin
=========  ===============  ==================  =========================

Every group comes 60 to 90 ps before the aim of 570 ps. Two causes add up. The hooks read late
arrivals, with the 5% derate, while the check takes the mean of early and late, so an aim of
570 ps late is 543 ps. And the global route reads the trunk and the top's own tree slower than
the extraction: taken late, the flat figures put the partitions' registers 45 to 62 ps and the
top's 49 ps before the hook's figures. The clock hooks now aim at 570 ps taken late (598.5 ps),
and the hook after global routing allows 55 ps for the global route's reading.

``make flat-timing`` fails with 5 misses, each from that early clock against the neighbours' 600
ps: setup -30.5 ps at SS (23 endpoints, ``hit_valid[2]`` to a lane's payload clock gate in the
lookup), and hold -35.4 ps at SS and -38.8 ps at FF (555 and 578 endpoints, the launch FIFO's
beat registers to ``launch_data``).

The lookup's own tree puts its port registers 23.5 ps before its mean and its latest register
26.7 ps after it, so no trunk delay puts the port registers at 560 ps or later while every
register stays at 600 ps or earlier. That needs the lookup's port registers on a later branch of
its tree, which was not done.

Not run
-------

ECO 2 was not applied to this top; the top is rebuilt on the second closure round's views
(run *Partition closure 5*).
