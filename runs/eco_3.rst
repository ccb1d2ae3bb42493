ECO run 3: both functional ECOs routed
======================================

Both ECOs were applied again, each to the routed layout where the ECO revision now starts: ECO 1
to the bank's closure layout of *Bank closure 3*, and ECO 2 to the top's final layout of *Top
route 6*. The netlist change is that of *ECO run 2*. What changed is how the repair and the route
treat the frozen wires. The commands, with ``-o`` keeping make off the frozen revision's stages,
which were built before::

    make eco-route-rsd_bank -o closure-rsd_bank -o final-rsd_bank
    make eco-route-exuma_rsd -o final-exuma_rsd -o final-rsd_bank -o final-rsd_lookup \
      -o place-rsd_bank -o place-rsd_lookup

The top's route no longer waits for the ECO bank, since ECO 2 moves no partition pin: it takes the
frozen partitions' views, and only its final stage takes the ECO bank's.

ECO 2 on the top
----------------

The netlist change is small. Of the top's 7,805 endpoints 15 change, and the nine new flops (the
partial bit in the launch FIFO and the eight count bits) hang on existing clock leaves and join
chain 20::

    eco: 15 endpoints with changed logic (48 s)
    eco: rewired 6 pins inside the cones with 3 new cells, reaching 7 endpoints (51 s)
    eco: copied 134 cells, 9 of them registers or clock gates (53 s)
    eco: swept 77 gates that drove nothing, removed 0 registers (53 s)
    eco: hung 9 clock pins on existing leaves (68 s)
    eco: joined 9 flops to scan chains (68 s)

The first route, with the scripts of commit ``8563b66``, left 150 violations after its ten
rounds, 110 of them shorts, all in LAUNCH at x = 421 to 423 um. Two nets that took most of them
(``net33896`` and ``net33897``) were frozen nets of 125 um from y = 216 to 341 um, cut by two
``BUFx16f`` buffers that the repair had put on them. The repair ran on placement estimates over the
whole top, so it also buffered long frozen nets that were routed and timed well, and put 19 hold
buffers on frozen paths. The new pieces had to be routed again through the chain wires of bank 3
in LAUNCH, around held wires. The 248 frozen nets whose M1 or M2 wire crossed a new cell were also
routed again from nothing.

Three changes followed, one run each:

======================================================  =========  =========  ================
Route of ECO 2                                          New cells  Rounds     Violations left
======================================================  =========  =========  ================
nets crossing new cells routed again from nothing       164        10         150
those nets left to the router with their wires          164        10         51
repair kept to the nets that the change touches         146        10         3
twenty rounds                                           146        14         0
======================================================  =========  =========  ================

Violations after each round of the last run::

    2475, 557, 389, 162, 104, 57, 32, 22, 16, 15, 3, 2, 2, 0

The three left after ten rounds were in the south channel beside the register block, two spacings
to ``VDD`` and a short between a frozen net and a new one. With the repair kept to the touched nets,
the setup repair only resized frozen cells on the frozen launch outputs, which the stage gives back
their own width where it changed, and the hold repair put 5 buffers on new nets. The moved-cell
count on the last route (``make eco-moved-exuma_rsd`` on its ``5_route.odb``)::

    eco_moved_cells: exuma_rsd own logic: 32605 frozen cells, 0 moved, 77 removed, 146 added (limit 300 moved)
    eco_moved_cells: exuma_rsd macros: 5 frozen, 0 changed
    eco_moved_cells: exuma_rsd power grid: 93693 shapes frozen, 93693 in the ECO
    eco_moved_cells: PASS

The last route was run again with the committed scripts of ``ced958e`` and repeated the same
rounds. The new cells, orange in the picture, sit in the south channel beside the register block
and one in LAUNCH:

.. image:: eco_3_top.png
   :width: 600

The top's final stage needs the ECO bank's views and GDS, which do not exist (below), so the ECO
top has no final layout. Its routed netlist was read by the sign-off command's equivalence and
frozen checks with a scratch configuration that points the ECO revision's top at the route's
``5_route.odb`` and the frozen partitions' views (``-D eco=... -D views=build/abstract``), not a
sign-off::

    PASS  equiv        6 of 6 items passed, 38 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  frozen       4 of 4 items passed, 44 s

A second scratch run of the same kind read its simulation against the patched RTL and its timing
on sign-off's own extraction, against whole run 8 of the frozen top (the partitions timed by the
frozen views in both)::

    PASS  rtl          6 of 6 items passed, 51 s
    FAIL  slack        33 of 36 items passed, 49 s
            fail setup/func/SS: -0.16509 ns (at least 0), u_launch_fifo.sel$_SDFF_PP0_/QN to u_launch_fifo.launched_last$_DFF_P_/D; 64 of 7933 endpoints miss, by 1.665 ns in all
            fail output_setup/func/SS: -0.10732 ns (at least 0), u_launch_fifo.sel$_SDFF_PP0_/QN to launch_header[16]; 350 of 640 endpoints miss, by 14.17 ns in all

