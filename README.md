# Exuma-RSD

Exuma-RSD is a GPU ray hit-sort and shader dispatch block. It takes ray hits on four 160-bit
ports, computes each hit's shader-table index, reads the 64-bit shader record from a 1,024-record
table held twice in eight SRAMs, and steers the resulting 128-bit ray entry through a 4x4
crossbar to one of four sort banks. A bank gathers the rays of one shader program in a bin and
launches the bin as a wave of up to 32 rays. A launch arbiter merges the banks onto one port of
four entries and a 64-bit header per beat. Configuration and counters sit behind a 32-bit
AHB-Lite slave on a separate fabric clock. The block is implemented in ASAP7 at 850 MHz (SS,
0.63 V, 100 C) with OpenROAD-flow-scripts, as a lookup partition, a sort bank partition placed
four times, and a top level.

![The top level's final layout of this revision before fill (run exuma_rsd route 6): the partitions grey, the top's registers green, its other cells blue, pins red](runs/exuma_rsd_route_6.png)

The design is **not signed off**, and release 1.0 is not declared. This revision takes every level
of RTL change 2 (one chain input a bank, and a launch FIFO whose output stage `launch_ready`
reaches through four flops, runs/rtl_change_2.rst) to GDS on the outlines of 45% partitions and a
433.458 x 346.680 um die (1.2503:1, 150,271 um2). The partitions are routed with no router
violation, and their whole sign-off runs fail only on small misses (runs/signoff_7.rst): the
lookup -38.4 ps setup and -23.3 ps hold, the bank -35.4 ps on its chain outputs with hold met,
both with IR drop under 0.71% and port skew, clock slew and a few slew violations over their
limits. The top, built on the partitions' views of those layouts, is routed to GDS with 80 router
violations left, all where the launch chain's wires turn into LAUNCH beside banks 2 and 3
(runs/exuma_rsd_route_6.rst). Its whole run (runs/signoff_8.rst) passes IR drop (0.650% of its
1.0% share), DRC, hold and port skew, and misses setup by 172.4 ps on the launch FIFO's select,
whose fan-out also sets a clock slew of 251 ps and most of 539 slew violations.

The partitions' timing closure ECOs stopped in the detailed router on both partitions until this
revision found the cause: kept wires that end on a gcell line across one of their own pins
(runs/closure_router_1.rst). With that fixed, both closure ECOs route to zero violations. On the
bank the closure meets internal setup and hold at sign-off, but its chain outputs stay at -38.9 ps
(runs/rsd_bank_closure_3.rst); on the lookup it leaves 3 setup endpoints at -38.3 ps (the reset
input to `fill_ready`) and 2 hold endpoints at -7.7 ps (runs/rsd_lookup_closure_2.rst). Since the
top was built on the base layouts, those stay the final layouts of the frozen revision, and the
closure layouts are where the ECO revision starts.

Both ECOs are applied to routed layouts. ECO 1 is a list of changes at the pins where the frozen
bank carries the changed signals, found by function: 8 pins rewired, 3 cells added and 1 removed,
routed around held wires in 4 minutes (runs/eco_points_1.rst, runs/eco_4.rst). The comparison with
a new synthesis of the patched RTL, tried first, put 2,400 cells into the bank's bin stage, which
no route took (runs/eco_3.rst). ECO 2 adds 146 cells to the top's own logic (runs/eco_3.rst).
Neither moves a frozen cell, and the scan shift passes through every chain of the ECO revision.
The ECO bank's whole run (runs/signoff_9.rst) passes equivalence, rtl, gate-level simulation, LVS,
IR drop and the frozen check; it leaves 13 corner spacings against held wires, -0.2 ps at
`bank_in_ready` through the new compare, and the closure layout's own misses (chain outputs
-38.2 ps, port skew, clock slew, 26 slew pins). The ECO top's whole run passes equivalence, rtl,
gate-level simulation, IR drop and the frozen check, and keeps the frozen top's misses (LVS among
them), with 121 corner spacings and their DRC markers added where
ECO 2's new wires meet held ones in the south channel. ECO 1 awaits the wave-launcher team's
approval.

