Lookup partition, first placement
=================================

The lookup partition was taken through synthesis, floorplan and detailed placement at the real
clock (1,176 ps) on the RTL of the repository, with the flow constraints of the partition. It
meets setup at the slow corner after placement, with a worst slack of +3.5 ps and no violating
endpoint.

Commands
--------

You can repeat the run from the repository root::

   make place-rsd_lookup      # synthesis, floorplan and placement, each skipped if its inputs are unchanged
   make check-rsd_lookup      # floorplan and scan check of the placed database
   make image-rsd_lookup      # build/rsd_lookup/rsd_lookup_place.png

On 4 threads the stages took 47 s (synthesis), 1 min 16 s (floorplan, scan swap, macros, taps,
grid and pins) and 5 min 28 s (global placement 2 min 18 s, repair_design 1 min 12 s,
repair_timing and detailed placement 1 min 30 s).

Cells
-----

=============================  ==============  ==============
Figure                         Synthesis       Placement
=============================  ==============  ==============
cells (no macros, taps)        30,574          31,956
flops                          8,703 DFFHQN    8,703 SDFH
clock gates (ICGx1)            70              70
buffers                        1,903           3,282
LVT                            9,148 (29.9%)   12,232 (38.3%)
RVT                            19,272 (63.0%)  18,382 (57.5%)
SLVT                           2,154 (7.0%)    1,342 (4.2%)
taps and end caps              none            4,320
macros                         8               8
=============================  ==============  ==============

Yosys reports ``30582 9.97E+03 cells`` and ``Chip area for module '\rsd_lookup': 9967.697440``,
of which 5,617.9 um2 are the eight macros.

Floorplan
---------

The die is 73.44 x 332.64 um and the core 72.36 x 331.56 um (0.54 um margins), sized from the
previous synthesis (30,475 cells, 4,336 um2) for 45%. The scan swap adds 0.073 um2 a flop, and with
the taps, the tie cells and the macros the floorplan holds 10,842 um2, which is 45.2% of the core
(target 45% within 5). Two columns of four macros stand back to back at mid-height, copy A (R0)
with its pins towards the west band and copy B (MY) towards the east band, each band 17.3 um
wide, with 1.08 um keep-outs. The hit ports sit on the west edge in four lane bands, the fill
port on the south edge, and the crossbar ports in the same lane bands on the east edge, with the
clock, reset, configuration and scan ports between lanes 1 and 2.

Timing
------

=========================  ================  ================
Stage                      WNS (ps)          TNS (ps)
=========================  ================  ================
global placement           +1.94             0.00
repair_design              +1.94             0.00
detailed placement         +3.46             0.00
=========================  ================  ================

The report of the detailed placement gives ``worst slack max 3.46`` and ``core_clk period_min =
1172.54 fmax = 852.85``. Its worst path runs from ``grant_slot[4]`` (764 ps outside) through the
input buffer, an inverter and a buffer of the select fanout (19, 7 and 39 loads), an OA211, an
OR3 and an OA21 into ``g_lane[1].u_lane.u_slots.lane_entry[114]``, that is, the granted slot's
multiplexer into the lane output register, six cells in all.

The first run timed ``scan_en`` at 764 ps like the other test inputs. Repair then had to build
the 8,703-load enable tree to that budget, and ended at -1.41 ps. Since ``scan_en`` changes only
with the 10 ns test clock, the flow constraints now time its setup over eight core cycles. The
die was then reshaped from 68.688 x 345.6 um (46.5%) to the present size, with the RTL of the
lane slots changed in between:

=============================  ================  ================  ================
Figure                         first run         ``scan_en`` over  present die
                                                 eight cycles
=============================  ================  ================  ================
die (um)                       68.688 x 345.6    68.688 x 345.6    73.44 x 332.64
utilization at floorplan       46.5%             46.5%             45.2%
WNS after placement            -1.41 ps          +11.80 ps         +3.46 ps
TNS after placement            -1.41 ps          0.00              0.00
buffers after placement        3,413             3,274             3,282
=============================  ================  ================  ================

A trial global route of the second placement (layer adjustment 0.25, M2 to M6) found no overflow,
with 20% of the resources used, and a worst slack of -59 ps on its parasitics before any repair.

Check
-----

``make check-rsd_lookup`` passes every item: routing layers M2 to M6, the die as set, 45.2%
utilization, eight macros unrotated in the core with clear keep-outs, all 1,663 signal ports on
their planned edges on M4 or M5, 8,703 scan flops and no plain flop, four chains of
2,176/2,176/2,176/2,175 flops from ``scan_in`` to ``scan_out``, every supply pin connected, both
grids whole with their pins on M6, legal placement, no constraint that matches nothing, and no
unconstrained endpoint. It fails, with exit status 1, on a copy of the settings with
``MAX_ROUTING_LAYER`` at M7 (``FAIL routing_layers``), on a copy of the database with
``hit_data[5]`` moved to the east edge (``FAIL port_edges ... {hit_data[5] on east, planned
west}``), and on a copy of the constraints with ``core_rst`` misspelt and the event outputs left
out (``FAIL sdc_names``, ``FAIL constrained ... There are 14 unconstrained endpoints``).
``make ci-rsd_lookup`` runs the same check on the global placement alone and passes.

``signoff run signoff/rsd_lookup.toml --early`` on this database passes lock, placement (taps),
exceptions, constrained and sdc, which is SIGNOFF PARTIAL, the best that an early run gives.

Not checked
-----------

The placement figures rest on estimated wires and ideal clocks, and the macros have a typical
view only, so every figure is an estimate. Hold is left to the clock tree step: the macro inputs
miss the 50 ps macro hold by up to 8 ps at the fast corner with ideal clocks. In OpenSTA the shift
constraints leave the registers behind the clock gates without a clock, because no edge passes an
ICG whose test enable is held at 1, so those registers show as unconstrained there.
