Whole sign-off run 6: exuma_rsd, the first of the top
=====================================================

``signoff run signoff/exuma_rsd.toml --out build/signoff/exuma_rsd --record -j 8`` on the top's
first routed database and GDS (runs/exuma_rsd_route_4.rst), with the partitions' views written
from their final databases (``make abstract-rsd_lookup`` on runs/rsd_lookup_route_4.rst and the
bank's closure views), both modes, SS, TT and FF. It took 47 minutes, 21 of them in DRC.

Verdict: ``SIGNOFF FAIL exuma_rsd (not signed off): 10 passed; failed: gatesim, equiv, rtl,
placement, macros, grid, antenna, power, corners, parasitics, rebuilt, record; open: structure,
crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
faults``.

Every check in the failed list failed only on its own pending row, written before the top had a
GDS, with nothing left under it (``nothing fails under the pending row``). Those checks pass
otherwise, the gate-level simulation of the top's netlist and equivalence among them, and the
twelve rows were removed after the run. The run was not repeated after that.

==============  ====================================================================================
Check           Result
==============  ====================================================================================
slack           open: setup func SS -226.2 ps, ``launch_ready`` to the launch FIFO's output gate (56 of
                7,915 endpoints); output setup -138.8 ps on ``launch_valid``; hold -99.2 ps at SS
                (``u_lookup/slot_valid[31]`` into the scheduler) and -133.2 ps at FF (224 endpoints,
                ``u_bank0/evt_chunk_wait`` into the register block)
clocks          open: port skew 84.0 ps at SS against 58.8 ps (6 of 582 port registers, the launch
                FIFO's), clock slew 68.3 ps at TT against 60 ps (6 of 3,121 pins)
electrical      open: slew over 320 ps on 167 pins at SS, worst the launch FIFO gates' ``SE`` at
                1,182 ps, and capacitance over on 2 pins (48.8 fF against 46.1 fF)
routing         open: the detailed router's violations of runs/exuma_rsd_route_4.rst
drc             open: 14 rules broken in the 308 of 1,540 windows that the deck ran on, for example
                M4.S.2 (150), M6.AUX.3 (98), M4.AUX.3 (62), M5.S.2 (50) and V4.S.1-2-3 (50)
lvs             open: 45 shorts, VDD to VSS among them; metal and vias traced to the cells' and the
                partitions' pins, since ASAP7 has no LVS deck (the tool's note)
ir              open: 2.162% on VSS (15.1 mV, over ``u_bank1``) and 1.720% on VDD (over
                ``u_bank2``) against the top's 1.0% share
structure       open: ``ahb_htrans[0]`` is read by no register
crossings       open: 20 crossings with no entry, from the ``scan_in`` ports, taken as asynchronous in
                func mode, to the partitions' scan inputs
levels          open: the lookup's GDS has no passing run of its own (runs/signoff_5.rst)
bench           passed, 16 items, 3.309 launched rays a cycle
power           passed: 191.9 mW at TT on the workload
==============  ====================================================================================

The slack, routing, DRC and LVS misses are those of a route bounded at four passes over a global
route 8,241 gcells over. ``ahb_htrans[0]`` separates NONSEQ from SEQ and BUSY from IDLE, and the
slave takes a transfer from ``htrans[1]`` alone, so an ``[[allow]]`` entry with that reason is
the likely mend, not yet made. The check takes the scan inputs as asynchronous in func mode,
although the functional constraints give them an input delay on ``core_clk`` and a bound of one
cycle. The cause was not examined.

Figures written to runs/signoff.csv by ``--record``: setup -0.22615 ns, hold -0.13323 ns, power
191.9 mW, 12,053 synthesized cells, 17,116 timed endpoints, 321,160 um of wire.

After the run
-------------

Two misses were mended in the top's configuration and checked alone, each with a run of its own
(``--only structure`` and ``--only crossings``, no sign-off), and their pending rows removed:

- ``[[allow]]`` for the unread ``ahb_htrans[0]``, with the reason above (``rsd_ahb.sv`` takes an
  address phase from ``hsel``, ``hready`` and ``htrans[1]``): structure passes, 7 of 7 items.
- A ``[[crossing]]`` of scheme ``other`` for ``scan_in`` into the partitions' scan inputs in
  func mode, where ``scan_en`` is held at 0 and no chain takes its scan input: crossings passes,
  with the tool's note that an entry of this scheme is listed with a reason and not verified.

The whole run was not repeated with them.
