ECO flow 1: the functional ECO stage, tried on a scratch patch
==============================================================

The ECO revision is built by ``make eco``. It unpacks the committed tree into ``build/eco/tree``,
applies the patch series that the specification lists under ECO revision with ``patch -p1``,
synthesises the patched RTL of the bank and of the top with the frozen revision's settings, and
then changes the frozen routed databases by script: the bank's routed base layout and the top's
final layout. Each level's result is the ``eco`` flow variant
(``build/LEVEL/results/asap7/LEVEL/eco``), taken to ``6_final.odb``, ``.gds``, ``.v`` and
``.spef`` by the flow's own final stage. The rules are in ``flow/eco.mk``, the stage in
``flow/eco/eco.tcl``, ``flow/eco/cones.tcl`` and ``flow/eco/routing.tcl``.

The real patches were not in ``eco/`` when the stage was written, so these runs used two patches of
their own, kept in ``build/eco_scratch`` and not committed, on the tree of commit ``e0d3d13``, whose
bank and top RTL built the frozen databases of that time. Those databases were copied aside before
the runs. The real ECOs are recorded in *ECO 1: the functional ECOs on the routed databases*.

Running it
----------

==================================  ==================================================================================
Target                              What it does
==================================  ==================================================================================
``make eco-tree``                   unpacks ``ECO_REVISION`` (``HEAD``) and applies the series
``make eco-synth-rsd_bank``         synthesises the patched bank in the tree's copy of the flow
``make eco-rsd_bank``               the ECO on the bank's routed base layout, the final stage and the moved-cell check
``make eco-abstract-rsd_bank``      LEF, and Liberty at SS, TT and FF, one corner a session
``make eco-exuma_rsd``              the same for the top, on the ECO bank's views and GDS
``make eco-scan-shift-LEVEL``       ``scripts/scan_shift.sh`` on the revision's netlists
``make eco-moved-LEVEL``            the moved-cell check alone, on ``ECO_ODB`` if given
``make eco``                        the top's ECO and both scan checks
``make handoff``                    both revisions' hand-off views under ``build/handoff``, a target a level
==================================  ==================================================================================

Each stage keeps the hash of its inputs' content beside its result and runs again only when that
changes. The stages run on 4 threads. The figures below come from these runs, where ``S`` stands
for the settings that point the revision at the scratch patches and at the copies of the frozen
databases and views::

    S='ECO_HOME=build/eco_scratch/run ECO_REVISION=e0d3d13
       ECO_PATCHES="build/eco_scratch/scratch.patch build/eco_scratch/scratch_top.patch"
       ECO_FROZEN_BANK=build/eco_scratch/frozen/6_final ECO_FROZEN_TOP=build/eco_scratch/frozen_top/6_final
       ECO_LOOKUP=build/eco_scratch/lookup/6_final TOP_VIEWS=build/eco_scratch/views_frozen
       -o closure-rsd_bank -o final-exuma_rsd -o abstract-rsd_lookup'
    make eco-abstract-rsd_bank eco-scan-shift-rsd_bank $S
    make eco-exuma_rsd eco-scan-shift-exuma_rsd ECO_ROUTE_ITERATIONS=3 $S -o eco-rsd_bank -o eco-abstract-rsd_bank

The ``-o`` options kept make off the frozen revision's own stages, which were being rebuilt. The
routing trials below ran again on the bank with ``ECO_HOME=build/eco_scratch/run2``.

What the stage does
-------------------

1. It numbers every net of both netlists by the functions of the gates in its cone and the
   registers, ports and macro pins at its leaves, so that the repair's buffers, sizes, threshold
   voltage swaps, clones and pin swaps leave the frozen numbers as synthesis gave them. On the
   frozen bank against its own synthesised netlist, only the four stitched ``scan_out`` ports
   differ.
2. Synthesis of the patched RTL maps unchanged logic differently far from the change, so every
   net also gets the values of a 1,024-pattern random simulation from the same leaf values on
   both sides. An endpoint that simulates differently has changed. One that simulates alike, and
   a frozen net that a patched net may reuse (by value, or its inverse), is only a candidate until
   Yosys proves it (``equiv_simple`` on the cell functions, four parts at once). Yosys proves each
   pair of a part on the assumption that the others hold, so unproved pairs are taken out and the
   rest proved again until all that are left are proved (runs/eco_1.rst).
