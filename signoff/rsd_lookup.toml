# Lookup partition

include = "signoff/rsd_lookup.limits.toml"
design = "designs/rsd_lookup.json"
patience = 4

[files]
synth = "build/rsd_lookup/results/asap7/rsd_lookup/base/1_2_yosys.v"
# The layout of the third closure round, on whose views the top is built.
# Each round's repair starts from the sign-off parasitics of the layout before
# it: the routed base layout (-D layout=base), the first round's
# (-D layout=closure) and the second's (-D layout=closure_2).
odb = "build/rsd_lookup/results/asap7/rsd_lookup/$layout/6_final.odb"
gds = "build/rsd_lookup/results/asap7/rsd_lookup/$layout/6_final.gds"

[vars]
layout = "closure_3"

[[mode]]
name = "func"
sdc = ["flow/constraints/rsd_lookup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rsd_lookup_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Partition port budgets, derived from the top's in the design plan
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["slot_*", "bank0_*", "bank1_*", "bank2_*", "bank3_*", "cfg_*", "evt_*", "core_rst", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.764]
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
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched by location after global placement"

# The banks' memories, simulated where the lookup is tested in the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every register of the lookup has a synchronous reset, so the lookup has no reset bypass for test_mode to select; the port keeps the test interface of both partitions the same"

# Every same-layer spacing rule of the kit on the whole die, at every edge length (the deck's
# header says why)
[decks]
own = ["signoff/rules/spacing.drc"]
