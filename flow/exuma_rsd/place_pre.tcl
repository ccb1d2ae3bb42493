# Top placement, before global placement

# Leave the fill port unbuffered. Its ports sit under the lookup's fill pins,
# a few rows away, and the lookup registers them. Buffered, the 258 nets turned
# aside into the four rows under the lookup and overflowed 3,321 gcells there
# (runs/exuma_rsd_route_1.rst).
set_dont_touch [get_nets {fill_valid fill_ready fill_addr[*] fill_data[*]}]

# Place the launch FIFO bit by bit along LAUNCH
source [file join [file dirname [info script]] launch_place.tcl]