3. The cones of the changed endpoints are copied from the patched netlist, down to frozen nets of
   the same number or of a proved value. New registers become their scan twins under their own
   names. Gates that drive nothing any more are swept, and so are registers that the patched
   netlist drops.
4. New cells are placed at the mean of the cells that they are wired to and legalized with every
   frozen cell locked and a site of padding. A new flop's clock pin joins the leaf net of the
   nearest frozen flop on the same gated or free branch, and the flop joins that neighbour's scan
   chain after it, with its scan enable. The chains are traced in the database.
5. Every routed net that the ECO did not touch is held as a special net with its wire as fixed
   shapes, so that the global and detailed routers route only the touched nets, for
   ``ECO_ROUTE_ITERATIONS`` detailed rounds (10 by default). A held net whose M1 or M2 wire crosses
   a new cell is routed again instead, since the router does not see a held wire over a cell's own
   metal. The held wires then go back, the rows are filled and the supplies tied (``5_eco``).
6. ``5_route`` is ``5_eco`` unless ``ECO_REPAIR_ROUNDS`` asks for repair rounds (0 by default, see
   below).

Results on the scratch patches
------------------------------

The bank's patch inverts the select of ``bank_in_ready``'s next state and adds a two-bit count of
chunk waits in a row, ORed into ``evt_chunk_wait``. The top's patch adds an eight-bit saturating
count of partial-wave launches, read at 0x04C, much as ECO 2 does.

===================================  ===================================  ===================================
Figure                               ``rsd_bank``                         ``exuma_rsd``
===================================  ===================================  ===================================
endpoints compared                   9,537                                10,112
simulate differently                 1                                    62
simulate alike, proved equal         2,528 of 2,529                       986 of 987
endpoints with changed logic         2                                    64
registers added, removed             2, 0                                 16, 8
cells added                          36                                   1,277
cells swept                          8                                    1,166
frozen cells moved                   0 of 41,342                          not measured
clock pins hung on leaves            2                                    16
flops joined to chains               2 (chain 0: 1,920 to 1,922)          16
nets routed again                    163 (sign-off's count)               not counted (wires of 956 of the
                                                                          3,409 touched nets destroyed)
router's violations left             0                                    11,314 after 3 rounds
stage time, 4 threads                12.5 min, final stage 3 min          42 min to the end of the route
===================================  ===================================  ===================================

The bank's own lines::

    eco: 9537 endpoints, 1 simulate differently, 2529 alike with other gates, 2 registers or gates added, 0 removed (25 s)
    eco: proof round 1: 2528 of 2529 endpoints that simulate alike and 1 of 1 shared nets proved (144 s)
    eco: changed u_bins.evt_chunk_wait/D
    eco: changed u_chunks.bank_in_ready/D
    eco: cells added 36, removed 8 (0 registers and 8 swept gates), 2 clock pins rehung, 2 endpoints rewired (152 s)
    eco: held 38732 routed nets as fixed shapes, routing 72 again that cross new cells (166 s)
    eco: 0 routing violations left, 0 of them on routed nets, see .../5_eco_drc.rpt (737 s)
    eco_moved_cells: rsd_bank own logic: 41342 frozen cells, 0 moved, 8 removed, 36 added (limit 300 moved)
    eco_moved_cells: rsd_bank macros: 4 frozen, 0 changed
    eco_moved_cells: rsd_bank power grid: 62895 shapes frozen, 62895 in the ECO

``bank_in_ready`` simulated alike: the inverted select matters only when the two thresholds
disagree, at one free-chunk count in 256. The proof caught it. The flow's final report of the ECO
bank gives setup +10.23 ps (the frozen layout +10.19 ps), no setup or hold violation and no slew
violation. The views of the ECO bank put its registers' mean clock arrival at 323.9 ps at SS,
248.4 ps at TT and 205.6 ps at FF.

