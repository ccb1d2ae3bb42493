# Exuma-RSD top level, ECO revision

include = "signoff/exuma_rsd.limits.toml"
design = "designs/exuma_rsd_eco.json"
patience = 6

[vars]
eco = "build/exuma_rsd/results/asap7/exuma_rsd/eco"
frozen = "build/exuma_rsd/results/asap7/exuma_rsd/base"
bank = "build/rsd_bank/results/asap7/rsd_bank/eco"
lookup = "build/rsd_lookup/results/asap7/rsd_lookup/closure_3"
views = "build/eco/abstract"

# The netlist of the patched RTL, and the layout that make eco-exuma_rsd writes
[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO is a script on the routed top of the frozen revision, which keeps the ports, the pin shapes and order, and the outline. scripts/eco_moved_cells.tcl holds the moved cells of the top's own logic to the specification's 300 and the partitions and the power grid to their frozen places and shapes."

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
lef = "$views/rsd_lookup/rsd_lookup.lef"
gds = "$lookup/6_final.gds"
lib = { slow = "$views/rsd_lookup/rsd_lookup_slow.lib", typical = "$views/rsd_lookup/rsd_lookup_typ.lib", fast = "$views/rsd_lookup/rsd_lookup_fast.lib" }

# The bank of the ECO revision, with its own views
[[macro]]
name = "rsd_bank"
lef = "$views/rsd_bank/rsd_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$views/rsd_bank/rsd_bank_slow.lib", typical = "$views/rsd_bank/rsd_bank_typ.lib", fast = "$views/rsd_bank/rsd_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, the chains are stitched by location after global placement, and the ECO joins its new flops to those chains"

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

# Every same-layer spacing rule of the kit on the whole die, at every edge length (the deck's
# header says why)
[decks]
own = ["signoff/rules/spacing.drc"]
