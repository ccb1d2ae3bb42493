Exuma-RSD integration notes
===========================

Exuma-RSD is a hard block of 433.458 x 346.680 um (1.2503:1) in ASAP7, designed for 850 MHz at the
SS corner (0.63 V, 100 C). It takes ray hits from four traversal units on its west edge, sorts them
by shader program and launches waves to the wave launcher on its east edge. The die carries sixteen
instances, one per shader engine, all copies of the same layout. Each instance has its own pins,
and nothing is shared between instances except what you connect at the chip level.

The behaviour at the ports and registers is specified in *Exuma-RSD interface*. The floorplan,
clocking and budgets are derived in *Exuma-RSD design plan*.

The block is **not signed off**. The views described here are those of the best routed layouts
of each level. The section Open items lists what they still miss.

Revisions
---------

The block is handed over in two revisions.

===========  ============================================================================
Revision     Contents
===========  ============================================================================
frozen       the netlist frozen for the first tape-out, with RTL changes 1 to 3 and the bank's
             bin stage that keeps the allocation order of its bins
eco          the frozen revision with both functional ECOs, each made by a script on the
             frozen revision's routed databases (*Exuma-RSD design plan*, section ECO revision)
===========  ============================================================================

The ECO revision changes only what the ECOs name:

- ECO 1 lowers each bank's ``bank_in_ready`` threshold to two free chunks and keeps a bin freed by
  a launch from being allocated again in the same cycle. It changes the bank's layout, so all four
  placements. ECO 1 awaits the approval of the wave-launcher team, and the ECO revision must not
  be taped out before that approval is given.
- ECO 2 adds ``CNT_PARTIAL`` at AHB offset 0x04C, an 8-bit saturating count of partial-wave
  launches, read only, cleared by the core reset. It was asked for by the driver team for the next
  stepping, and it changes only the top's own logic.

Ports, pins, outline, macros and the power grid are the same in both revisions, so the two are
interchangeable at the chip level.

Hand-off views
--------------

``make handoff`` writes each revision's views under ``build/handoff/frozen/`` and
``build/handoff/eco/``, one folder a level. ``make handoff-REVISION-LEVEL`` writes one of them, for
example ``make handoff-eco-rsd_bank``.

=================================  ==========================================================
View                               Files in each level's folder
=================================  ==========================================================
layout                             ``LEVEL.gds``; the top's has both partitions merged in
netlist, after routing             ``LEVEL.v``
parasitics                         ``LEVEL.spef``
constraints, one file a mode       ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
partition abstracts                ``LEVEL.lef`` and Liberty at SS, TT and FF
                                   (``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``)
=================================  ==========================================================

Each Liberty view is written for one corner in an OpenROAD session of its own, from the partition's
routed database with propagated clocks, so its arcs start at the partition's clock pin.

A view gives each output a single arc from the clock pin, and OpenSTA writes the latest path at
the view's corner, also in the fast view. Hold on a path that leaves a partition is therefore
much better in the views than in silicon, and you must judge it flat, as ``make flat-timing``
does. For example, the bank's fast view gives ``chain_out_data[113]`` 463.7 ps after the clock
pin, while flat at FF its earliest path reaches that pin 259.1 ps after it (run *Whole sign-off
run 16*).

Each constraint file holds the level's constraints of one mode as the timer read them on the
level's final layout, with its extracted parasitics and the libraries of SS, TT and FF loaded
together (at the top with the partitions' views, and the macros' typical views at every level).
It is written by ``write_sdc``, so it sources nothing and loads in any STA tool on its own. The
file assumes the following:

- The clocks are propagated (``set_propagated_clock``). You must time it on the hand-off netlist
  and parasitics, with the clock tree that they contain.
- Each port budget is a ``set_input_delay`` or ``set_output_delay`` with a ``-reference_pin``,
  the clock pin of one register in ``LEVEL.v``. It is the register whose arrival lies nearest the
  mean arrival of all registers on that clock at SS, TT and FF alike, with macros and partitions
  left out. A budget therefore counts from the registers' mean clock arrival, about 570 ps after
  the block's ``core_clk`` pin at SS, and not from the ideal edge. The file's header names the
  corners.
- The budgets are those of the section Clocks and port budgets at the top, and those derived in
  *Exuma-RSD design plan*, section Port budgets, in the partitions. In the top's func file the
  scan ports and the resets have a delay of 0 without a reference pin, because a
  ``set_max_delay -ignore_clock_latency`` bounds them instead.
- Times are in ps and capacitances in fF, as its ``set_units`` states.

The reference pin must exist in the netlist that you time, so write the file again if you
rename instances. ``write_sdc`` puts every port on a line of its own and leaves out the comments,
and the reasons for the exceptions stay in the level's constraints in ``flow/constraints/``.
It writes the derates without ``-cell_delay -net_delay`` and each driver with an input transition
of 0, which means the same as the project's constraints.