The partitions' clock trees were changed after this revision's layouts: clock wires estimated on
the router's layers, every clock gate at the centre of its registers with each place of them on a
branch of its own, clock buffers at the centre of their loads, and the gated groups balanced again
on the global route. On trials, the registers' spread at global route fell from 235.7 to 54.0 ps
in the bank and from 158.3 to 50.9 ps in the lookup (runs/partitions_clock_2.rst,
runs/partitions_clock_3.rst). Neither was routed in detail or signed off.
The review's findings and their state are in doc/design_review.rst (DR-30 to DR-42).

Figures in this file come from the runs named beside them: the partitions' sign-off figures from
whole runs with the configurations of commit `1c8ccae`, the top's from its final layout built at
commit `4be0a1f` and whole run 8 with the configuration of commit `dcc2a83`, and the ECO
revision's from ECO runs 3 and 4 and whole run 9, at commit `2a28835`.

## Targets and results

Figures before routing rest on estimated wires, and the SRAMs have a typical-only timing view,
so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, sign-off | 1,176 ps, no setup or hold miss | lookup -38.4 ps setup (25 endpoints), -5.6 ps at an output, -23.3 ps hold at FF (7 endpoints); bank -35.4 ps at its chain outputs (220), -10.7 ps inside (1), hold +2.1 ps; top -172.4 ps setup (64 endpoints, the launch FIFO's select), -104.1 ps at its outputs (346), hold +2.3 ps at FF | runs/signoff_7.rst, runs/signoff_8.rst |
| Sustained workload (32 programs, 1,024 records) | at least 3.0 launched rays per cycle | 3.309 (testbench), 3.379 (reference model) | `+test=workload`, runs/model_throughput.rst |
| Hit accepted to bin stage | at most 12 cycles | 11 | doc/plan.rst, cycle budget |
| Each port to its own bank | 4 hits per cycle (review DR-1) | 4.000 | `+test=full_rate` |
| Placed cells | about 113,000 | 217,529 as sign-off counts placed cells (lookup 42,736, bank 38,204 four times, top 21,977), 160,306 of them logic cells with buffers and ties aside | runs/signoff_7.rst, runs/signoff_8.rst |
| SRAMs | 24 | 24 (8 x 256x64, 16 x 256x128) | placement records |
| Partition utilization at floorplan | 45% | lookup 45.0%, bank 44.7% | runs/rsd_lookup_route_5.rst, runs/rsd_bank_route_2.rst |
| Top channels | at most 12 um | X 11.916, V 11.952, LAUNCH 11.922, south 11.904, Hm 11.880, north strip 11.856 um | runs/exuma_rsd_place_2.rst |
| Die | 1.25:1, at most 150,500 um2 | 433.458 x 346.680 um (1.2503:1, 150,271 um2) | runs/exuma_rsd_place_2.rst |
| SLVT share | at most 28% of cells | bank 17.3%, lookup 9.2% on their final layouts (`make area-*`) | this revision's own checks |
| Partition clock tree | about 300 ps | registers' mean from the partition's pin at SS: lookup 369.1 ps (skew 140.3 ps), bank 394.9 ps (skew 195.8 ps) | runs/signoff_7.rst |
| Every register and macro from `core_clk` | 500 to 600 ps, port registers 560 to 600 ps | not met: 392.1 to 691.4 ps at SS, port registers from 450.8 ps (flat, on the final layouts) | runs/own_checks_2.rst |
| Skew across the block | at most 100 ps | not met: 299.3 ps at SS, 238.6 at TT, 203.7 at FF; the partitions' own trees spread 171.8 and 212.8 ps | runs/own_checks_2.rst |
| Port skew and clock slew | 58.8 ps, 60 ps at TT | lookup 62.0 ps and 71.7 ps; bank 86.8 ps and 101.9 ps; top 30.6 ps and 251.2 ps (the launch FIFO's registers) | runs/signoff_7.rst, runs/signoff_8.rst |
| Routing congestion | no global-route overflow | bank 0, lookup 0, top 0 (against 8,241 before) | runs/rsd_bank_route_2.rst, runs/rsd_lookup_route_5.rst, runs/exuma_rsd_route_6.rst |
| DRC, LVS | no violation beyond a stock block's | lookup and bank pass (0 router violations; ASAP7 has no LVS deck, so metal is traced to pins); top passes DRC in the windows drawn, with 80 router violations and 13 shorts left in LAUNCH | runs/signoff_7.rst, runs/signoff_8.rst |
| Static IR drop | 3% per rail: 2.0% a partition, 1.0% the top | lookup 0.709%, bank 0.479%, top 0.650%: 1.36% at most in all | runs/signoff_7.rst, runs/signoff_8.rst |
| Line and branch coverage | 90% each | 100% and 100% in the lookup and the bank; top 99.5% and 99.1% | runs/signoff_7.rst, runs/signoff_8.rst |
| Mutants | 85% of 30, 70% of 20 in control | lookup 30 of 30, bank 28 of 30 (20 of 20 in control); top 30 and 19 | runs/signoff_7.rst, runs/tests_2.rst |
| ECO revision | both ECOs on the routed layouts, equivalent, at most 300 cells moved | 0 frozen cells moved at every level (bank 3 added, 1 removed; top 146 added, 77 swept); equivalence, rtl and gate-level simulation pass on both; bank: 13 corner spacings, -0.2 ps setup, the closure layout's misses; top: the frozen top's misses and 121 corner spacings where ECO 2's wires meet held ones | runs/eco_4.rst, runs/signoff_9.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst and doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the RTL of every level at full size (frozen, with
two recorded changes), the testbench (every run passing, with coverage and mutants passing at every
level, and a bank-level bench that forces the second review's case 1 and is seen failing on the
unfixed rule by the sign-off command's faults check), the constraints of both modes at every
level, scan insertion and stitching by location at every level, the partitions' outlines at 45%
with the floorplan check held to 45 +- 1%, the top's die within the outline goals, the clock tree
steps of every level, every level routed to GDS with no global-route overflow, IR drop within its
share at every level, the project's own checks (scan shift, SLVT share and channels, four-state
reset, clock tree and flat timing, each shown failing once on a bad input), both ECOs at RTL level
(runs/eco_rtl_1.rst), the ECO stage with its moved-cell check (seen failing once,
runs/eco_flow_1.rst), both ECOs on the routed layouts with their equivalence, rtl, gate-level
simulation, moved-cell and scan shift checks passing (runs/eco_4.rst, runs/signoff_9.rst), and the
hand-off views of both revisions.

Open, each listed in signoff/pending where the sign-off command or an own check judges it:

- Timing of the partitions. The closure ECO now routes (runs/closure_router_1.rst); on the bank
  it meets internal setup and hold but leaves the chain outputs at -38.9 ps
  (runs/rsd_bank_closure_3.rst), a path across the bank that the output budget leaves little room
  for. On the lookup it leaves 3 setup endpoints at -38.3 ps and 2 hold endpoints at -7.7 ps
  (runs/rsd_lookup_closure_2.rst). The closure layouts replace the base layouts only together
  with a top built on their views, and no closure repairs the partitions' clock trees.
- The top's LAUNCH channel: 80 router violations and 13 shorts where the chain's 576 wires turn
  into the launch FIFO (review finding DR-24), and the launch FIFO's select, which fans out to
  every bit's output stage and sets -172.4 ps setup, -104.1 ps at the outputs, a clock slew of
  251 ps and most of the 539 slew violations (runs/signoff_8.rst).
- The block's clock window and skew: flat on the final layouts, `core_clk` reaches its sinks from
  392.1 to 691.4 ps at SS (skew 299.3 ps), with the partitions' own trees spreading 171.8 and
  212.8 ps; flat timing misses setup by 172.4 ps and hold at the outputs by up to 34.6 ps
  (runs/own_checks_2.rst).
- The ECO revision (runs/signoff_9.rst): where the ECOs' new wires meet held frozen wires, the
  router leaves corner spacings that it does not check against a held wire (13 in the bank, 121
  in the top's south channel); the ECO stage's repair rounds, which check and route such places
  again, were not run on them. ECO 1's new compare misses setup by 0.2 ps at `bank_in_ready`. The
  rest are the frozen layouts' own misses. Release 1.0 waits for both revisions to pass. ECO 1's
  list names the closure netlist's pins, some of them made by its repair (``clone8201``,
  ``net4391``), and stops with an error where a pin is not on the net that it expects, so a bank
  rebuilt with the new clock trees needs the list found again for its netlist.
- The partitions' new clock trees are tried at global route only (runs/partitions_clock_2.rst);
  the lookup's ungated register tree still spreads its registers over 129.3 ps.
- `make signoff` has not been run end to end from a clean checkout. `make handoff` has written the
  views of every level of both revisions from the runs named above.
- Placed size: the block is about 1.9 times the requirement's 113,000 placed cells (1.4 times in
  logic cells) even at 24 bins, the smallest allowed, so the planned sizes are corrected in the
  design plan. The locked limits plan
  44,000, 40,000 and 22,000 cells for the three levels, and every level stays within them.
