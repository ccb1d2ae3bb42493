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

![The top level's final layout (run exuma_rsd route 8): the partitions grey, the top's registers green, its other cells blue, pins red](runs/exuma_rsd_route_8.png)

The design is **not signed off**, and release 1.0 is not declared. In this revision each
partition's final layout is its closure layout: the routed base layout after a timing closure ECO
that repairs slew, setup and hold on the sign-off parasitics and routes only the nets that it
changed (runs/partitions_closure_4.rst). Both partitions' whole runs now miss by 7.0 ps and
nothing more: the bank at 7 of its 589 chain outputs, from the output buffer's entry select, and
the lookup at 3 grant paths into its lanes, with 3 pins over the slew limit (172 and 55 on the
base layouts). Every other check of the bank passes, DRC, LVS, equivalence, gate-level
simulation, clocks (skew 48.6 ps, port skew 19.8 ps, clock slew 36.2 ps) and IR drop (0.466% of
the partition's 2.0% share) among them, and so does every other check of the lookup.

The top, built again on the closure layouts' views, routes to GDS with 37 router violations, all
on LAUNCH's west side where the chain wires of banks 2 and 3 leave their pins, and the flow's own
final report reads -39.6 ps setup on the launch chain from bank 1 into the FIFO
(runs/exuma_rsd_route_8.rst, no whole run yet). On the routed parasitics its trunk reaches the
partitions 37 to 55 ps before the global route's estimate that chose its pads, so the partitions'
registers still come some 20 to 50 ps before the top's. The last whole run of the top is that of
run 7 on the base layouts' views (runs/exuma_rsd_route_7.rst): output budgets, clock slew
(47.0 ps), port skew (58.7 ps), IR drop (0.761% of its 1.0% share) and DRC met, and setup -68.3
ps, hold -26.2 ps inside the FIFO's store, 34 slew pins and 4 LVS shorts missed. Across the
hierarchy `core_clk` reached its sinks there from 419.7 to 590.4 ps at SS (skew 170.7 ps).

The top's route stage had taken the partitions' setting that skips the flow's repair after global
routing, so since commit `29c25f7` cleared the partitions' hook from its command line the top had
no repair after global routing at all. Its own hook now
pads each trunk line again on the global route's parasitics and then repairs slew, setup and hold
(runs/exuma_rsd_grt_4.rst).

ECO 1 is a list of changes at the pins where the frozen bank carries the changed signals, named
as in the synthesized netlist and found at run time in front of the repair's buffers, clones and
swapped pins (runs/eco_points_1.rst, runs/eco_5.rst). On the new closure layout it rewires 7 pins,
adds 3 cells, removes 1 and moves none. The ECO bank's whole run passes equivalence, rtl,
gate-level simulation, LVS, clocks, IR drop and the frozen check; it leaves 4 corner spacings
against held wires with 2 DRC markers, -8.8 ps at `bank_in_ready` and -6.6 ps at 6 chain outputs.
ECO 2 adds 146 cells to the top's own logic and was applied to an earlier top (runs/eco_3.rst,
runs/signoff_9.rst), not yet to the top of this revision. ECO 1 awaits the wave-launcher team's
approval.

The review's findings and their state are in doc/design_review.rst (DR-30 to DR-45). A change
that gives the bank's entry selects a copy for each 32 bits, as RTL change 3 did for the launch
FIFO, passed its bench, a lockstep run and an equivalence proof, and is not applied, since ECO 1's
points must be found again on the renumbered netlist (runs/rtl_change_4.rst).

Figures in this file come from the runs named beside them. The partitions' closure layouts and
ECO 1 were built with the scripts of commit `7c64be0` (ECO 1 with its two repair rounds of `d26c7e8`) and signed off with the configurations of
commit `7c64be0`; the top of run 8 with those of commit `3417b5c`, and the top of run 7 with those of commit `29c25f7`, its final stage by hand with one renaming step that its record describes, signed off with the configurations of commit `181418b`. The ECO top's figures are those of whole run 9 at commit `2a28835`,
on an earlier top.

## Targets and results