``make handoff`` loads each written file alone in a fresh ``sta`` session with ``LEVEL.v`` and the
SS libraries, in which any ``source`` fails. It stops unless the file loads without a warning,
every clock is propagated, every port other than a clock source has a delay, and every budget has
a ``-reference_pin`` on a register clock pin of ``LEVEL.v``. Only a file that passes goes into
the level's folder, and the logs are kept in ``build/handoff_logs/``.

The views come from these runs:

===========  ==================================  ==================================================
Level        Frozen revision                     ECO revision
===========  ==================================  ==================================================
rsd_lookup   its third closure round (run        the same layout, since the lookup has no ECO
             *Partition closure 6*)
rsd_bank     its second closure round (run       run *ECO run 6*, ECO 1 on that layout
             *Partition closure 5*)
exuma_rsd    run *Top level, twelfth routing     run *ECO run 7*, ECO 2 on that top with the ECO
             run*, with 38 router violations     bank merged
             left
===========  ==================================  ==================================================

These runs were made before the bank's bin stage kept the allocation order of its bins, so the
bank's views and every view built on them (the top of both revisions, ECO 1) belong to the earlier
bank and must be made again from the new bank's layout, with ECO 1's new change list
(runs *ECO 1 change points on the allocation-order netlist*). The lookup's layout is made again
from unchanged scripts. ``make handoff`` last wrote views from the layouts above, with copied
constraint files, which load only with the sign-off helper; the next ``make handoff`` writes them
as described above.

Each partition's final layout is that of its last closure round: the routed base layout after
two timing closure ECOs for the bank (``make closure-LEVEL``, then ``make closure2-LEVEL``) and
three for the lookup (then ``make closure3-rsd_lookup``), each of which works on the sign-off
parasitics of the layout before it and routes only the nets that it changed. The top of the frozen revision is built on the views of those layouts,
and the ECO revision starts from them, since the ECOs are made on the routed databases where
timing is closest to closed.

Pins
----

================  ======================================================================  =======
Edge              Ports                                                                   Layer
================  ======================================================================  =======
west              ``hit_valid``, ``hit_data``, ``hit_ready``, spread over the edge        M4
east              ``launch_header`` and ``launch_data`` along the whole edge, each bit    M4
                  beside its place in the launch FIFO, ``launch_valid`` and
                  ``launch_ready`` at the middle
south             ``fill_*`` under the lookup, ``ahb_*`` further east, ``core_clk``       M5
                  near the middle, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
                  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
north             ``scan_in`` and ``scan_out`` of the chains of banks 1 and 3             M5
whole area        ``VDD``, ``VSS``                                                        M9
================  ======================================================================  =======

Widths and directions are in *Exuma-RSD interface*, section Top-level ports. You may place an
instance unrotated (R0, MX, MY or R180). A rotation by 90 degrees would turn the routing layers
across their preferred directions. The block routes its signals on M1 to M7 and carries its power
straps on M7, M8 and M9, so chip-level signals over the block must use the free tracks of M8 and
M9.

Clocks and port budgets
-----------------------

``core_clk`` (850 MHz) clocks everything except the AHB front end, and ``fabric_clk`` (500 MHz) is
asynchronous to it. The block is built so that its port registers are clocked 560 to 600 ps after
its ``core_clk`` pin at SS, and every other register and macro 500 to 600 ps after it, with at most
100 ps of skew. The traversal units and the wave launcher balance their trees to 600 ps, so the hit
and launch ports run flop to flop. You must deliver ``core_clk`` to the block's pin at the same
arrival as the roots of those neighbours' trees. The fill port assumes a neighbour balanced the
same way, and so does the AHB port on ``fabric_clk``, which you deliver in the same manner.

Measured flat on the final layouts (run *Top level, twelfth routing run*), ``core_clk`` reaches
the block's registers and macros from 496.7 to 632.8 ps after its pin at SS, and the port
registers from 542.6 ps. Every group of registers averages 566 to 577 ps, but the launch FIFO's
registers reach 632.8 ps and a lookup SRAM comes at 496.7 ps, so the window and the 100 ps skew
are not met (136.1 ps at SS).

The port budgets are the outside share of each cycle, counted from the mean clock arrival at the
block's registers. Your neighbour's output or input must fit in them, wiring included.

==========  =========  =========  ===============
Interface   Clock      Budget     Edge
==========  =========  =========  ===============
hit         core       530 ps     west
launch      core       590 ps     east
fill        core       640 ps     south
AHB-Lite    fabric     800 ps     south
scan        shift      3 ns       south, north
==========  =========  =========  ===============

Inside the block each partition port has a budget of its own, derived in *Exuma-RSD design plan*,
section Port budgets.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9 over the whole block. Static IR drop inside the block
must stay within 3% of the supply on each rail, counted from those pins, and is shared out as 2.0%
inside each partition and 1.0% in the top. The drop of your grid down to the block's M9 pins comes
on top of that, because the block is analysed with its M9 pins as ideal sources. The macros are
taken at 4 mW per ``fakeram_256x64`` and 7 mW per ``fakeram_256x128``, 144 mW a block in all
(estimates), and the cell power comes from the sustained workload's activity.

