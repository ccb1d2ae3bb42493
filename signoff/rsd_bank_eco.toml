# Sort bank partition, ECO revision

include = "signoff/rsd_bank.limits.toml"
design = "designs/rsd_bank_eco.json"
patience = 4

[vars]
eco = "build/rsd_bank/results/asap7/rsd_bank/eco"
frozen = "build/rsd_bank/results/asap7/rsd_bank/closure_2"

# The netlist of the patched RTL, and the layout that make eco-rsd_bank writes
[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO is a script on the routed bank of the frozen revision, which keeps the ports, the pin shapes and order, and the outline. scripts/eco_moved_cells.tcl holds the moved cells to the specification's 300 and the macros and the power grid to their frozen shapes."

[[mode]]
name = "func"
sdc = ["flow/constraints/rsd_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rsd_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Partition port budgets, derived from the top's in the design plan
[[timing.port]]
name = ["bank_in_*", "wave_*", "take", "cfg_*", "evt_*", "bank_id", "core_rst", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.726]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, the chains are stitched by location after global placement, and the ECO joins its new flops to those chains"

# The lookup's memories, simulated where the bank is tested in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Test ports that the bank does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every register of the bank has a synchronous reset, so the bank has no reset bypass for test_mode to select; the port keeps the test interface of both partitions the same"

# The bank's own bench of the ECO revision, driven through the bank's ports. The read hazard
# fault of the frozen configuration is not repeated, since ECO 1 leaves the reader as it is.
[[extra_bench]]
top = "rsd_bank_tb"
files = ["build/eco/tree/tb/rsd_tb_pkg.sv", "build/eco/tree/tb/rsd_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hazard", "+test=chunks", "+test=misses", "+test=evictions", "+test=bins", "+test=age"]

# Every same-layer spacing rule of the kit on the whole die, at every edge length (the deck's
# header says why)
[decks]
own = ["signoff/rules/spacing.drc"]
