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
gds = "build/rsd_lookup/results/asap7/rsd_lookup/closure_3/6_final.gds"
lib = { slow = "build/abstract/rsd_lookup/rsd_lookup_slow.lib", typical = "build/abstract/rsd_lookup/rsd_lookup_typ.lib", fast = "build/abstract/rsd_lookup/rsd_lookup_fast.lib" }

[[macro]]
name = "rsd_bank"
lef = "build/abstract/rsd_bank/rsd_bank.lef"
gds = "build/rsd_bank/results/asap7/rsd_bank/closure_2/6_final.gds"
lib = { slow = "build/abstract/rsd_bank/rsd_bank_slow.lib", typical = "build/abstract/rsd_bank/rsd_bank_typ.lib", fast = "build/abstract/rsd_bank/rsd_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through u_core_reset_sync and u_fabric_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins around the synchronizers, and the tester holds them inactive while it shifts"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_lookup.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func mode, so a chain's first flop never takes its scan input; the chains are timed on core_clk in the shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle*", "u_fabric_reset_pipe.stage[0]*"]
to = ["u_regs.u_request_sync.first_stage*", "u_regs.u_fabric_reset_sync.first_stage*"]
reason = "register bridge request toggle and fabric reset stage, two-stage synchronizers into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_toggle*", "u_regs.acknowledge_executed*", "u_core_reset_pipe.stage[0]*"]
to = ["u_ahb.u_acknowledge_sync.first_stage*", "u_ahb.u_core_reset_sync.first_stage*"]
reason = "acknowledge toggle, its executed bit and the core reset stage, two-stage synchronizers into fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_index*", "u_ahb.request_write*", "u_ahb.request_data*"]
reason = "held from the request toggle until the acknowledge returns, used only when u_regs.u_request_sync differs from the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "held until the next request, taken into ahb_hrdata through u_ahb.u_read_gate, enabled from u_ahb.u_acknowledge_sync"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only separates SEQ from NONSEQ and BUSY from IDLE; the slave treats every transfer alike, so an address phase is taken from htrans[1] alone"

# The earlier crossbar scheduler, whose priority moved every cycle whatever was granted, must fail
# the fairness test, in which the launch port sets the rhythm in which a shared bank opens
[[fault]]
name = "xbar_turn_every_cycle"
patch = "tests/faults/xbar_turn_every_cycle.patch"
command = "mkdir -p build/exuma_rsd_tb_fairness && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module exuma_rsd_tb --timescale 1ns/1ps -j 3 -Mdir build/exuma_rsd_tb_fairness -o top_tb tb/rsd_tb_pkg.sv tb/rsd_tb_ahb_checker.sv tb/exuma_rsd_tb.sv rtl/*.sv sim/*.sv > build/exuma_rsd_tb_fairness/build.log && build/exuma_rsd_tb_fairness/top_tb +test=fairness +period_ns=1.176 > build/exuma_rsd_tb_fairness/fairness.log && ! grep -m1 'BENCH FAIL' build/exuma_rsd_tb_fairness/fairness.log && grep -q '^BENCH PASS' build/exuma_rsd_tb_fairness/fairness.log"
says = "BENCH FAIL"

# The bank order before the turn rule, in which the first bank moved on every cycle and a bank's
# lead always moved past the lane that it granted, must fail the fairness test's part in which
# one bank opens every fourth cycle beside three busy banks
[[fault]]
name = "xbar_order_every_cycle"
patch = "tests/faults/xbar_order_every_cycle.patch"
command = "mkdir -p build/exuma_rsd_tb_order && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module exuma_rsd_tb --timescale 1ns/1ps -j 3 -Mdir build/exuma_rsd_tb_order -o top_tb tb/rsd_tb_pkg.sv tb/rsd_tb_ahb_checker.sv tb/exuma_rsd_tb.sv rtl/*.sv sim/*.sv > build/exuma_rsd_tb_order/build.log && build/exuma_rsd_tb_order/top_tb +test=fairness +period_ns=1.176 > build/exuma_rsd_tb_order/fairness.log && ! grep -m1 'BENCH FAIL' build/exuma_rsd_tb_order/fairness.log && grep -q '^BENCH PASS' build/exuma_rsd_tb_order/fairness.log"
says = "BENCH FAIL"

# Every same-layer spacing rule of the kit on the whole die, at every edge length (the deck's
# header says why)
[decks]
own = ["signoff/rules/spacing.drc"]
