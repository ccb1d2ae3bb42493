Sort bank partition, first placement
====================================

The sort bank partition was taken through synthesis, floorplan and detailed placement at the real
clock (1,176 ps) with the flow constraints of the partition, on the bank RTL that takes entries
into the bin stage from the boundary register (24 bins). With the chain budgets of the plan
(150 ps outside on the chain inputs, 726 ps on the chain outputs) and the die of 158.544 x 159.84
um it misses setup at the slow corner by 0.25 ps after placement, on one chain feed-through. The
runs before it, with 450 ps on both sides of the chain, are described below.

Commands
--------

You can repeat the run from the repository root::

   make place-rsd_bank      # synthesis, floorplan and placement, each skipped if its inputs are unchanged
   make check-rsd_bank      # floorplan and scan check of the placed database
   make image-rsd_bank      # build/rsd_bank/rsd_bank_place.png
   make ci-rsd_bank         # the check on the global placement alone, as CI runs it

For the run at 155.52 um height, on 4 threads the stages took 1 min 10 s (synthesis), 1 min 37 s
(floorplan, scan swap, macros, taps, grid and pins) and 7 min 48 s (global placement 3 min 23 s,
repair_design 1 min 48 s, repair_timing and detailed placement 2 min 8 s).

Cells
-----

=============================  ==============  ==============
Figure                         Synthesis       Placement
=============================  ==============  ==============
cells (no macros, taps)        32,341          33,347
flops                          7,677 DFFHQN    7,677 SDFH
clock gates (ICGx1)            70              70
buffers                        2,876           3,879
LVT                            9,001 (27.8%)   11,987 (35.9%)
RVT                            16,960 (52.4%)  16,439 (49.3%)
SLVT                           6,380 (19.7%)   4,921 (14.8%)
taps and end caps              none            3,656
macros                         4               4
=============================  ==============  ==============

Yosys reports ``32345 1.02E+04 cells`` and ``Chip area for module '\rsd_bank': 10180.211520``,
of which 5,617.9 um2 are the four macros. The bank RTL changed several times during these runs,
between 31,991 and 39,759 synthesized cells.

Floorplan
---------

For the runs with 450 ps on the chain, the die is 158.544 x 155.52 um and the core 157.464 x 154.44
um (0.54 um margins), sized from the synthesis before this one (31,991 cells) for 45% and shaped so
that the block's die stays near 1.25:1. With the scan swap, taps, tie cells and macros the floorplan
holds 10,960 um2, which is 45.1% of the core (target 45% within 5). The four macros sit on the south
edge in two back-to-back pairs, R0 and MY, so that their pins face a west, a middle and an east band
of equal width (27.3 um), with 1.08 um keep-outs.

The chain inputs ``chain_w_*`` and outputs ``chain_out_*`` stand at equal heights on the west and
east edges, every other track in the 55 um below the north edge. The Hm pairs (``chain_n_*``
beside ``chain_out_n_*``, one track apart, four tracks a pair) and the clock pin are on the north
edge, the input buffer port, reset, configuration, events and scan ports on the west edge below
the chain, and ``wave_*`` and ``take`` on the east edge below the chain.

Timing
------

=========================  ================  ================
Stage                      WNS (ps)          TNS (ps)
=========================  ================  ================
global placement           -22.18            -772.87
repair_design              -22.18            -772.87
detailed placement         -12.19            -54.28
=========================  ================  ================

The report of the detailed placement gives ``worst slack max -12.19`` and ``core_clk period_min =
1188.19 fmax = 841.62``. All 18 violating endpoints are chain header outputs. The worst path runs
from ``chain_w_header[2]`` (450 ps outside) through the input buffer (BUFx6f, 25.7 ps), the
four-input OR that merges the two chain inputs with the bank's own beat (OR4x1, 37.6 ps), a
BUFx10 that drives 34 fF of wire across the bank (32.8 ps, then 82 ps of wire) and a BUFx12f
(48.0 ps) to ``chain_out_header[2]`` (450 ps outside): 229 ps for the feed-through, against the
241 ps that 1,176 ps leaves after two 450 ps shares and 35 ps of uncertainty. The chain cannot
be fixed in the RTL, since the plan gives the feed-through no register, and the path crosses the
whole 158 um width of the bank.