- The eviction for a bank that is not ready for lack of chunks (second review, case 3) cannot fire
  at 24 bins in either revision, so no test reaches it. Three mutants survive draws made for the
  testbench's second round, each explained in runs/tests_2.rst.
- Folding of repeated code that the duplicate finder lists: the random generator and seeding
  shared by the two testbenches, the top's clock and scan procedures beside the common ones, and
  the two partitions' flow settings. Each change would restart the flows or the ECO patches that
  read those files, so they were left for a revision that rebuilds anyway.

## Using the repository

The project needs the installed `signoff` command (the sign-off tool, `signoff help`),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5 and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: sources, bench, coverage, mutants, the bank through global placement with its floorplan check, the lookup and top synthesis, and the early sign-off of every level |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make model` | the reference model on the sustained workload |
| `make four-state` | a four-state simulation in Icarus: no control output may be unknown after reset |
| `make place-rsd_bank`, `make cts-rsd_bank`, `make route-rsd_bank`, `make final-rsd_bank` | a partition through placement, clock tree, routing, and final report with GDS (the same for `rsd_lookup`) |
| `make closure-rsd_bank` | the timing closure ECO on the routed bank, from sign-off's parasitics of its base layout, to GDS (the same for `rsd_lookup`) |
| `make abstract-rsd_bank`, `make abstract-rsd_lookup` | a partition's LEF, and Liberty at SS, TT and FF, one corner an OpenROAD session |
| `make place-exuma_rsd` ... `make final-exuma_rsd` | the top on the partitions' views, with their GDS merged at the end |
| `make check-rsd_bank` | the floorplan and scan check of a placed partition |
| `make scan-shift-<level>` | shift through every scan chain of a level's final netlist |
| `make area-<level>` | the SLVT share, and at the top the channel widths and utilization |
| `make clock-tree`, `make flat-timing` | insertion delay, skew and clock slew, and setup and hold, flat across the hierarchy at every corner and mode |
| `make four-state-netlist` | the four-state reset check on the final netlists |
| `make eco-rsd_bank`, `make eco-exuma_rsd`, `make eco` | the ECO revision: the patch series of eco/ on a copy of the tree, its synthesis, and the ECO stage on the frozen routed database (the bank's from its list of changes, flow/eco/eco1_bank.tcl) with the moved-cell check |
| `make handoff`, `make handoff-<revision>-<level>` | the hand-off views of both revisions (`frozen`, `eco`) under `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, the partitions' closure, both ECOs, the hand-off views, `signoff run` on each level of both revisions, and the checks above |

The bank runs at 6 threads, the lookup and the top at 8, the closure ECO at 4 and the functional
ECO at 6, fixed, since results depend on the thread count.

The test command is `make ci`. Results go under `build/`, which you can make a link to a
folder of your own. Each stage is skipped when the content of its inputs is unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every level, one module a file |
| tb/ | the self-checking top-level testbench |
| sim/ | behavioural models of the SRAMs and the clock gate cell |
| model/ | the cycle-level reference model |
| designs/ | the design description of each level for the sign-off command |
| flow/ | flow settings, hooks and constraints by level and mode |
| scripts/ | the floorplan check, partition views, the project's own checks and the CI steps |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the design plan, the interface, the review table and integration notes |
| runs/ | run records and the run table |
| tests/cases/ | test inputs that the project generates, with their generator |