=============================  ================  ================
Top, sign-off at SS            Frozen (run 8)    ECO 2, routed
=============================  ================  ================
setup                          -172.4 ps (64)    -165.1 ps (64)
output setup                   -104.1 ps (346)   -107.3 ps (350)
hold                           +2.3 ps           +2.3 ps
clock slew at TT               251.2 ps (192)    251.2 ps (192)
slew over 320 ps               539 pins          547 pins
=============================  ================  ================

The misses are those of the frozen top, in the launch FIFO (DR-24), with four more launch outputs
and eight more slew pins.

ECO 1 on the bank
-----------------

The netlist change of *ECO run 2* reaches 1,456 endpoints. The walk rewires 874 pins with 827 new
cells, and the 413 endpoints that it leaves get cone copies of 2,331 cells. With the repair kept
off the 34,636 nets that the change does not touch, 2,400 cells are new in all, against 2,790 when
the repair could buffer frozen nets::

    eco: 1456 endpoints with changed logic (332 s)
    eco: rewired 874 pins inside the cones with 827 new cells, reaching 1068 endpoints (395 s)
    eco: copied 2331 cells, 0 of them registers or clock gates (419 s)
    eco: swept 1974 gates that drove nothing, removed 0 registers (419 s)
    eco: kept repair off 34636 nets that the change did not touch (431 s)
    eco: repaired the changed logic: 2400 new cells with the buffers, 8 frozen cells swapped at the same width, 3 given their own size back (458 s)

Kept wires
~~~~~~~~~~

The first route kept the wire of every net whose pins and cells did not change (34,228 of 38,833),
destroyed the 4,605 others and 19 cut on a gcell line at a pin, and let the detailed router route
the changed nets and rework the kept wires, as the closure ECO does. It did not converge. The
violations after each round, on 6 threads::

    29864, 11170, 9011, 7233, 6922, 6661

The rounds took 12 to 20 minutes each. The run was stopped in its seventh round, after 1 hour 50
minutes, at the table of its sixth::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    155      0    118      0     26      0
    EOL                  0    177      0    232      0     95      0     43      0      8
    Metal Spacing        3    141      0    302      0     69      0     44      0      9
    Short                0   1037     83   1063     14    405     18    219      6     25
    eolKeepOut           0    696      0    774      0    602      0    252      0     45

The bank's own route from nothing fell from 18,048 to 63 in its first four rounds and to 0 in its
eighth (*Bank route 2*). Around the kept wires the router found no room for the 4,605 changed nets,
whose global routes were made without the kept nets' demand, in the bin stage where most of the new
cells sit.

Guided route
~~~~~~~~~~~~

The stage then destroyed every wire and routed the whole bank again in detail, the unchanged nets
along the frozen layout's own guides and the changed nets along new ones from the incremental
global route, on 8 threads. *ECO run 2* had routed every net globally again and lost the frozen
timing at the global route (-405.7 ps), and the frozen guides keep the frozen nets' routes. It did
not converge either::

    32794, 14057, 12867, 9207

It was stopped in its fifth round, at 8,716 violations, after 1 hour 12 minutes. The table of its
fourth round::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Corner Spacing       0      0      0      0      0      1      0      0      0      0
    CutSpcTbl            0      0      0      0    301      0    208      0     57      0
    EOL                  0    264      0    312      0    193      0     68      0     19
    Metal Spacing        7    197      0    446      0    132      0     60      0     19
    Recheck              1     18      0     15      0      2      0      0      0      0
    Short                0    958     99   1045     20    550     29    252     14     41

The base route of the same bank, from its own global route, had 18,048 after its first round and
3,120 after its second. The ECO puts 2,400 new cells into the bank and sweeps 1,974, most of both
in the bin stage. The incremental global route of the changed nets took 3 seconds for about 4,600
nets, which suggests that it did not weigh the demand of the frozen nets; this was not checked.
The router meets the same crowding with either kind of wire.

Cause and what follows
----------------------

ECO 1 is a small change in the RTL: a miss allocates only a free bin, and ``bank_in_ready``'s
threshold moves by one chunk. The walk compares the frozen netlist with a new synthesis of the
patched RTL gate by gate, and the two syntheses differ in structure throughout the bin stage, so
it rewires 874 pins and copies the cones of 413 endpoints, and the route must fit 2,400 cells and
about 4,600 nets into the bank's densest logic. The route settings cannot remove that. This record
first concluded that no net of the frozen netlist carries the allocation or the miss's acceptance
alone. That was wrong: matched by function, each bin's allocation and the miss's acceptance are
nets of their own, and 8 rewired pins and 3 new cells make the frozen netlist equal to the patched
RTL (*ECO 1 change points*). *ECO run 4* applies that change.

Not run
-------

The bank's ECO layout from the comparison, its final stage, views and whole sign-off run (made
in *ECO run 4* from the list of changes instead); the top's final stage, GDS and whole sign-off
run on the ECO revision. The top's equivalence above is on its routed netlist with the
frozen partitions' views, not a sign-off of the ECO revision.