At the top, the patch in the register block also changed how synthesis packs ``u_xbar.credit``
(``logic [3:0] credit [4]``) into registers: the frozen ``credit[2][*]`` and ``credit[3][*]``
became ``credit[0][4..7]`` and ``credit[1][4..7]``, so the registers of one name hold another
bank's credit. The stage follows the patched netlist's names, which is correct, but it rebuilds
the 64 endpoints that read the credits (the scheduler's grants and masks), hence 1,277 cells. A
patch of a comment alone kept the frozen names. The top's scratch stage was never taken to a
layout: its third try ended the detailed route after three rounds with 11,314 violations
(15,425, 12,913, 12,463, 11,314) on a frozen top that carries 7,026 of its own, and stopped on an
error of the script after it, and the last try was stopped during the route. So the top's moved
cells, equivalence, scan and sign-off were not measured.

Routing against held wires
--------------------------

``signoff run --only rtl,equiv,frozen,placement,routing,lvs`` on a scratch copy of
``signoff/rsd_bank_eco.toml`` failed routing on the bank's scratch ECO, although the detailed
router had reported none::

    FAIL  routing      4 of 12 items passed, 352 s
            fail rules/Corner_Spacing/M2: 20 in .../violations.txt: _00912_ and _12975_ at 76.596 66.789 um, ...
            fail rules/Corner_Spacing/M3: 29 in ...
            fail rules/Lef58EolKeepOut/M3: 3 in ...

That is 54 corner-spacing violations (20 on M2, 29 on M3, 3 on M4, 2 on M5) and 8 end-of-line
violations, each between a rerouted net and a held one. The cause is the held wire itself: to the
detailed router a special net's shapes are fixed shapes, and it checks the corner spacing and
end-of-line rules of a fixed shape's own corners and line ends against nothing, so it can end a
new wire diagonally next to a held line end. Its own checker sees them once every net is an
ordinary routed net again. ``drt::check_drc`` over the changed region found 164 violations in the
ECO layout and 114 in the frozen one, the 50 new ones being the corner-spacing and end-of-line
pairs above.

The whole bank cannot be checked at once: ``check_drc`` over the full die went past 20 GB and was
ended by the kernel's OOM killer. In tiles of 20 um it stays under 3.2 GB (45 s for six tiles), so
the repair rounds check a tile at a time, only the tiles that the routed nets reach.

Five ways of making the router see the held neighbours were tried on the scratch bank. None of
them gave a clean layout within the time a functional ECO can spend:

======================================  ===========================================================
Trial                                   Outcome
======================================  ===========================================================
repair rounds (``ECO_REPAIR_ROUNDS``):  round 1 took 74 violations that the frozen layout lacks
check the routed nets' tiles with the   (31 tiles, 248 s a check) and routed their 90 nets again in
router's checker, in the frozen layout  9 min with no router violation; the check then found 74
too, and route both nets of each new    again, none of them the same: each rerouted net ends next
violation again with the rest held      to other held wires as often as before, so the rounds do
                                        not converge
neighbours as ordinary nets, with       10,732 nets within 0.5 um of a rerouted wire; the router
their frozen guides                     rips up and routes every ordinary net again in its first
                                        round (493 violations at 30% of it), stopped
ordinary nets without guides            accepted by the router, which then reroutes the whole bank
                                        (13.8 GB at 20% of the first round after 4 min 47 s),
                                        stopped
single-step detailed route from the     a round that only repairs markers does nothing, since the
ECO layout (``-single_step_dr``)        router starts with none; a first round that rips up all
                                        reroutes the whole bank, stopped
a spacing rule on the rerouted nets     see below
(``create_ndr``, double spacing on M2
to M6) so that they keep clear of
held line ends and corners
======================================  ===========================================================

Sign-off's own routing check (``signoff run --only routing`` on scratch copies of the configuration
pointing at each database) confirms that the repair round does not help:

===========================================  =======  ===========  =====  ============
Scratch bank ECO                             Corner   End-of-line  Total  Nets routed
                                             spacing  rules               again
===========================================  =======  ===========  =====  ============
first pass, held wires (``5_eco.odb``)       54       8            62     160
after one repair round (``5_repair.odb``)    61       7            68     90 more
===========================================  =======  ===========  =====  ============

With the spacing rule the 160 nets of the scratch ECO no longer fit the tracks between the held
wires: the first three detailed rounds left 5,029, 2,661 and 2,497 violations (8 to 10 min a
round), against 685, 69 and 27 without it, and the trial was stopped there.

