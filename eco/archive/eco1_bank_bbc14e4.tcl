# ECO 1 on the bank's closure netlist

# Each signal was found by its function in the frozen netlist (run record
# *ECO 1 change points on the allocation-order netlist*). Nets and cells carry
# the names of the synthesized netlist of the RTL with the allocation-order
# oldest-bin search, and the buffers, clones and swapped pins that the repair
# made later are found from them.

# Take the launched bin out of a miss's acceptance and allocation: free_valid
# drives all three inputs of the OR in miss_ready & ~hit
change_pin _30264_ A1 _10764_ _10824_
change_pin _30264_ A2 _10823_ _10824_
change_pin _30264_ A3 _10863_ _10824_
remove_cell _30261_

# Free the bin of every launch, the launch for a miss that found no free bin
# included, so that the miss allocates it in the next cycle
change_pin _42901_ A1 _20952_ _14887_
change_pin _42901_ A2 _20954_ _14887_
remove_cell _42860_
remove_cell _42858_

# Drop bank_in_ready at two free chunks: the next free count must exceed two.
# The new gate replaces the registered reset's pin, not core_rst's, so that the
# core_rst input path keeps its frozen length.
add_cell OR4x1_ASAP7_75t_R eco_ready_upper {A _08638_ B _08637_ C _08636_ D _08635_ Y eco_ready_n1}
add_cell AO211x2_ASAP7_75t_R eco_ready_lower {A1 _08639_ A2 _08640_ B _08634_ C _09702_ Y eco_ready_n2}
add_cell OA21x2_ASAP7_75t_R eco_ready_gate {A1 eco_ready_n1 A2 eco_ready_n2 B _06991_ Y eco_ready_c}
change_pin _51457_ A _06991_ eco_ready_c
