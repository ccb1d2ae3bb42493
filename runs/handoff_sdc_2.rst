Hand-off constraints 2: written on the routed base layouts
==========================================================

The writer and load check of run *Hand-off constraints 1* had only run on clock-tree databases.
This run gives them the routed base layouts of both partitions at this commit (bank route 4 and
the lookup's base layout, run *Bank route 4*), each with the flow's final SPEF, through the rule
``handoff_level`` of ``flow/eco.mk`` called from a make file outside the tree that points it at the
``base`` results folder, with an output folder of its own. The final layouts of the closure
rounds, the top and the ECO revision did not exist yet and were not tried.

All four files were written and passed the load check::

    handoff_sdc: core_clk budgets count from u_bins.u_oldest.g_low[10].g_high[14].low_first$_DFFE_PP_/CLK, mean arrival SS 351.7, TT 265.3, FF 217.7
    handoff_sdc_check: 1344 ports with delays, budgets from u_bins.u_oldest.g_low[10].g_high[14].low_first$_DFFE_PP_/CLK
    handoff_sdc_check: PASS, build/handoff_trial_logs/frozen/rsd_bank_func.sdc
    ...
    handoff_sdc: core_clk budgets count from u_steer.bank_program[21]$_DFF_P_/CLK, mean arrival SS 349.4, TT 267.7, FF 224.3
    handoff_sdc_check: 1662 ports with delays, budgets from u_steer.bank_program[21]$_DFF_P_/CLK
    handoff_sdc_check: PASS, build/handoff_trial_logs/frozen/rsd_lookup_func.sdc

=================  ==============================================  ======================
Level, mode        Reference pin                                   Mean arrival (ps), SS,
                                                                   TT, FF
=================  ==============================================  ======================
lookup, func       ``u_steer.bank_program[21]$_DFF_P_``            349.4, 267.7, 224.3
lookup, shift      ``u_arbiter.read_enable[7]$_SDFFE_PP0N_``       342.0, 261.4, 218.4
bank, func         ``u_bins.u_oldest.g_low[10].g_high[14]...``     351.7, 265.3, 217.7
bank, shift        ``u_bins.u_oldest.g_low[15].g_high[22]...``     356.0, 269.5, 221.8
=================  ==============================================  ======================

The bank's functional file was then compared with the project's constraints in two fresh ``sta``
sessions on the bank's routed netlist with the three corners and the SPEF loaded, one reading
``flow/constraints/rsd_bank_func.sdc`` with ``clock_tree_built`` set and one reading the written
file alone:

===============================  ==============  ==============
Slack (ps)                       Project SDC     Written file
===============================  ==============  ==============
worst setup, SS                  -34.144         -34.133
worst hold, FF                   0.516           0.516
from ``bank_in_valid``, SS       170.810         170.799
to ``chain_out_data[13]``, SS    12.801          12.813
to ``bank_in_ready``, FF hold    122.557         122.547
to ``wave_request``, FF hold     166.390         166.380
===============================  ==============  ==============

The files differ by up to 0.012 ps because the two sessions took neighbouring registers as the
reference (``g_high[13]`` in the session that read the netlist, ``g_high[14]`` in the writer,
which reads the database), whose arrivals are 0.011 ps apart. The worst setup path ends at an
output port (``u_outbuf.drive_entry[1]`` to ``chain_out_data[229]``), so it moves with the
reference. These are the base layout's figures, before the closure rounds. The
lookup's files and the shift files were not compared this way.
