Hand-off constraints 1: written on the layout and loaded alone
==============================================================

The hand-off views carried the project's constraint files as they are, and those files source the
sign-off command's SDC helper and count the port budgets from the registers' mean clock arrival
only when the reader has set ``clock_tree_built``. This run tries the writer and the load check
that replace the copies (``scripts/handoff_sdc.tcl``, ``scripts/handoff_sdc_check.tcl``, the rule
``handoff_level`` in ``flow/eco.mk``) on the only databases that existed at the time: the lookup's
and the bank's clock-tree databases (``4_cts.odb`` of the layouts being built), with parasitics
estimated from placement, and a netlist written from each. The rule itself was run through
``make --eval`` on a results folder made of those files. The top, the ECO revision and any routed
layout were not tried, since none existed yet.

The check on the copied file, on a written file stripped of its reference pins and of
``set_propagated_clock`` (budgets from the ideal edge), and on the written file::

    handoff_sdc_check: fault: line 3 sources a file or needs the sign-off helper: source /opt/signoff/sdc.tcl
    handoff_sdc_check: fault: line 25 sources a file or needs the sign-off helper: set outside [at_mean_arrival core_clk]
    handoff_sdc_check: fault: the constraints do not load: Error: rsd_lookup_func.sdc, 3 the constraints source /opt/signoff/sdc.tcl
    handoff_sdc_check: FAIL, flow/constraints/rsd_lookup_func.sdc, 3 faults

    handoff_sdc_check: fault: core_clk is not propagated
    handoff_sdc_check: fault: budgets without a -reference_pin at 1662 ports: bank0_entry[0], bank0_entry[100], ...
    handoff_sdc_check: FAIL, .../rsd_lookup_func_ideal_edge.sdc, 2 faults

    handoff_sdc_check: 1662 ports with delays, budgets from g_lane[1].u_lane.g_payload[0].fields[13]$_DFF_P_/CLK
    handoff_sdc_check: PASS, .../handoff/frozen/rsd_lookup/rsd_lookup_func.sdc

The bank's shift file also passed with ``/opt/signoff`` hidden. Worst setup and hold at SS, TT and
FF and the slack of a dozen port paths at SS and FF agree to 0.001 ps between the writing session
(project SDC with the helper) and a fresh ``sta`` session with only the written file, on both
partitions.

=================  ====================================================  ======================
Level, mode        Reference pin                                         Mean arrival (ps), SS,
                                                                         TT, FF
=================  ====================================================  ======================
lookup, func       ``g_lane[1].u_lane.g_payload[0].fields[13]$_DFF_P_``  390.1, 306.8, 262.8
lookup, shift      ``g_lane[1].u_lane.queue_valid[3]$_SDFF_PP0_``        378.0, 298.1, 255.2
bank, func         ``u_bins.g_bin[19].u_record.q[29]$_SDFF_PP0_``        384.5, 295.4, 246.7
bank, shift        ``u_bins.bin_age[1][22]$_SDFFCE_PN0P_``               395.2, 306.7, 258.2
=================  ====================================================  ======================

These are clock-tree databases, so the arrivals are before routing and differ from the final
layouts'. ``write_sdc`` keeps the reference pins, ``set_propagated_clock``, case analysis,
uncertainty, drivers, loads and derates, and the bounds of the crossings; it drops the units (the
script adds ``set_units``), writes the macros' derate once for each corner's copy of the library
(the script keeps one) and drops the comments.

Two things were seen and left. In shift mode, with ``scan_en`` held at 1, only 395 of the lookup's
9,291 register clock pins get a ``core_clk`` arrival in OpenSTA, so the shift file's reference
register is picked among the ungated registers, as the sign-off helper picks it in its own shift
mode. With the three corners loaded, the kit's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``
names itself ``..._250407`` inside and gives 28 STA-1111 warnings on XOR2 arcs.
