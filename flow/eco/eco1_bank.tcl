# ECO 1 on the bank's closure netlist

# Each signal was found by its function in the frozen netlist (run record
# *ECO 1 change points on the netlist with the select copies*). Nets and cells
# carry the names of the synthesized netlist of the RTL with the output
# buffer's select copies, and the buffers, clones and swapped pins that the
# repair made later are found from them.

# Accept and allocate a miss only into a free bin. In miss_ready & ~hit and in
# accept, the two miss terms take the parts of ~miss_waits (free_valid or the
# ready oldest candidate, and background_ok), so both are moved onto free_valid.
change_pin _40602_ A2 _10346_ _10220_
change_pin _40602_ B2 _10727_ _10220_
change_pin _30010_ A2 _10346_ _10220_
change_pin _30010_ B2 _10727_ _10220_

# Gate the second copy of miss_ready & ~hit, which loads allocated_last, and
# the allocate gate of bin 8 with free_valid too. ~miss_waits and the OR that
# feeds it are then left without a load.
change_pin _43367_ B _21754_ _10220_
change_pin _43875_ B _21754_ _10220_
remove_cell _43366_
remove_cell _29430_

# Free the bin of every launch, the launch for a miss that found no free bin
# included, so that the miss allocates it in the next cycle
change_pin _43150_ A1 _14962_ _14965_
change_pin _43150_ A2 _21512_ _14965_
remove_cell _43101_

# Clear free_valid through the same no-candidate, no-launch term. The MAJ gate
# beside it reduces to ~free_valid | miss_ready & ~hit while launch_valid is
# low, so it stays as it is.
change_pin _49978_ A1 _21560_ _21561_

# Drop bank_in_ready at two free chunks: the next free count must exceed two.
# The new gate replaces the registered reset's pin, not core_rst's, so that the
# core_rst input path keeps its frozen length.
add_cell OR4x1_ASAP7_75t_R eco_ready_upper {A _08652_ B _08651_ C _08650_ D _08649_ Y eco_ready_n1}
add_cell AO211x2_ASAP7_75t_R eco_ready_lower {A1 _08653_ A2 _08654_ B _08648_ C _09731_ Y eco_ready_n2}
add_cell OA21x2_ASAP7_75t_R eco_ready_gate {A1 eco_ready_n1 A2 eco_ready_n2 B _07077_ Y eco_ready_c}
change_pin _50886_ A _07077_ eco_ready_c