Figures before routing rest on estimated wires, and the SRAMs have a typical-only timing view,
so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, sign-off | 1,176 ps, no setup or hold miss | lookup -7.0 ps setup (3 endpoints, grant paths into a lane), hold +3.9 ps at FF; bank -7.0 ps at its chain outputs (7), +11.4 ps inside, hold +4.2 ps at FF; top (run 7, on the base views) -68.3 ps setup (89, the launch chain from bank 1 through bank 3), output budgets met, hold -26.2 ps at FF (167, inside the launch FIFO's store) | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| Sustained workload (32 programs, 1,024 records) | at least 3.0 launched rays per cycle | 3.309 (testbench), 3.379 (reference model) | `+test=workload`, runs/model_throughput.rst |
| Hit accepted to bin stage | at most 12 cycles | 11 | doc/plan.rst, cycle budget |
| Each port to its own bank | 4 hits per cycle (review DR-1) | 4.000 | `+test=full_rate` |
| Placed cells | about 113,000 | 210,649 as sign-off counts placed cells (lookup 41,502, bank 36,824 four times, top 21,851 in run 7) | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| SRAMs | 24 | 24 (8 x 256x64, 16 x 256x128) | placement records |
| Partition utilization at floorplan | 45% | lookup 45.0%, bank 44.7% | runs/rsd_lookup_route_5.rst, runs/rsd_bank_route_2.rst |
| Top channels | at most 12 um | X 11.916, V 11.952, LAUNCH 11.922, south 11.904, Hm 11.880, north strip 11.856 um | runs/exuma_rsd_place_2.rst |
| Die | 1.25:1, at most 150,500 um2 | 433.458 x 346.680 um (1.2503:1, 150,271 um2) | runs/exuma_rsd_place_2.rst |
| SLVT share | at most 28% of cells | bank 18.2%, lookup 9.3% on their closure layouts, top 5.5% on run 7 (`make area-*`) | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| Partition clock tree | about 300 ps | registers' mean from the partition's pin at SS: lookup 349.5 ps (skew 54.6 ps), bank 360.0 ps (skew 48.6 ps) | runs/partitions_closure_4.rst |
| Every register and macro from `core_clk` | 500 to 600 ps, port registers 560 to 600 ps | not met: 419.7 to 590.4 ps at SS, port registers from 467.6 ps (flat, on the final layouts) | runs/exuma_rsd_route_7.rst |
| Skew across the block | at most 100 ps | not met: 170.7 ps at SS, 134.7 at TT, 114.1 at FF; the partitions' own trees spread 95.5 and 85.9 ps as flat sinks, their SRAMs included | runs/exuma_rsd_route_7.rst |
| Port skew and clock slew | 58.8 ps, 60 ps at TT | lookup 30.4 ps and 43.6 ps; bank 19.8 ps and 36.2 ps; top (run 7) 58.7 ps and 47.0 ps | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| Routing congestion | no global-route overflow | bank 0, lookup 0, top 0 (against 8,241 before) | runs/partitions_clock_4.rst, runs/exuma_rsd_route_7.rst |
| DRC, LVS | no violation beyond a stock block's | lookup and bank closure layouts pass (0 router violations; ASAP7 has no LVS deck, so metal is traced to pins); top passes DRC in the windows drawn, with 33 router violations and 4 shorts left at partition edges | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| Static IR drop | 3% per rail: 2.0% a partition, 1.0% the top | lookup 0.614%, bank 0.466%, top 0.761% (run 7): 1.38% at most in all | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| Line and branch coverage | 90% each | 100% and 100% in the lookup and the bank; top 99.5% and 99.1% | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| Mutants | 85% of 30, 70% of 20 in control | lookup 100% (100% in control), bank 93.3% (100%), top 100% (95%) | runs/partitions_closure_4.rst, runs/exuma_rsd_route_7.rst |
| ECO revision | both ECOs on the routed layouts, equivalent, at most 300 cells moved | 0 frozen cells moved at every level (bank 3 added, 1 removed; top 146 added, 77 swept); equivalence, rtl and gate-level simulation pass on both; bank: 4 corner spacings against held wires with 2 DRC markers, -8.8 ps setup, -6.6 ps at 6 outputs; top, on an earlier frozen top: that top's misses and 121 corner spacings where ECO 2's wires meet held ones | runs/partitions_closure_4.rst, runs/signoff_9.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst and doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the RTL of every level at full size (frozen, with
three recorded changes), the testbench (every run passing, with coverage and mutants passing at
every level, and a bank-level bench that forces the second review's case 1 and is seen failing on
the unfixed rule by the sign-off command's faults check), the constraints of both modes at every
level, scan insertion and stitching by location at every level, the partitions' outlines at 45%
with the floorplan check held to 45 +- 1%, the top's die within the outline goals, every level
routed to GDS with no global-route overflow, the clocks check (skew, port skew and clock slew) at
every level, IR drop within its share at every level, the project's own checks (scan shift, SLVT
share and channels, four-state reset, clock tree and flat timing, each shown failing once on a bad
input), both ECOs at RTL level (runs/eco_rtl_1.rst), the ECO stage with its moved-cell check (seen
failing once, runs/eco_flow_1.rst), ECO 1 on the bank's closure layout with its equivalence, rtl,
gate-level simulation, LVS, moved-cell and scan shift checks passing (runs/partitions_closure_4.rst), and
ECO 2 on the previous top with the same checks passing (runs/eco_3.rst, runs/signoff_9.rst).

Open, each listed in signoff/pending where the sign-off command or an own check judges it:

- The partitions' closure layouts (runs/partitions_closure_4.rst): the bank's chain outputs miss
  by 7.0 ps from the output buffer's entry select, whose buffers reach 128 multiplexers (a copy for
  each 32 bits is tried in runs/rtl_change_4.rst and not applied); the lookup misses by 7.0 ps on
  3 grant paths into a lane, and 3 of its pins stay over the slew limit, the worst on a net whose
  driver the closure resized while its detoured wire stayed.
