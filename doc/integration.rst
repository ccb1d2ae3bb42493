Exuma-RSD integration notes
===========================

Exuma-RSD is a hard block of 430.110 x 343.980 um in ASAP7 (from its second placement, an
estimate), designed for 850 MHz at the SS corner. It takes
ray hits from four traversal units on its west edge, sorts them by shader program and launches
waves to the wave launcher on its east edge. The die carries sixteen instances, one per shader
engine, all copies of the same layout. Each instance has its own pins, and nothing is shared
between instances except what you connect at the chip level.

The behaviour at the ports and registers is specified in *Exuma-RSD interface*. The floorplan,
clocking and budgets are derived in *Exuma-RSD design plan*.

Hand-off
--------

The block is handed over in two revisions, the frozen netlist and the ECO revision, which adds the
two ECOs described in *Exuma-RSD design plan*, section ECOs. Each revision's views go to
``build/handoff/frozen/`` and ``build/handoff/eco/``. ``make handoff`` writes the frozen
revision's views, one folder a level under ``build/handoff/``, once every level is routed. Only
the bank is routed so far, so no hand-off has been written; the ECO revision's target is still to
come.

===================================  ===========================================================
View                                 Files in each revision's folder
===================================  ===========================================================
layout                               ``exuma_rsd.gds``, with both partitions merged in
netlists, after routing              ``exuma_rsd.v``, ``rsd_lookup.v``, ``rsd_bank.v``
constraints, one file a mode         ``exuma_rsd.func.sdc``, ``exuma_rsd.shift.sdc``, and the
                                     same for ``rsd_lookup`` and ``rsd_bank``
block abstract                       ``exuma_rsd.lef``, ``exuma_rsd.slow.lib``,
                                     ``exuma_rsd.fast.lib``
partition abstracts                  ``rsd_lookup.lef``, ``rsd_lookup.slow.lib``,
                                     ``rsd_lookup.fast.lib``, and the same for ``rsd_bank``
parasitics                           ``exuma_rsd.slow.spef``, ``exuma_rsd.fast.spef``, and the
                                     same for ``rsd_lookup`` and ``rsd_bank``
===================================  ===========================================================

The slow corner is SS at 0.63 V and 100 C, where setup and hold are checked, and the fast corner is
FF, where hold is checked. Each Liberty view is written for one corner in a session of its own,
from an SDC without a driving cell on the clock, so its arcs start at the block's clock pin and your
clock driver adds its own delay. The SPEF of the top names the partitions by instance, so you
read each partition's SPEF under ``u_lookup`` or ``u_bank0`` to ``u_bank3`` for flat timing.

Pins
----

================  =====================================================================  =======
Edge              Ports                                                                  Layer
================  =====================================================================  =======
west              ``hit_valid``, ``hit_data``, ``hit_ready``, spread over the edge       M4
east              ``launch_valid``, ``launch_header``, ``launch_data``,                  M4
                  ``launch_ready``, in the south half of the edge
south             ``fill_*``, ``ahb_*``, ``core_clk``, ``fabric_clk``, ``core_rst_n``,   M5
                  ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
                  ``scan_out``
north             none
whole area        ``VDD``, ``VSS``                                                       M9
================  =====================================================================  =======

The fill port sits under the lookup partition at the west end of the south edge, and the AHB and
test pins sit further east. Widths and directions are in *Exuma-RSD interface*, section Top-level
ports.

You may place an instance unrotated (R0, MX, MY or R180). A rotation by 90 degrees would turn the
routing layers across their preferred directions. The block routes its signals on M1 to M7 and
carries its power straps on M7, M8 and M9, so chip-level signals over the block must use the free
tracks of M8 and M9.

Clocks
------

``core_clk`` (850 MHz) clocks everything except the AHB front end, and ``fabric_clk`` (500 MHz) is
asynchronous to it. The block's port registers are clocked 560 to 600 ps after its clock pin at SS,
and every other register and macro 500 to 600 ps after it, with at most 100 ps of skew. The
traversal units and the wave launcher balance their trees to 600 ps, so the hit and launch ports
run flop to flop. You must deliver ``core_clk`` to the block's pin at the same arrival as the roots
of those neighbours' trees. The fill port assumes a neighbour balanced the same way, and so does
the AHB port on ``fabric_clk``, which you deliver in the same manner.

The port budgets (the outside share of each cycle) are given in *Exuma-RSD design plan*, section
Port budgets. They count from the mean clock arrival at the block's registers, and the neighbour's
output and input must fit in them, wiring included.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9 over the whole block. Static IR drop inside the block
is at most 3% of the supply on each rail, counted from those pins, with 2.0% inside a partition and
1.0% in the top. The drop of your grid down to the block's M9 pins comes on top of that, because
the block is analysed with its M9 pins as ideal sources. The macros are taken at 144 mW a block
(estimate), and the cell power comes from the sustained workload's activity.

Reset
-----

Each instance synchronizes ``core_rst_n`` and ``fabric_rst_n`` itself, so you may assert and release
them asynchronously. Hold each one low for at least the length given in *Exuma-RSD interface*,
section Reset. The two resets are independent, and either may come alone. In test mode
(``test_mode`` high) the synchronizers are bypassed, and the tester drives the resets directly.

AHB-Lite
--------

Each instance is a 32-bit AHB-Lite slave on ``fabric_clk`` with a 4 KB window (``ahb_haddr`` of 12
bits). Only 32-bit, word-aligned accesses are legal, and the others get the two-cycle ERROR. An
access while the core domain is in reset also gets ERROR and has no effect. A legal access waits
five to seven ``fabric_clk`` cycles while it crosses to the core domain and back. The registers are
listed in *Exuma-RSD interface*, section AHB-Lite registers, and the ECO revision adds
``CNT_PARTIAL`` at offset 0x04C. ``ahb_hreadyout`` and ``ahb_hresp`` pass one gate after their
registers, which holds them at ready and OKAY from the fall of ``fabric_rst_n``, so their
clock-to-output includes that gate.

Scan
----

Each instance has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``. Chains 0 to 22 are on
``core_clk`` and chain 23 on ``fabric_clk``. Shift runs at 100 MHz with ``test_mode`` and
``scan_en`` high, and every port then has 30% of the 10 ns cycle outside the block.

Status
------

The design is not signed off. Every level has been synthesized and placed at the real clock, and
every testbench run passes on the RTL. These have not been run at any level yet: clock trees,
routing, GDS, the sign-off runs, the scan shift simulation, flat timing, IR drop and the two ECOs.
Until every level of both revisions passes sign-off, each open item stands in ``signoff/pending``
with its figure. These are open:

- The block places at about 185,000 cells against the requirement's 113,000, with ``BINS`` at 24,
  the lowest value allowed. The corrected sizes are stated in *Exuma-RSD design plan*, section
  Levels, and every level stays within its sign-off limit.
- The top's global route estimate overflows in channel X. The lookup's crossbar ports and the
  banks' input ports must move towards mid-height.
- The sort bank misses setup by 0.25 ps after placement on the launch chain feed-through, under
  chain budgets of 150 ps in and 726 ps out. The whole chain is judged only by flat timing of
  the top.
- The fakeram macros have a typical timing view only, so every SRAM timing figure is an estimate.
- The IR drop rests on assumed macro powers of 4 and 7 mW.
- ECO 1 awaits the approval of the wave-launcher team.

The sustained workload gives 3.309 launched rays a cycle in the testbench (``+test=workload``)
against the required 3.0.
