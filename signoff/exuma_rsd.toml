# Exuma-RSD top level

include = "signoff/exuma_rsd.limits.toml"
design = "designs/exuma_rsd.json"
patience = 6

[files]
synth = "build/exuma_rsd/results/asap7/exuma_rsd/base/1_2_yosys.v"
odb = "build/exuma_rsd/results/asap7/exuma_rsd/base/6_final.odb"
gds = "build/exuma_rsd/results/asap7/exuma_rsd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/exuma_rsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/exuma_rsd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "rsd_lookup"
lef = "build/abstract/rsd_lookup/rsd_lookup.lef"
gds = "build/rsd_lookup/results/asap7/rsd_lookup/base/6_final.gds"
lib = { slow = "build/abstract/rsd_lookup/rsd_lookup_slow.lib", fast = "build/abstract/rsd_lookup/rsd_lookup_fast.lib" }

[[macro]]
name = "rsd_bank"
lef = "build/abstract/rsd_bank/rsd_bank.lef"
gds = "build/rsd_bank/results/asap7/rsd_bank/base/6_final.gds"
lib = { slow = "build/abstract/rsd_bank/rsd_bank_slow.lib", fast = "build/abstract/rsd_bank/rsd_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched by location after global placement"
