# ECO 1 on the bank's closure netlist

# Each signal was found by its function in the frozen netlist
# (runs/eco_points_1.rst). Nets and cells carry the names of the synthesized
# netlist, and the buffers, clones and swapped pins that the repair made later
# are found from them.

# Take the launched bin out of a miss's acceptance and allocation: free_valid
# replaces the launch candidate's term of miss_ready & ~hit
change_pin _30661_ B1 _10456_ _09862_
change_pin _30650_ B2 _10456_ _09862_

# Free the bin of every launch, the launch for a miss that found no free bin
# included, so that the miss allocates it in the next cycle
change_pin _43895_ A3 _21401_ _14710_
change_pin _51486_ A1 _10651_ _14710_
change_pin _51486_ A2 _21400_ _14710_
change_pin _51487_ A _09881_ _10651_
remove_cell _43894_

# Drop bank_in_ready at two free chunks: the next free count must exceed two
add_cell OR4x1_ASAP7_75t_R eco_ready_upper {A _08462_ B _08461_ C _08460_ D _08459_ Y eco_ready_n1}
add_cell AO211x2_ASAP7_75t_R eco_ready_lower {A1 _08463_ A2 _08464_ B _08458_ C _09436_ Y eco_ready_n2}
add_cell OA21x2_ASAP7_75t_R eco_ready_gate {A1 eco_ready_n1 A2 eco_ready_n2 B _28572_ Y eco_ready_c}
change_pin _52205_ C _28572_ eco_ready_c
