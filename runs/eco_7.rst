ECO run 7: ECO 2 on the top of route 12
=======================================

ECO 2 (the partial-wave count) applied to the frozen top's final layout of run *Top level,
twelfth routing run*, with the ECO bank of run *ECO run 6* merged at the end, at commit
``77779be``'s scripts (``make eco-exuma_rsd``, 6 threads). The patched tree, the ECO bank and
the ECO top's synthesis were up to date or rebuilt from their hashes; the ECO stage itself ran
from the new frozen database.

Netlist change and route
------------------------

The comparison with the patched netlist found 25 endpoints with changed logic and the nine new
flops (``launched_partial`` in the launch FIFO and ``partial_count[7:0]`` in the register
block). They hang on existing clock leaves and join existing chains::

    eco: rewired 71 pins inside the cones with 36 new cells, reaching 11 endpoints (70 s)
    eco: copied 107 cells, 9 of them registers or clock gates (73 s)
    eco: swept 55 gates that drove nothing, removed 0 registers (73 s)
    eco: placed 121 new cells, legalized up to 52.32 um from their estimates (95 s)
    eco: hung 9 clock pins on existing leaves (95 s)
    eco: joined 9 flops to scan chains (96 s)
    eco: held 26041 routed nets as fixed shapes, leaving 276 that cross new cells to the router (106 s)
    eco: 0 routing violations left, 0 of them on routed nets (1227 s)

The route around the held wires took 15 rounds::

    2317 530 439 143 58 21 21 3 3 3 3 3 3 3 0

``make eco-moved-exuma_rsd`` and the scan shift of the ECO top's netlist
(``make eco-scan-shift-exuma_rsd``)::

    eco_moved_cells: exuma_rsd own logic: 33257 frozen cells, 0 moved, 55 removed, 121 added (limit 300 moved)
    eco_moved_cells: exuma_rsd macros: 5 frozen, 0 changed
    eco_moved_cells: exuma_rsd power grid: 87599 shapes frozen, 87599 in the ECO
    eco_moved_cells: PASS
    scan_shift: exuma_rsd PASS, 24 chains of 2323 2323 2323 2322 1920 ... 1026 1017 1016 85 flops

The chain that took the nine flops has 1,026 in place of 1,017.

The count's long wire
---------------------

One new gate, ``eco_cell_86`` (NOR2x2), reads a frozen net in Hm (driven by ``_16914_`` at
(250.6, 172.8) um) and a signal from the south channel through ``wire40866``, one of the buffers
that the ECO's repair added, and drives ``u_regs.partial_count[7]`` through another of them,
``wire40865`` at (170.3, 10.8) um. The placed gate stands in Hm at (197.5, 168.5) um, 157 um
north of its load, so both its second input and its output run the height of bank 0. On placement
estimates the repair had read setup at +33.4 ps after 7 buffers on 4 nets; on sign-off's parasitics its output wire reaches
``wire40865/A`` with 924.2 ps of slew at SS, and the count misses setup by 469.7 ps. A placement
of the copied cells on the side of their loads, or a repair of their nets on the routed
parasitics, is the fix; neither is in this run.

Sign-off items before the whole run
-----------------------------------

``signoff run signoff/exuma_rsd_eco.toml --only clocks,slack,electrical,routing,lvs,levels,frozen``
with an output folder of its own, to set the pending list:

===========  ===========================================================================
Check        Result
===========  ===========================================================================
frozen       passed
clocks       passed (its pending row, from the ECO top of whole run 9, came out)
slack        open: setup -469.7 ps at SS (25 endpoints) and -146.4 ps at TT (1), the count
             above; hold -1.0 ps at FF at ``fill_data[75]``
electrical   open: 18 slew pins at SS (worst 924.2 ps), 2 at TT and 2 at FF; the 266 fill
             inputs with no buffer
routing      open: 144 items, 106 of them where ECO 2's new wires meet held frozen wires (89
             corner spacings on M2 to M4, 15 end-of-line keep-outs on M4 and M5, 2 end-of-line
             spacings on M4), mostly in the south channel, and the frozen top's 38
lvs          open: the frozen top's 4 shorts in LAUNCH
levels       open: the ECO bank's own run is open (run *ECO run 6*)
===========  ===========================================================================

Whole run 19
------------

``signoff run signoff/exuma_rsd_eco.toml --record -j 4 --out build/signoff/exuma_rsd_eco``, 78
minutes beside whole run 18:

``SIGNOFF OPEN exuma_rsd_eco (not signed off): 24 passed; open: routing, drc, lvs, slack,
electrical, levels; not applicable: antenna, rebuilt, faults, record``

Equivalence to the patched RTL (616 outputs, 3,148 registers and 3,999 macro inputs proved), the
rtl and gate-level simulation checks, the frozen table (ports, pins, pin order, outline), the
clocks check, IR drop (0.817% on VDD), coverage (99.3% of lines, 98.8% of branches) and mutants
(100%, 95% in control) pass. Open, as before the run: the count's setup and the slew on its long
wire, the router's 144 items, the frozen top's 4 shorts, and the ECO bank's open run below it.
The DRC deck found 87 markers in the windows drawn, M2.S.6 8, M3.S.6 75 and M4.S.2 4: 77 in the
south channel at x = 89 to 160 um, where ECO 2's new wires meet held ones, 9 on M3 in LAUNCH at
x = 426 to 431 um and 1 on M3 at (123.2, 238.3) um; whole run 9 had 121.

Next
----

- Place the copied cells of a cone on the side of their loads, or repair the changed nets again
  on the routed parasitics, so that the count's gate does not stand in Hm.
- Route the new pieces against the held wires with the corner spacings checked, as ECO 1 still
  needs too.

