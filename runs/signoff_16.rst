Whole sign-off run 16: the top of route 11
==========================================

A whole run of the sign-off command on the top of run *Top level, eleventh routing run*, both
modes, SS, TT and FF, with ``--record``, at commit ``c35c407``, followed by ``make clock-tree``
and ``make flat-timing`` on the same layouts (the lookup's views and netlist those of its first
attempt at the third closure round, run *Partition closure 6*).

Sign-off
--------

``signoff run signoff/exuma_rsd.toml --record -j 4 --out build/signoff/exuma_rsd``, 98
minutes.

``SIGNOFF FAIL exuma_rsd (not signed off): 23 passed; failed: clocks; open: routing, lvs, slack,
electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record``

===========  =========================================================================================
Check        Result
===========  =========================================================================================
slack        open: setup -21.7 ps at SS in func (53 of 7,951 endpoints),
             ``u_launch_fifo.store_count[0]`` to ``u_launch_fifo.beat_b[549]``; hold -3.6 ps at FF
             in both modes (8 endpoints), ``u_launch_fifo.g_store[0].beat[472]`` to
             ``u_launch_fifo.beat_a[472]``
clocks       failed: port skew 87.7 ps at SS (219 of 1,174 port registers over 58.8 ps),
             ``u_launch_fifo.beat_a[510]`` at 656.3 ps against the mean 568.6 ps; 75.0 ps at TT and
             67.5 ps at FF; clock slew 60.9 ps at TT at 7 of 3,139 pins (the FIFO's store
             registers)
electrical   open: slew over 320 ps on 32 pins at SS (worst 405.8 ps at ``place35504/A``), 7 at TT,
             2 at FF; the 266 fill inputs with no buffer between port and logic
routing      open: the 71 router violations of run 11 in LAUNCH
lvs          open: 6 shorts among the chain wires of banks 2 and 3 and the FIFO's nets, for example
             ``chain_3_data[219]`` to ``chain_3_data[347]`` on V4 at (421.308, 259.020) um
drc          passed in the 308 windows drawn
ir           passed: 0.957% against the top's 1.0% (0.681% in run 13)
coverage,    passed: lines 99.5%, branches 99.1%; mutants 30 of 30 and 19 of 20 in control
mutants
levels       open: the bank's own run judged its GDS; no run of the lookup's own judged the GDS of its
             first third-round attempt, which this top merged
===========  =========================================================================================

Against whole run 13 of route 8: setup from -39.6 to -21.7 ps, hold from +4.7 to -3.6 ps at FF,
slew from 21 to 32 pins, LVS shorts from 1 to 6, router violations from 37 to 71; the clocks
check, passed in run 13, now fails at the launch FIFO's registers.

The ``clocks`` item has no pending row, since run 13 passed it, so the run fails on it.

Clock tree and flat timing
--------------------------

``make clock-tree`` fails with 12 misses::

    exuma_rsd func SS: core_clk 43075 sinks, 485.2 to 656.3 ps

=========  ======================  ===============  ====================  =========================
Group      Sinks at SS (ps)        Mean at SS (ps)  Trunk (flat less own  The hook's late figure at
                                                    mean, ps)             global route (ps)
=========  ======================  ===============  ====================  =========================
top        527.1 to 656.3          568.6            (own tree)            633.7, FIFO 658.5
u_lookup   485.2 to 581.8          554.7            205.4                 310.2 at the pin
u_bank0    500.6 to 585.5          557.6            197.6                 301.5 at the pin
u_bank3    507.9 to 592.7          564.9            204.9                 307.7 at the pin
=========  ======================  ===============  ====================  =========================

Every group's mean now lies within 16 ps of the 570 ps aim (60 to 90 ps early in run 13), so the
late targets and the allowance for the global route's reading of the trunk did what they were
meant to. The window is now lost to spread. The top's own registers span 129 ps, with the launch
FIFO's beat registers latest: at global route the FIFO's line read 658.5 ps against a target of
653.5 ps and the hook left it, but its routed arrivals did not come earlier as the trunk's did,
so the 55 ps allowed for the trunk's reading is wrong for the FIFO's own tree. The lookup's own
tree spreads 96.3 ps (``u_lookup`` 279.9 to 376.2 ps from its pin), so its earliest registers
stand 15 ps under 500 ps.

``make flat-timing`` fails with 5 misses::

    func   SS     setup       -21.7       -761.4         51  MISS    u_launch_fifo.store_count[0]$_SDFF_PP0_/QN -> u_launch_fifo.beat_b[549]$_DFF_P_/D
    func   SS     hold         -7.9        -37.5         10  MISS    u_bank3/u_outbuf.g_slot[2].g_entry[3].u_entry.q[126]$_DFF_P_/QN -> u_launch_fifo.beat_a[510]$_DFF_P_/D
    func   FF     hold        -46.5      -3704.6        134  MISS    u_bank2/u_outbuf.g_slot[2].g_entry[3].u_entry.q[113]$_DFF_P_/QN -> u_launch_fifo.beat_a[497]$_DFF_P_/D
    shift  SS     setup       477.8          0.0          0  pass    u_ahb.request_index[4]$_DFFE_PP_/QN -> u_regs.read_data[28]$_DFF_P_/D

The hold misses are the banks' output entries into the FIFO's beat registers, whose clock comes
up to 88 ps after the banks'. Setup at SS is the top's own miss.

Next
----

- Aim the launch FIFO's line at 570 ps taken late without the trunk's allowance, and take the M6
  obstruction beside banks 2 and 3 out of the floorplan hook; then build the top again on the
  lookup's final views.
- Narrow the lookup's own tree, whose 96.3 ps spread leaves no trunk delay for both the port
  window and the 600 ps bound.
