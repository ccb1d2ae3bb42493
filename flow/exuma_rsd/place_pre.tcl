# Top placement, before global placement

# Leave the fill port unbuffered. Its ports sit under the lookup's fill pins,
# 2.7 um away, and the lookup registers them. Buffered, the 258 nets turned
# aside into the four rows under the lookup and overflowed 3,321 gcells there
# (runs/exuma_rsd_route_1.rst).
set_dont_touch [get_nets {fill_valid fill_ready fill_addr[*] fill_data[*]}]
