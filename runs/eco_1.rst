ECO 1: the functional ECOs on the routed databases
==================================================

ECO 1 was applied to the bank's routed base layout of route 2 (runs/rsd_bank_route_2.rst), which
is the bank's final layout of the frozen revision, since its closure ECO stops in the detailed
router (runs/rsd_bank_closure_2.rst). The RTL change is the committed patch series of *ECO revision
sources*, on the committed tree of the repository. ECO 2 needs the top's final layout of this
revision, which was not written before 21:00, so it was not run. The stage is described in *ECO
flow 1: the functional ECO stage, tried on a scratch patch*. The commands, on 4 threads::

    make eco-rsd_bank eco-abstract-rsd_bank eco-scan-shift-rsd_bank -o final-rsd_bank ECO_ROUTE_ITERATIONS=1
    signoff run signoff/rsd_bank_eco.toml --out build/signoff/rsd_bank_eco -j 4
    make eco-abstract-rsd_lookup handoff-eco-rsd_bank handoff-eco-rsd_lookup -o abstract-rsd_lookup -o eco-abstract-rsd_bank -o eco-tree

The moved-cell check runs at the end of ``eco-rsd_bank``. The ``-o`` options keep make off the
bank's base flow and the views of the frozen revision, which are other runs', and off the ECO
stages while sign-off read their results.

The change in the netlist
-------------------------

ECO 1's RTL is a small change: ``bank_in_ready``'s threshold, and a miss that allocates only a free
bin. In the netlist it reaches much further, because a bin's allocation selects the next state of
every field of that bin's record, its age and its valid bit, and the chunk pool's map follows the
allocation. Of the bank's 8,958 endpoints one simulates differently and 2,190 simulate alike with
other gates. The proof holds 738 of those, so 1,453 endpoints have changed logic::

    eco: 8958 endpoints, 1 simulate differently, 2190 alike with other gates, 0 registers or gates added, 0 removed (22 s)
    eco: proof round 1: 738 of 2190 endpoints that simulate alike and 2 of 3 shared nets proved (107 s)
    eco: 1453 endpoints with changed logic (206 s)
    eco: copied 4116 cells, 0 of them registers or clock gates (216 s)
    eco: swept 3469 gates that drove nothing, removed 0 registers (216 s)
    eco: placed 4116 new cells, legalized up to 10.10 um from their estimates (232 s)
    eco: destroyed the wires of 3482 nets, 11067 nets touched (233 s)
    eco: held 29010 routed nets as fixed shapes, routing 2863 again that cross new cells (243 s)

========================================  =========  ===========================================
Registers                                 Endpoints  Role
========================================  =========  ===========================================
``u_bins.g_bin[*].u_record.q``            792        the 24 bin records, 33 bits each
``u_bins.bin_age``                        360        the bins' ages
``u_chunks.free_map``                     128        the free-chunk map
``u_bins`` valid, aged, held, last        96         24 each of ``bin_valid``, ``bin_aged``,
                                                     ``match_held``, ``allocated_last``
record clock gates                        24         their enables
``u_chunks``, ``u_input``, other          53         staged chunk, free count, input buffer
                                                     pointers and gates, ``bank_in_ready``
========================================  =========  ===========================================

The random simulation does not tell these endpoints from the frozen ones; the proof does. The stage
copies the cone of each changed endpoint, so every bit of a record gets its own new gates, where a
change by hand could give each bin a new allocation signal and keep the record's multiplexers. ECO 1 adds no register, moves no frozen cell, and hangs
no clock pin or scan flop.

Route
-----

