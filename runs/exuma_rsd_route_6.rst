Top route 6: the top's first final layout on RTL change 2
=========================================================

The top was routed in detail to its final stage and GDS on the partitions' views of their routed
base layouts, with the floorplan, pins, trunk and global route of *Top route 5*. The run of that
record reached 99 violations at round 23 and was stopped by the end of its session, and a second,
identical run was stopped at round 29 with 68 violations, each later round taking 10 to 15
minutes. The detailed route now ends after round 24 (``DETAILED_ROUTE_END_ITERATION = 24`` in
``flow/exuma_rsd/config.mk``). The layout picture is of the routed database before fill: the
partitions grey, the top's registers green, its other cells blue, pins red.

.. image:: exuma_rsd_route_6.png

The command, on 8 threads, rebuilt every stage of the top, since its configuration changed::

    make final-exuma_rsd

Global route and detailed route
-------------------------------

The global route has no overflow, as in run 5::

    Total          4542594        629291           13.85%             0 /  0 /  0

Violations left after each round of the detailed route::

    12022 4665 4676 1531 898 758 565 537 493 470 388 314 257 186 174 129 115 152 107 107 101 101 101 99 80
    [INFO DRT-0199]   Number of violations = 90.
    5_2_route                       4760          12766 2b065b00402ffba7dcd9

The route took 79 minutes. Every one of the 90 violations left lies in LAUNCH, at x 420 to 440 um,
65 of them between y 60 and 120 um, where the chain's wires from bank 2's east edge turn into the
launch FIFO's rows (review finding DR-24):

=====================  =====  ==================  ======
Type                   Count  Layer               Count
=====================  =====  ==================  ======
Short                  39     M3                  37
Metal Spacing          25     M4                  15
Recheck                10     M5                  10
EOL spacing, keep-out  15     M6                  27
Cut spacing            1      V3                  1
=====================  =====  ==================  ======

Final report
------------

The flow's final report on its own extraction::

    tns max -19494.93
    wns max -172.39
    core_clk period_min = 1348.39 fmax = 741.63

================================  ===================  ============================================
Figure                            Global route, run 5  Final, run 6
================================  ===================  ============================================
setup, worst (ps)                 -42.5                -172.4, from the launch FIFO's ``sel`` through
                                                       a fan-out of 125 to ``launched_last``
setup, TNS (ps)                   -42.5                -19,494.9
hold, worst (ps)                  -1.7                 -7.9, ``fill_data`` into the lookup's pin
router violations                 n/a                  90
static IR drop, flow's estimate   n/a                  0.62% VDD, 0.65% VSS
design area                       n/a                  127,505 um2 (85% with the partitions)
================================  ===================  ============================================

The setup miss grows from the global route to the final report on the launch FIFO's ``sel``,
whose buffer tree reaches 125 loads with a 280 ps slew at one buffer's input after routing.

Not run
-------

Detailed routing beyond round 24, and any repair of the LAUNCH violations. The sign-off figures of
this layout are in *Whole sign-off run 8*.