- The top (runs/exuma_rsd_route_7.rst), built on the base layouts' views, so its levels check
  cannot pass on the closure layouts: 33 router violations and 4 shorts at the partition edges of
  LAUNCH and X, -68.3 ps setup on the launch chain from bank 1 through bank 3, hold misses of up
  to 26.2 ps at FF inside the launch FIFO's store, 34 slew pins, and the fill port's 266 inputs,
  which reach the lookup with no buffer because buffered they overflowed the rows under the
  lookup. The top on the closure layouts' views is in runs/exuma_rsd_route_8.rst.
- The block's clock window and skew: flat on run 7 and the base layouts, `core_clk` reaches its sinks from
  419.7 to 590.4 ps at SS (skew 170.7 ps), because the trunk's pads were chosen on the placement
  estimate and leave the partitions about 80 ps before the top's registers; flat timing misses
  setup by 54.7 ps and hold by up to 54.8 ps at FF on the chain into the launch FIFO
  (runs/exuma_rsd_route_7.rst).
- The ECO revision: on the bank, 4 corner spacings between ECO 1's new wires and held wires,
  which the router does not check against a held wire, with 2 DRC markers, -8.8 ps at
  `bank_in_ready` and -6.6 ps at 6 chain outputs (runs/partitions_closure_4.rst). ECO 2 has not
  been applied to this revision's top; its last whole run, on an earlier top, keeps that top's
  misses and 121 corner spacings against held wires (runs/signoff_9.rst). The ECO revision takes
  the lookup's closure layout as it is. Release 1.0 waits for both revisions to pass.
- `make signoff` has not been run end to end from a clean checkout. `make handoff` wrote the views
  of every level of both revisions from the previous layouts (whole runs 7 to 9) and has not been
  run on this revision's.
- Placed size: the block is about 1.9 times the requirement's 113,000 placed cells (1.4 times in
  logic cells) even at 24 bins, the smallest allowed, so the planned sizes are corrected in the
  design plan. The locked limits plan 44,000, 40,000 and 22,000 cells for the three levels, and
  every level stays within them.
- The eviction for a bank that is not ready for lack of chunks (second review, case 3) cannot fire
  at 24 bins in either revision, so no test reaches it. Three mutants survive draws made for the
  testbench's second round, each explained in runs/tests_2.rst.
- Folding of repeated code that the duplicate finder lists: the random generator and seeding
  shared by the two testbenches, the top's clock and scan procedures beside the common ones (the
  new FIFO tree and leaf split among them), and the two partitions' flow settings. Each change
  would restart the flows or the ECO patches that read those files, so they were left for a
  revision that rebuilds anyway.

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
| `make closure-rsd_bank` | the timing closure ECO on the routed bank: sign-off's parasitics of its base layout (`signoff run --only parasitics -D layout=base`), repair of slew, setup and hold, and a route of the changed nets, to GDS (the same for `rsd_lookup`); the closure layout is the partition's final layout |
| `make abstract-rsd_bank`, `make abstract-rsd_lookup` | a partition's LEF, and Liberty at SS, TT and FF, one corner an OpenROAD session |
| `make place-exuma_rsd` ... `make final-exuma_rsd` | the top on the views of the partitions' closure layouts, with their GDS merged at the end |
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