The figures of the partitions come from runs *Partition closure 5* (bank) and *Partition closure
6* (lookup), and those of the top from run *Whole sign-off run 18*.

==========  ==========  ===================================  ==================================
Level       Share       Static IR drop, worse rail           Power at TT on the workload
==========  ==========  ===================================  ==================================
rsd_lookup  2.0%        0.616%                               70.1 mW
rsd_bank    2.0%        0.466%                               46.0 mW each
exuma_rsd   1.0%        0.815%                               262.8 mW in all, the top's own 8.9 mW
==========  ==========  ===================================  ==================================

Reset
-----

Each instance synchronizes ``core_rst_n`` and ``fabric_rst_n`` itself, so you may assert and release
them asynchronously. Hold each one low for at least 33 ns (*Exuma-RSD design plan*, section
Minimum reset length). The two resets are independent, and either may come alone. In test mode
(``test_mode`` high) the synchronizers are bypassed, and the tester drives the resets directly.
In the ECO revision ``CNT_PARTIAL`` is cleared by the core reset and kept by a fabric reset alone.

AHB-Lite
--------

Each instance is a 32-bit AHB-Lite slave on ``fabric_clk`` with a 4 KB window (``ahb_haddr`` of 12
bits). Only 32-bit, word-aligned accesses are legal, and the others get the two-cycle ERROR. An
access while the core domain is in reset also gets ERROR and has no effect. A legal access waits
five to seven ``fabric_clk`` cycles while it crosses to the core domain and back, except one just
after a fabric reset, which waits up to twelve (*Exuma-RSD interface*, section Reset). The registers are
listed in *Exuma-RSD interface*, section AHB-Lite registers. A write to ``CNT_PARTIAL`` gets OKAY
and changes nothing.

Scan
----

Each instance has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``: four in the lookup,
four in each bank, and the top's own. Chains 0 to 22 are on ``core_clk`` and chain 23 on
``fabric_clk``. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high, and every port then
has 30% of the 10 ns cycle outside the block. After shift, apply both resets at their minimum
length before any functional traffic (*Exuma-RSD interface*, section *Reset*). In the ECO revision the new flops of each level sit
in existing chains of that level, so chain lengths grow by the flops that the ECO adds.

Open items
----------

Each open item stands in ``signoff/pending`` with its figure.

- Every level is being laid out again for the bank's new bin stage, and no view of this
  revision of the bank exists yet. The items below name runs of the earlier layouts, on which the
  partitions passed sign-off (runs *Partition closure 5* and *6*).
- A miss that finds no free bin waits one cycle when the launch chosen a cycle ahead for its cycle
  is withdrawn (*Exuma-RSD design plan*, section Launch conditions).
- With four lanes holding slots for one bank that takes an entry only every fourth cycle, one lane
  can take every grant of that bank (run *Program patterns 1*).
- In shift mode the sign-off timer passes no clock edge through the clock gates, whose ``scan_en``
  is held at 1, so only the ungated registers are timed in that mode.
- Timing and routing of the top (run *Top level, twelfth routing run*, run *Whole sign-off run
  18*, which ends OPEN with no failing check): -22.1 ps setup inside the launch FIFO, -1.4 ps
  hold at FF at two fill inputs, 16 slew pins, and 38 router violations with 4 shorts, 35 of them
  along the east edges of banks 2 and 3, so the top's GDS is not clean. Its clocks check passes.
- The block's clock window and skew across the hierarchy miss their limits: every group averages
  566 to 577 ps at SS, but ``core_clk`` spans 496.7 to 632.8 ps, and flat timing misses hold by
  up to 32.7 ps at FF on the chain into the launch FIFO.
- The ECO revision: the ECO bank on the bank's final layout (run *ECO run 6*) passes equivalence
  to the patched RTL, gate-level simulation and LVS, and leaves 4 corner spacings where ECO 1's
  new wires meet held ones, 2 DRC markers and -8.7 ps at ``bank_in_ready``. ECO 2 on this
  revision's top (run *ECO run 7*) passes equivalence, gate-level simulation and the frozen
  table, and misses setup on the new count by 469.7 ps through a copied gate that stands in Hm,
  with 87 DRC markers where its new wires meet held ones.
- The block places at about 211,400 cells against the requirement's 113,000, with ``BINS`` at 24,
  the lowest value allowed. The corrected sizes are stated in *Exuma-RSD design plan*, section
  Partition sizes.
- The fakeram macros have a typical timing view only, so every SRAM timing figure is an estimate,
  and the IR drop rests on the assumed macro powers above.
- ECO 1 awaits the approval of the wave-launcher team.

The sustained workload gives 3.382 launched rays a cycle in the testbench (``+test=workload``)
against the required 3.0.