The stage held 29,010 routed nets and routed 10,461: the 3,482 nets whose pins changed, 2,863
held nets whose M1 or M2 wire crosses a new cell, and the new cells' own nets. The first try, with
the default ten detailed rounds, was stopped after two of them, at 19:42, since each round took a
quarter of an hour and the route was far from converging::

    [INFO DRT-0199]   Number of violations = 34179.
    [INFO DRT-0267] cpu time = 00:59:03, elapsed time = 00:15:02, memory = 15332.52 (MB), peak = 15884.74 (MB)
    [INFO DRT-0199]   Number of violations = 23489.
    [INFO DRT-0267] cpu time = 01:08:38, elapsed time = 00:17:28, memory = 15424.16 (MB), peak = 17048.53 (MB)

The layout recorded here is the second try, with ``ECO_ROUTE_ITERATIONS=1``, which gives the same
two rounds and then ends the stage, so that the rest of the revision could be built and judged::

    eco: 23214 routing violations left, 23214 of them on routed nets, see .../5_eco_drc.rpt (2412 s)
    eco: put back the wires of 29010 held nets; 10461 nets routed, over 50 tiles of 20 um (2416 s)

Of the 23,214, the router's report lists 10,000 end-of-line keep-outs, 6,661 shorts, 2,503 metal spacing, 2,210
end-of-line spacing, 1,292 cut spacing and 388 cut shorts. The design area grows only from
11,685 to 11,742 um2 (48% in both), but the 4,116 new cells sit in the gaps of the bin stage's
region, where the held wires leave the rerouted nets too few tracks.

Results
-------

===================================  ==========================================================
Figure                               ECO bank
===================================  ==========================================================
endpoints with changed logic         1,453 of 8,958
cells added, swept                   4,116, 3,469
frozen cells moved                   0 of 41,860 (``make eco-moved-rsd_bank``, limit 300)
macros, power grid                   4 macros and 62,857 grid shapes, all unchanged
clock pins hung, flops chained       0, 0
nets routed again                    10,461
router's violations left             23,214 after two rounds
setup, flow's final report           -846.48 ps, TNS -342,247 ps (frozen: -42.54 ps, -4,019 ps)
scan shift                           pass, 4 chains of 1,920, 1,920, 1,920 and 1,917 flops
registers' mean clock arrival        406.7 ps at SS, 312.4 ps at TT, 258.8 ps at FF (frozen
                                     views: 391.5, 299.8 and 247.8 ps)
===================================  ==========================================================

The moved-cell check and the scan shift::

    eco_moved_cells: rsd_bank own logic: 41860 frozen cells, 0 moved, 3469 removed, 4116 added (limit 300 moved)
    eco_moved_cells: rsd_bank macros: 4 frozen, 0 changed
    eco_moved_cells: rsd_bank power grid: 62857 shapes frozen, 62857 in the ECO
    scan_shift: rsd_bank PASS, 4 chains of 1920 1920 1920 1917 flops, compiled in 3 s, shifted in 25 s, 28 s in all

The worst setup path starts at the reset register, whose output now also drives new cells across
the bin stage: the stage copies gates but repairs no slew or timing, so ``rst`` carries 207 fF
against its 46 fF limit and some copied gates see input slews of 2.8 ns.

Sign-off
--------

``signoff run signoff/rsd_bank_eco.toml --out build/signoff/rsd_bank_eco -j 4`` took 21 minutes
and ended::

    SIGNOFF FAIL rsd_bank_eco (not signed off): 19 passed; failed: gatesim, equiv, rtl, routing, drc, lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, goals, faults

