Earlier ECO sources
===================

These files belong to the bank's earlier layout and are not read by ``make`` or CI. Check out
commit ``9aa483b`` to run them: there the bank's bin stage found the oldest bin with a pipelined
search, and its synthesized netlist carries the names that the change list uses.

======================================  ============================================================
File                                    At commit ``9aa483b``
======================================  ============================================================
``eco1_bank_bin_loop_9aa483b.patch``    ``eco/eco1_bank_bin_loop.patch``, ECO 1's RTL patch
``eco1_bank_9aa483b.tcl``               ``flow/eco/eco1_bank.tcl``, ECO 1's change list on the
                                        bank's closure netlist (runs/eco_points_1.rst)
======================================  ============================================================
