Earlier ECO sources
===================

These files belong to earlier states of the bank and are not read by ``make`` or CI. Check out
the commit in a file's row to run it. The patch applies to the bank's RTL of that commit, and the
bank's synthesized netlist there carries the names that the change list uses.

======================================  ===========  ===============================================
File                                    Commit       Role there
======================================  ===========  ===============================================
``eco1_bank_bin_loop_9aa483b.patch``    ``9aa483b``  ``eco/eco1_bank_bin_loop.patch``, ECO 1's RTL
                                                     patch on the pipelined oldest-bin search
``eco1_bank_9aa483b.tcl``               ``9aa483b``  ``flow/eco/eco1_bank.tcl``, ECO 1's change list
                                                     on the bank's closure netlist (run record
                                                     *ECO 1 change points*)
``eco1_bank_bbc14e4.tcl``               ``bbc14e4``  ``flow/eco/eco1_bank.tcl``, ECO 1's change list
                                                     on the allocation-order netlist (run record
                                                     *ECO 1 change points on the allocation-order
                                                     netlist*)
======================================  ===========  ===============================================
