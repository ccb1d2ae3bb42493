Whole sign-off run 5: rsd_lookup with the bank multiplexer inside
=================================================================

``signoff run signoff/rsd_lookup.toml --out build/signoff/rsd_lookup --record -j 4`` on the
routed database of runs/rsd_lookup_route_4.rst (the lookup's flow of commit ``60fdc4c``), both
modes, SS, TT and FF. It took 18 minutes.

Verdict: ``SIGNOFF FAIL rsd_lookup (not signed off): 21 passed; failed: structure, routing, ir;
open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record``.

Two of the fails are pending rows with nothing left under them, and the rows were removed after
the run: the unread ``test_mode`` is now allowed in the configuration, with its reason, and the
six SRAM pin spacing violations of runs/signoff_3.rst are gone with the gap between the stacked
macros (DRC passes, router violations 0). The run was not repeated after that.

===============  =====================================================================================
Check            Result
===============  =====================================================================================
slack            open: setup func SS -324.8 ps, ``grant_slot[4]`` to ``lane_bank[1]`` of lane 1, 312
                 of 19,248 endpoints; output setup -130.3 ps on ``bank1_entry[46]`` (17 of 698); hold
                 -178.0 ps at SS and -182.9 ps at FF (1,558 endpoints), ``entry_program[13]`` to a
                 slot's ``program_index[13]``, in both modes
clocks           open: port skew 192.3 ps at SS against 58.8 ps (449 of 3,657 port registers); clock
                 slew 282.1 ps at TT against 60 ps (66 of 9,291 pins)
electrical       open: slew over 320 ps on 565 pins at SS (worst ``fill_record[183]`` D, 893.7 ps) and
                 capacitance over on 2 pins (53.3 fF against 46.1 fF), in both modes
ir               failed: 2.764% on VSS (19.3 mV at ``clkbuf_leaf_14_core_clk``, x 37.4 um, y 80.5 um)
                 against the partition's 2.0%; it read 0.98% in runs/signoff_3.rst
drc, lvs         passed; ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins (the
                 tool's note)
equiv, gatesim   passed, the testbench on the final netlist in 24 items
power            passed: 73.8 mW at TT on the workload (71.1 mW in runs/signoff_3.rst)
===============  =====================================================================================

The slack, clock and slew misses follow from the skipped repair after global routing: the
unrepaired high-fanout nets (``grant_slot`` fans out to every slot of its lane) and the
lookup's gated groups, whose arrivals on the routed tree spread further than on the tree's
estimate. The routed views of ``make abstract-rsd_lookup`` give the registers 449.0 ps after
the clock pin at SS (334.9 to 696.7 ps, sinks included). The IR drop has not been examined
beyond the tool's worst point, which lies in lane 1's band, beside the clock buffers.

Figures written to runs/signoff.csv by ``--record``: setup -0.3248 ns, hold -0.182864 ns, power
73.8 mW, 33,452 synthesized cells, 39,892 timed endpoints, 460,910 um of wire.

The project's own checks on the same database: ``make area-rsd_lookup`` passes (SLVT 3,893 of
43,017 cells, 9.0%; utilization 51.7%) and ``make scan-shift-rsd_lookup`` passes (four chains of
2,323, 2,323, 2,323 and 2,322 flops).