A second detailed route in the same session, with the released nets' guides restored or made
again, stopped with ``DRT-0218 Guide is not connected to design``, so each round is a session of
its own. The timing closure ECO's way, every untouched wire kept as an ordinary net and one detailed
route over the whole block, stopped on both partitions with ``DRT-1231`` (runs/rsd_bank_closure_2.rst,
runs/rsd_lookup_closure_1.rst), and the bank's full route took 1 h 49 min on six threads
(runs/rsd_bank_route_2.rst). The routing check of the scratch ECO therefore still fails, and the
repair rounds stay in the flow as an option, off by default.

Scan
----

``make eco-scan-shift-rsd_bank`` passes through the changed chain::

    scan_shift: rsd_bank PASS, 4 chains of 1922 1920 1920 1917 flops, compiled in 3 s, shifted in 13 s, 16 s in all

The top's scan check was not run, since its scratch stage wrote no layout.

The moved-cell check
--------------------

``scripts/eco_moved_cells.tcl`` counts the level's own cells that moved, against the frozen
database, and fails over the specification's 300. It also fails on a macro or partition that
moved and on any change of the power grid's shapes. On a scratch copy of the bank's ECO database
in which 301 frozen cells were shifted by one site, ``make eco-moved-rsd_bank
ECO_ODB=build/eco_scratch/moved_301.odb`` failed::

    eco_moved_cells: rsd_bank own logic: 41342 frozen cells, 301 moved, 8 removed, 36 added (limit 300 moved)
    eco_moved_cells: FAIL 301 cells of rsd_bank moved, over the limit of 300

Trials that decided the stage
-----------------------------

=====================================  ===========================================================
Trial                                  Outcome
=====================================  ===========================================================
numbers alone, no simulation           2,534 of the bank's endpoints differ after a two-line patch
                                       (synthesis maps the write queues' muxes differently), so
                                       copying by number would rebuild most of the bin stage
reuse by number only                   315 cells copied for the bank's patch, against 36 with
                                       proved twins, inverses and frozen gates over them
incremental global route, then a       first pass 25 min and 1,166 violations, the second still
detailed route over the whole bank     at 985 after 15 min, on nets that the ECO did not touch;
                                       stopped after 54 min
held nets, in the frozen database      the detailed router crashed writing pin access
                                       (``Signal 11`` in ``odb::dbITerm::setAccessPoint`` from
                                       ``updateDbAccessPoints``) until the stored access was
                                       cleared
held nets, no padding                  one M2 short at two pins of a new ``AOI211x1`` stayed
                                       through 64 rounds (27 min); with a site of padding the
                                       route ended clean at the fifth round
held wires over new cells              sign-off LVS found two shorts at the new flops' own M2;
                                       routing those nets again removed them
=====================================  ===========================================================

Other sign-off checks of the scratch bank
-----------------------------------------

==========  =======  ==========================================================================
Check       Result   Detail
==========  =======  ==========================================================================
rtl         pass     6 of 6 items, ``scan_en`` held at 0
equiv       pass     6 of 6 items
frozen      pass     ports, pins, pin order and outline; cells added 36, removed 8, moved 0,
                     163 nets rerouted
placement   pass     4 of 4 items
lvs         pass     7 of 7 items (two shorts at the new flops before held wires over new
                     cells were routed again)
routing     fail     62 violations between rerouted and held wires, as above
==========  =======  ==========================================================================

The frozen layout against the same netlist fails equiv, naming the two registers that the stage
changed::

    fail registers: 2 of 7677 registers' next states differ from the synthesised netlist: u_chunks.bank_in_ready, u_bins.evt_chunk_wait

DRC, timing and the other checks were not run on the scratch layouts.

Not run or open
---------------

- The corner-spacing and end-of-line rules between rerouted and held wires, which the detailed
  router does not check against a held wire. No trial above removed them on the scratch bank.
- The top's scratch stage, as above.
- Synthesis of the patched RTL can rename registers of an unpacked array (``u_xbar.credit``
  above). The stage stays correct but rebuilds their readers, which costs cells and routing.
- The ECO repairs no timing.
