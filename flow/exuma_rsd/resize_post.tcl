# Top placement, after the resizer

# Buffer every net longer than 150 um, about 60 ps of wire at SS. The flow's own
# repair buffers only for slew, capacitance and fanout, and left the register
# block's 400 um configuration net to bank 3 unbuffered, which read -304.2 ps in
# flat timing (runs/own_checks_1.rst).
repair_design -max_wire_length 150 -verbose

# Connect the supplies of the new buffers
global_connect