Before this run the layout was changed twice. In the first run the chain pins sat at the bottom
of the side edges at three-track pitch, and ``scan_en`` was timed at 764 ps: the feed-through
reached -161.6 ps after repair_design, and repair_timing was stopped by hand after 4,100 moves at
-89 ps. In the second the chain pins moved to the upper half of the side edges, and repair_timing
spent its time on the 5,485 ``scan_en`` paths into SE pins, so ``scan_en`` is now timed over
eight core cycles, as it changes only with the 10 ns test clock. The third run then placed the
feed-through at -52.2 ps, with a BUFx10 driving an unrepeated wire of 36 fF (91 ps). Moving the
chain pins to every other track right below the north edge shortens each bit's branch to its Hm
copy, and gave the fourth run:

=============================  ==============  ==============  ==============  ==============
Figure                         run 3           run 4           run 5           this run
=============================  ==============  ==============  ==============  ==============
die (um)                       163.3 x 162.0   163.3 x 162.0   163.3 x 162.0   158.5 x 155.5
chain pins                     3 tracks, upper 2 tracks, top   2 tracks, top   2 tracks, top
synthesized cells              38,636          39,056          31,991          32,345
WNS after global placement     -96.4 ps        -25.9 ps        -97.2 ps        -22.2 ps
WNS after placement            -52.2 ps        -16.9 ps        -23.3 ps        -12.2 ps
TNS after placement            -1,975.7 ps     -75.5 ps        -182.9 ps       -54.3 ps
repair_timing                  568 s           21 s            41 s            about 30 s
=============================  ==============  ==============  ==============  ==============

In run 5 the worst endpoints were 13 bin match registers, reached from ``bank_in_program`` (764
ps outside) through the tag comparison of the bin stage, 13 cells and 23 ps short; the RTL then
changed and this run has none of them. A trial global route of this run (layer adjustment 0.25,
M2 to M6) found no overflow, with 28% of the resources used, and -21.8 ps of worst slack on its
parasitics before any repair.

Present budgets and die
-----------------------

The plan then gave the chain 150 ps outside on its inputs and 726 ps on its outputs, so that a
bank's own beat has 450 ps and each feed-through 300 ps, and the bank grew to 159.84 um for a
1.25:1 die. On the same netlist:

=============================  ==================  ==================
Figure                         450/450 ps,         150/726 ps,
                               155.52 um high      159.84 um high
=============================  ==================  ==================
utilization at floorplan       45.1%               43.9%
cells after placement          33,347              33,444
WNS after global placement     -22.2 ps            -27.1 ps
WNS after placement            -12.2 ps            -0.25 ps
TNS after placement            -54.3 ps            -0.25 ps
=============================  ==================  ==================

The report gives ``worst slack max -0.25`` and ``core_clk period_min = 1176.25 fmax = 850.16``.
The worst path runs from ``chain_w_header[29]`` through the input buffer (44.2 ps), the OR4x2 that
merges the chain inputs with the own beat (60.6 ps), a BUFx6f driving 24 fF across the bank and a
BUFx24 to ``chain_out_header[29]``: 265.25 ps, against the 265 ps that the 300 ps share leaves
after the uncertainty.

Check
-----

``make check-rsd_bank`` passes every item on both placements: routing layers M2 to M6, the die as
set, 45.1% and 43.9% utilization, four macros unrotated in the core with clear keep-outs, all 2,499
signal ports on their planned edges on M4 or M5, each ``chain_n_*`` pin one track beside its
``chain_out_n_*`` pin and each ``chain_w_*`` pin level with its ``chain_out_*`` pin, 7,677 scan
flops and no plain flop, four chains of 1,920/1,920/1,920/1,917 flops from ``scan_in`` to
``scan_out``, every supply pin connected, both grids whole with their pins on M6, legal placement,
no constraint that matches nothing, and no unconstrained endpoint. ``make ci-rsd_bank`` runs the
same check on the global placement alone and passes.

``signoff run signoff/rsd_bank.toml --early`` on the placement with the present budgets passes
lock, placement (taps), exceptions, constrained and sdc, which is SIGNOFF PARTIAL, the best that
an early run gives. The runs with 450 ps on the chain outputs failed sdc there, as the
configuration asks for the plan's 726 ps.

Not checked
-----------

The placement figures rest on estimated wires and ideal clocks, and the macros have a typical
view only, so every figure is an estimate. Hold is left to the clock tree step: the macro inputs
miss the 50 ps macro hold by about 11 ps at the fast corner with ideal clocks. The whole chain, one
bank's own beat and two feed-throughs, is judged only by flat timing of the top.