The figures are in *Whole sign-off run 7: every level of RTL change 2*, section ``rsd_bank_eco``.
The RTL-level checks of the ECO revision pass (bench, 100% of lines and branches, mutants 93.3% and
100% in control logic with the bank's own bench), and so do frozen, placement, grid, macros, IR
drop (0.468%) and hold (+2.2 ps at FF). Sign-off counts 4,116 cells added, 3,469 removed, none
moved and 13,822 nets rerouted.

Equivalence
~~~~~~~~~~~

The ECO netlist is not the patched RTL::

    FAIL  equiv        5 of 6 items passed, 127 s
            fail registers: 1110 of 7677 registers' next states differ from the synthesised netlist: g_write[0].u_write_queue.place_valid[0], u_bins.binned[0], u_bins.binned[3], u_bins.binned[4], u_bins.binned[7] and 1105 more

``rtl`` fails on 1,246 registers against the patched RTL, and the gate-level runs of
``+test=waves`` and ``+test=bins`` fail, which agrees. Only 99 of the 1,110 registers are among the
1,453 endpoints that the stage rebuilt. 1,008 are the data registers of the input buffer's seven
places, 144 behind each place's clock gate, and the stage listed each of those gates' enables as
changed but left it as it was: ``u_input.g_place[0].u_place.u_gate.u_icg/ENA`` is an endpoint of
the change list, and in the ECO netlist the gate's enable is still the frozen ``AND4x1``
``_53289_`` on its frozen inputs.

A session of the stage that printed how it realised that enable showed the cause. The patched
enable is an ``AND4x1`` of three nets with frozen numbers and a fourth net, ``_19597_``, which a
later proof round had accepted as equal to the frozen ``_19544_``. With all four inputs on frozen
nets, the stage found the frozen ``AND4x1`` of the same function and kept it. Proved alone, neither
``_19597_`` against ``_19544_`` nor the patched enable against the frozen one holds. Yosys proves
each ``$equiv`` cell of a part on the assumption that the part's other cells hold, so a pair whose
cone runs through an unproved one can pass. ``eco::prove`` now takes the unproved pairs out and
proves the rest again, until every pair left is proved. With that change the same stage proved 735
endpoints instead of 738 in its first round and 13 shared nets instead of 23 in its second, found
1,456 changed endpoints and copied 4,365 cells, and its unrouted netlist passes equivalence
(``signoff run --only equiv`` on a scratch copy of ``signoff/rsd_bank_eco.toml`` whose ``odb`` is
that netlist)::

    eco: 1456 endpoints with changed logic (291 s)
    eco: copied 4365 cells, 0 of them registers or clock gates (292 s)
    PASS  equiv        6 of 6 items passed, 23 s

``signoff run --only rtl`` on the same copy passes as well (``PASS  rtl  6 of 6 items passed,
142 s``), so the fixed stage's netlist matches the patched RTL with ``scan_en`` held at 0.

The routed layout above was made before the change and was not made again.

Not run or open
---------------

- The routed ECO bank predates the fix of the proof: it is not equivalent to its RTL, and its
  hand-off views, which were written, carry the fault. The stage must run again (``make
  eco-rsd_bank``), and the route of its 4,365 new cells is the next problem.
- The route: 24,143 violations in sign-off's routing check, 523 shorts in LVS, and 13 DRC rules
  broken in the 52 windows drawn. A cone copy of this size needs a route of the whole bank, which
  took 1 h 49 min on six threads for the frozen layout, or an ECO that rewires each bin's record
  multiplexers to a new allocation signal instead of copying them.
- Timing: setup -846.5 ps at SS (982 of 15,976 endpoints, from the reset register), output setup
  -35.5 ps as in the frozen layout, slew over 320 ps on 1,377 pins and capacitance over on 8. The
  stage repairs no timing.
- ``record``: the run was made without ``--record``, so ``runs/signoff.csv`` has no row for
  ``rsd_bank_eco``. A layout that fails equivalence was not recorded.
- ECO 2 and the top of the ECO revision, as below. The ECO revision's hand-off views of the bank and
  the lookup were written by ``make handoff-eco-rsd_bank handoff-eco-rsd_lookup``; those of the top
  were not.

ECO 2
-----

The top's final database of this revision was not written before 21:00:
``build/exuma_rsd/results/asap7/exuma_rsd/base/6_final.odb`` dates from 06:05, from the layout
before RTL change 2. So ECO 2, the top's scan shift and moved-cell check, its views and
``signoff/exuma_rsd_eco.toml`` were not run, and the ECO revision's top and its hand-off views do not
exist.
