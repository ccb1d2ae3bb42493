ECO run 5: ECO 1 on the rebuilt bank
=====================================

The bank was rebuilt with its new clock tree (*Partition clock trees 4*), so the closure ECO ran
again on the new base layout (``make closure-rsd_bank``, 4 threads) and ECO 1 on the new closure
layout (``make eco-rsd_bank eco-abstract-rsd_bank``, 6 threads), at commit ``181418b``. The ECO's
list of changes (``flow/eco/eco1_bank.tcl``) names the nets and cells of the synthesized netlist,
which a rebuild from the clock tree keeps, and ``flow/eco/points.tcl`` now finds the buffers,
clones and swapped pins that the repair made from them: a net is matched in front of its
buffers, every copy of a changed gate (a gate of the same function on the same nets) is changed
with it, and a pin of the same symmetric group stands in for a swapped one. On the closure
netlist of *ECO run 4* the list rewired the same 8 pins as before, and a wrong net or a removed
gate that still drives a net stops it with an error (seen once on each).

Closure
-------

::

    closure: max endpoints violated 112
    closure: timing after repair (109 s)
    closure: max endpoints violated 0
    closure: 161 nets to route (124 s)
    closure: detailed route done (4038 s)

The detailed route of the 161 changed nets ended with no violation after 67 minutes at 18.4 GB.
No whole sign-off run of the closure layout itself was made in this run.

ECO 1
-----

::

    eco: applied /work/main/flow/eco/eco1_bank.tcl: 7 pins rewired, 3 cells added, 1 removed (15 s)
    eco: held 37369 routed nets as fixed shapes, leaving 10 that cross new cells to the router (50 s)
    eco: 0 routing violations left, 0 of them on routed nets, see .../5_eco_drc.rpt (263 s)
    eco_moved_cells: rsd_bank own logic: 40434 frozen cells, 0 moved, 1 removed, 3 added (limit 300 moved)
    scan_shift: rsd_bank PASS, 4 chains of 1920 1920 1920 1917 flops, compiled in 3 s, shifted in 34 s, 37 s in all

The rebuilt netlist has no clone of the miss's acceptance gate, so one pin fewer is rewired than
in *ECO run 4*.

Whole sign-off run of the ECO bank
----------------------------------

``signoff run signoff/rsd_bank_eco.toml --record -j 3``. A first start was stopped by hand while
the top's detailed route and the lookup's closure route held 38 GB, with 2 GB left; the run was
started again after the top's detailed route had ended.

.. list-table:: ECO bank, before (*Whole sign-off run 9*) and after
   :header-rows: 1

   * - Check
     - Run 9
     - This run
   * - equivalence, rtl, gate-level simulation, LVS, frozen, IR
     - pass
     - pass
   * - drc
     - 6 M3.S.6 markers
     - pass
   * - clocks
     - port skew 87.3 ps, clock slew 101.9 ps at TT
     - pass
   * - routing (router's check)
     - 13 corner spacings
     - 3 corner spacings (M2, M3) and 4 end-of-line spacings (M4)
   * - setup, SS
     - -38.2 ps at the chain outputs (131), -0.2 ps inside (1)
     - -4.1 ps at the chain outputs (5, ``chain_w_data`` through the bank), -9.9 ps inside (1,
       ``core_rst`` to ``bank_in_ready``'s register)
   * - hold
     - met
     - met
   * - pins over 320 ps of slew, SS
     - 26
     - 171 (worst 720.0 ps, a write-queue word's D input)

The drc and clocks checks fail only on their pending rows, which no longer have a miss under
them. The routing items sit where ECO 1's new wires pass held wires (``_10651_``, ``_10456_``,
``_14710_``), as in *ECO run 4*.

Not run
-------

- The ECO stage's repair rounds on the 7 router-check items.
- A whole sign-off run of the bank's closure layout, and the lookup's closure, which was still
  routing when this record was written.
- The top's ECO 2 on the new top, and the ECO top's whole run.
