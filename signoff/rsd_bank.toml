# Sort bank partition

include = "signoff/rsd_bank.limits.toml"
design = "designs/rsd_bank.json"
patience = 4

[files]
synth = "build/rsd_bank/results/asap7/rsd_bank/base/1_2_yosys.v"
# The layout of the second closure round, on whose views the top is built.
# Each round's repair starts from the sign-off parasitics of the layout before
# it: the routed base layout (-D layout=base) and the first round's
# (-D layout=closure).
odb = "build/rsd_bank/results/asap7/rsd_bank/$layout/6_final.odb"
gds = "build/rsd_bank/results/asap7/rsd_bank/$layout/6_final.gds"

[vars]
layout = "closure_2"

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
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched by location after global placement"

# The lookup's memories, simulated where the bank is tested in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Test ports that the bank does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every register of the bank has a synchronous reset, so the bank has no reset bypass for test_mode to select; the port keeps the test interface of both partitions the same"

# The bank's own bench, driven through the bank's ports
[[extra_bench]]
top = "rsd_bank_tb"
files = ["tb/rsd_tb_pkg.sv", "tb/rsd_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hazard", "+test=chunks", "+test=misses", "+test=evictions", "+test=bins", "+test=age"]

# A read that passes a queued write to its own row must fail the bank's bench (review DR-15). The
# bench is built and run by itself, since a failing run of an extra bench stops coverage and mutants
# with an error rather than a failed item.
[[fault]]
name = "read_passes_write"
patch = "tests/faults/read_passes_write.patch"
command = "mkdir -p build/rsd_bank_tb && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rsd_bank_tb --timescale 1ns/1ps -j 3 -Mdir build/rsd_bank_tb -o bank_tb tb/rsd_tb_pkg.sv tb/rsd_bank_tb.sv rtl/rsd_bank*.sv rtl/rsd_sram_256x128.sv rtl/rsd_clock_gate.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv > build/rsd_bank_tb/build.log && build/rsd_bank_tb/bank_tb +test=hazard +period_ns=1.176 > build/rsd_bank_tb/hazard.log && ! grep -m1 'BENCH FAIL' build/rsd_bank_tb/hazard.log && grep -q '^BENCH PASS' build/rsd_bank_tb/hazard.log"
says = "BENCH FAIL"

# A miss that finds no free bin must evict the oldest bin at once. The bank's bench must fail on
# the pipelined oldest-bin search that it replaced.
[[fault]]
name = "oldest_search_waits"
patch = "tests/faults/oldest_search_waits.patch"
command = "mkdir -p build/rsd_bank_tb_evictions && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rsd_bank_tb --timescale 1ns/1ps -j 3 -Mdir build/rsd_bank_tb_evictions -o bank_tb tb/rsd_tb_pkg.sv tb/rsd_bank_tb.sv rtl/rsd_bank*.sv rtl/rsd_sram_256x128.sv rtl/rsd_clock_gate.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv > build/rsd_bank_tb_evictions/build.log && build/rsd_bank_tb_evictions/bank_tb +test=evictions +period_ns=1.176 > build/rsd_bank_tb_evictions/evictions.log && ! grep -m1 'BENCH FAIL' build/rsd_bank_tb_evictions/evictions.log && grep -q '^BENCH PASS' build/rsd_bank_tb_evictions/evictions.log"
says = "BENCH FAIL"

# Every same-layer spacing rule of the kit on the whole die, at every edge length (the deck's
# header says why)
[decks]
own = ["signoff/rules/spacing.drc"]
