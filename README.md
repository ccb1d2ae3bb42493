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

![The top level's final layout (run exuma_rsd route 12): the partitions grey, the top's registers green, its other cells blue, pins red](runs/exuma_rsd_route_12.png)

The design is **not signed off**, and release 1.0 is not declared. The sort bank's bin stage
changed at commit `06e92bd`: it now keeps the order in which its bins were allocated, so a miss
that finds no free bin evicts the oldest bin in the cycle in which it reaches the bin stage (one
a cycle in the frozen revision, one every two cycles in the ECO revision), where the pipelined
search of the ages before it made such a miss wait up to four cycles after the last launch. The
bank's bench times every such miss to the cycle (`+test=evictions`, runs/tests_3.rst). The hand-off constraints are now written with `write_sdc` on each
level's final layout and load in any STA tool on their own, with every port budget counted from
the registers' mean clock arrival (runs/handoff_sdc_1.rst). The crossbar's scheduler keeps a
lane priority for each bank, which stays on a lane that an earlier bank took, and the bank that
chooses first passes that place on only after a cycle in which it was open, so lanes that keep
asking for one bank win it in turn, whatever the rhythm in which it opens (runs/tests_4.rst,
runs/tests_5.rst).

Every level is being laid out again from this commit, and none has reached sign-off. The
bank's output buffer now registers each entry select once for every 32 bits that it gates, and
ECO 1's change list was found again on the new netlist and proved equal to the patched RTL
(runs/partitions_closure_8.rst, runs/eco_points_3.rst). The bank's layouts of the previous RTL
(commit `bbc14e4`) missed the chain output budget at those selects by 21.8 and 44.7 ps on
sign-off's extraction (runs/partitions_closure_7.rst), and the bank's hook after global routing
now routes every net again, resistance-aware. Where each level stands at this commit:

- Bank: the base layout routes with no violation, -9.66 ps in the flow's final report and
  -15.3 ps at 33 chain outputs and one clock-gate enable on sign-off's extraction, hold +0.08 ps
  (runs/rsd_bank_route_5.rst). Built again from an empty build folder it repeats to the digit
  (runs/partitions_closure_10.rst). Its first closure round, with every cell on a clock net now
  locked, routes with no violation and meets setup by 2.16 ps and hold by 3.29 ps on sign-off's
  extraction, and its whole run ends `SIGNOFF PASS rsd_bank` with 28 checks passing (run with
  `--record`, so its figures were written to runs/signoff.csv rather than compared,
  runs/partitions_closure_11.rst). Its second round, the flow's final layout, has not been run.
- Lookup: the base layout repeats route 7 (runs/partitions_closure_10.rst). Its first closure
  round routed with no violation at commit `855a114` in 3 h 35 min (-7.85 ps in the flow's
  report, -6.90 ps on sign-off's extraction, runs/partitions_closure_9.rst). The closure script
  now locks the clock tree's cells, so that round runs again, and its second and third rounds have
  not been run.
- Top: no top layout has this crossbar scheduler, with its lane priority and hold
  (runs/tests_4.rst) and its turn rule (runs/tests_5.rst). Placed at 4 threads on the
  partitions' routed base views, its scheduler meets timing by 24.46 ps; trial clock trees on
  those views leave it within about 11 ps of zero (runs/scheduler_timing_2.rst).
- Spacing: sign-off's drc check also runs the project's deck signoff/rules/spacing.drc on each
  level's whole GDS, both revisions, and fails on any marker. It holds every same-layer spacing
  rule of the kit's design rule manual, from the wells to M9 (102 rules, each with a drawn breach
  that its test sees marked, runs/spacing_2.rst). The flow's deck, which the check runs
  otherwise, reads a draw of 10 um windows and drops every M1 to M3 spacing marker at an edge
  under 36 nm (a `tool:` row in signoff/pending). The router, held to the technology LEF, leaves
  breaches of the manual's rules that the LEF does not give it, and the cells' pins break M1's
  tip rules where cells abut: the flow's own stock design gcd has 485 markers in 10 rules.
  No layout of this commit has yet been read with it: on the lookup's base GDS it had not ended
  after 48 minutes (it takes 21 s on gcd), so its markers there, and whether sign-off's drc check
  allows it that long, are not known. The earlier minimum-spacing
  deck marked 54 gaps under 18 nm (49 on M3, 5 on M2) on a top of this commit built on the
  partitions' base views, all in LAUNCH beside bank 3 at the router's 682 leftover violations,
  where the launch chain's wires that cross Hm run through the launch FIFO's packed cells; a top
  built from a clean checkout of commit `675bc85` had two such gaps, at (423.927, 245.205) and
  (429.791, 244.620) um (runs/metal_spacing_1.rst). None of these is mended.
- ECO 1 on the new bank, ECO 2 on the new top, the hand-off views written with the written
  constraints, and the whole sign-off runs of both revisions have not been made. The hand-off
  constraint writer passes its load check on both partitions' routed base layouts
  (runs/handoff_sdc_2.rst).

Until then the layout and sign-off figures below are those of the earlier layouts. They lack the
mends above: the earlier bank has the pipelined oldest-bin search, the top of route 12 has the
earlier crossbar scheduler, and every hand-off view was written with copied constraint files.

- `SIGNOFF PASS rsd_bank` on the layout of its second closure round, with setup +2.1 ps, hold
  +4.0 ps, port skew 20.0 ps, clock slew 36.2 ps and IR drop 0.466% of its 2.0% share
  (runs/partitions_closure_5.rst).
- `SIGNOFF PASS rsd_lookup` on the layout of its third round, with setup +6.9 ps, hold +4.1 ps,
  port skew 30.6 ps, clock slew 43.7 ps and IR drop 0.616% (runs/partitions_closure_6.rst). Its
  scripts and RTL have not changed since.
- The top of route 12 (runs/exuma_rsd_route_12.rst), built and merged with those partitions:
  `SIGNOFF OPEN` with 25 checks passing, the clocks check (port skew 55.4 ps, clock slew 53.7 ps)
  and the levels check among them, and four open: setup -22.1 ps inside the launch FIFO (its load
  select of beat B, a chain of buffers along LAUNCH), hold -1.4 ps at FF at two unbuffered fill
  inputs, 16 slew pins at SS, and the router's 38 violations with 4 shorts; DRC in the windows
  drawn, IR drop (0.815% of its 1.0% share), coverage and mutants pass (runs/signoff_18.rst).
  Its GDS was never measured on the whole die, and the same flow leaves spacing gaps under the
  kit's minimum at the router's violations (runs/metal_spacing_1.rst), so its DRC pass does not
  stand for the die.
- Flat across the hierarchy on that top, `core_clk` spans 496.7 to 632.8 ps at SS (skew 136.1 ps),
  with the port registers from 542.6 ps; flat timing passes hold at SS and misses it by 32.7 ps at
  FF on the banks' chain into the FIFO's beat B registers, and misses setup by 22.1 ps inside the
  FIFO (runs/signoff_18.rst). The partitions' Liberty views give each output one arc, from the
  latest path, so the top's own repair and its sign-off run see none of that hold miss
  (doc/integration.rst, section Hand-off views).
- ECO 1 on the earlier bank (3 cells added, 1 removed, none moved) left 4 corner spacings against
  held wires and -8.7 ps at `bank_in_ready` (runs/eco_6.rst). ECO 2 on the top of route 12 (121
  cells added, 55 swept, none moved) ended `SIGNOFF OPEN` with 24 checks passing, equivalence and
  the frozen table among them, and -469.7 ps of setup on the new count through a copied gate that
  stands in Hm, 157 um from its load, and 106 router items and 77 DRC markers where its new wires
  meet held ones (runs/eco_7.rst). ECO 1 awaits the wave-launcher team's approval.

The earlier bank's layout and ECO 1 on it were built with the scripts of commit `add9aea`, the
lookup's with those of `c35c407`, and the top of route 12 and ECO 2 on it with those of `77779be`;
they were signed off with the configurations and pending list committed with their records (whole
run 18 at `c41440a`). ECO 1's earlier RTL patch and change list, which need that bank's netlist,
are kept in eco/archive/ and run at commit `9aa483b`, and the change list of the bank without
the select copies runs at commit `bbc14e4`. Figures of the RTL (bench, coverage,
mutants, throughput) are those of this commit.

The review's findings and their state are in doc/design_review.rst (DR-30 to DR-50). The bank's entry
selects are registered once for every 32 bits, as RTL change 3 did for the launch FIFO
(runs/partitions_closure_8.rst). runs/rtl_change_4.rst records an earlier form of that change,
which was not applied.

## Targets and results

Layout and sign-off figures are those of the earlier layouts named above, whose bank had the
earlier bin stage; figures of the RTL (bench, throughput, coverage, mutants) are those of this
commit. Figures before routing rest on estimated wires, and the SRAMs have a typical-only timing
view, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, sign-off | 1,176 ps, no setup or hold miss | bank met: +2.1 ps at its chain outputs, +10.7 ps inside, hold +4.0 ps at FF; lookup met: +6.9 ps, hold +4.1 ps; top (run 12) -22.1 ps setup (18 endpoints, the launch FIFO's store count to its beat B registers), hold -1.4 ps at FF (2 unbuffered fill inputs) | runs/partitions_closure_5.rst, runs/partitions_closure_6.rst, runs/signoff_18.rst |
| Sustained workload (32 programs, 1,024 records) | at least 3.0 launched rays per cycle | 3.382 (testbench), 3.441 (reference model) | `+test=workload`, runs/tests_5.rst |
| Hit accepted to bin stage | at most 12 cycles | 11 | doc/plan.rst, cycle budget |
| Each port to its own bank, one program a port or programs in runs of 32 | 4 hits per cycle (review DR-1) | 4.000 (3.418 with each bank's programs taken in turn) | `+test=full_rate`, runs/program_patterns_1.rst |
| Placed cells | about 113,000 | 211,390 as sign-off counts placed cells (lookup 41,502, bank 36,824 four times, top 22,592 in run 12) | runs/partitions_closure_4.rst, runs/signoff_18.rst |
| SRAMs | 24 | 24 (8 x 256x64, 16 x 256x128) | placement records |
| Partition utilization at floorplan | 45% | lookup 45.0%, bank 44.7% | runs/rsd_lookup_route_5.rst, runs/rsd_bank_route_2.rst |
| Top channels | at most 12 um | X 11.916, V 11.952, LAUNCH 11.922, south 11.904, Hm 11.880, north strip 11.856 um | runs/exuma_rsd_place_2.rst |
| Die | 1.25:1, at most 150,500 um2 | 433.458 x 346.680 um (1.2503:1, 150,271 um2) | runs/exuma_rsd_place_2.rst |
| SLVT share | at most 28% of cells | bank 18.8%, lookup 9.3% on their final layouts, top 5.4% on run 12 (`make area-*`) | runs/partitions_closure_5.rst, runs/partitions_closure_6.rst, runs/signoff_18.rst |
| Partition clock tree | about 300 ps | registers' mean from the partition's pin at SS: lookup 349.3 ps (skew 96.3 ps), bank 360.0 ps (skew 84.7 ps), flat on run 12 | runs/signoff_18.rst |
| Every register and macro from `core_clk` | 500 to 600 ps, port registers 560 to 600 ps | not met: 496.7 to 632.8 ps at SS, port registers from 542.6 ps (flat, on run 12); every group's mean 566.1 to 577.3 ps | runs/signoff_18.rst |
| Skew across the block | at most 100 ps | not met: 136.1 ps at SS, 113.1 ps at TT, 102.6 ps at FF | runs/signoff_18.rst |
| Port skew and clock slew | 58.8 ps, 60 ps at TT | bank 20.0 ps and 36.2 ps; lookup 30.6 ps and 43.7 ps; top (run 12) 55.4 ps and 53.7 ps | runs/partitions_closure_5.rst, runs/partitions_closure_6.rst, runs/signoff_18.rst |
| Routing congestion | no global-route overflow | bank 0, lookup 0, top 0 in run 12 (204 gcells over in run 9, before Hm's entry was left without rows) | runs/partitions_clock_4.rst, runs/exuma_rsd_route_9.rst, runs/exuma_rsd_route_12.rst |
| DRC, LVS | no violation beyond a stock block's | lookup and bank final layouts of the earlier commits pass sign-off's drc check in the windows drawn (0 router violations; ASAP7 has no LVS deck, so metal is traced to pins); not measured at this commit with the whole-die spacing deck, on which the stock design gcd has 485 markers in 10 rules; the earlier minimum-spacing deck found no gap on this commit's partition base layouts and 54 under 18 nm (M3 49, M2 5) on a top of this commit on their views, in LAUNCH at x 421.7 to 430.1, y 241.1 to 257.0 um, at the router's 682 violations; the top of run 12 passed only in the windows drawn, with 38 router violations and 4 shorts; a top of `675bc85` from a clean checkout had M2 and M3 gaps at (423.927, 245.205) and (429.791, 244.620) um | runs/partitions_closure_5.rst, runs/partitions_closure_6.rst, runs/signoff_18.rst, runs/metal_spacing_1.rst, runs/spacing_2.rst |
| Static IR drop | 3% per rail: 2.0% a partition, 1.0% the top | lookup 0.616%, bank 0.466%, top 0.815% (run 12): 1.43% at most in all | runs/partitions_closure_5.rst, runs/partitions_closure_6.rst, runs/signoff_18.rst |
| Line and branch coverage | 90% each | 100% and 100% in the lookup and the bank; top 99.33% and 98.78% | runs/partitions_closure_6.rst, runs/tests_5.rst |
| Mutants | 85% of 30, 70% of 20 in control | lookup 100% (100% in control), bank 86.7% (85.0%) on this commit, top 100% (95%) | runs/tests_3.rst, runs/partitions_closure_6.rst, runs/tests_5.rst |
| ECO revision | both ECOs on the routed layouts, equivalent, at most 300 cells moved | 0 frozen cells moved at every level (bank 3 added, 1 removed; top 121 added, 55 swept); equivalence, rtl and gate-level simulation pass on both; bank, on its final layout: 4 corner spacings against held wires, -8.7 ps setup at `bank_in_ready`; top, on the top of run 12: -469.7 ps setup on the new count, 106 router items and 87 DRC markers where ECO 2's wires meet held ones | runs/eco_6.rst, runs/eco_7.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst and doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the RTL of every level at full size (frozen, with
three recorded changes and the bin stage's allocation order), the testbench (every run passing, with coverage and mutants passing at
every level, and a bank-level bench that forces the second review's case 1 and is seen failing on
the unfixed rule by the sign-off command's faults check), the constraints of both modes at every
level, scan insertion and stitching by location at every level, the partitions' outlines at 45%
with the floorplan check held to 45 +- 1%, the top's die within the outline goals, every level
routed to GDS with no global-route overflow (the top in run 12), the clocks check (skew, port skew and clock slew) at
every level (the top's again since run 12), IR drop within its share at every level, the project's own checks (scan shift, SLVT
share and channels, four-state reset, clock tree and flat timing, each shown failing once on a bad
input), both ECOs at RTL level (runs/eco_rtl_1.rst), the ECO stage with its moved-cell check (seen
failing once, runs/eco_flow_1.rst), ECO 1 on the bank's first closure layout with its equivalence,
rtl, gate-level simulation, LVS, moved-cell and scan shift checks passing (runs/partitions_closure_4.rst), and
ECO 2 on the top of run 12 with its equivalence, rtl, gate-level simulation, frozen, clocks,
moved-cell and scan shift checks passing (runs/eco_7.rst).
At this commit also closed: the bank's bin stage with the bins' allocation order, its tests
(`+test=evictions` in the bank's bench, the replay of every bank's entries against its waves in
the top's `+test=bins`) and the fault that plants the earlier search (runs/tests_3.rst); ECO 1's
change list on the netlist with the output buffer's select copies, proved equal to the patched RTL
before any layout (runs/eco_points_3.rst); and the hand-off constraint writer with its load check, seen failing on
the copied files (runs/handoff_sdc_1.rst); the whole-die spacing deck of every same-layer
spacing rule of the kit that sign-off's drc check runs at every level, with its drawn case, on
which its test fails when a rule is taken out or short edges are filtered as in the flow's deck
(runs/spacing_2.rst); the crossbar's lane priority for each bank and its
turn rule, with the bench's `+test=fairness` and the faults that plant the earlier rotation and
the earlier bank order (runs/tests_4.rst, runs/tests_5.rst).
On the earlier layouts both partitions were signed off (`SIGNOFF PASS rsd_bank`, whole run 15,
runs/partitions_closure_5.rst; `SIGNOFF PASS rsd_lookup`, whole run 17,
runs/partitions_closure_6.rst), and the top of run 12 had no failing check in its whole run (25
pass, four open, runs/signoff_18.rst). The bank's RTL has changed since, so its pass no longer
stands for this commit.

Open, each listed in signoff/pending where the sign-off command or an own check judges it:

- The layouts of this commit: the bank with its new bin stage, the lookup again, the top on
  their views, ECO 1 (its new change list) and ECO 2 on them, the hand-off views with the written
  constraints, and the whole sign-off runs of both revisions. The items below that name a run
  of the earlier layouts stay until those runs are repeated.
- A miss that finds no free bin still waits one cycle when the launch chosen a cycle ahead for
  its cycle is withdrawn: a chunk eviction that the last launch made unneeded (frozen revision,
  `WATERMARK` above 32 at 24 bins), or an aged launch after a write to `CTRL` or `AGE_LIMIT`. The
  plan states both waits; the review of the new bin stage found them (doc/design_review.rst,
  DR-46 and DR-47).
- Crossbar: the banks' choice is now a chain of four priority pickers. Synthesized alone, the
  path from `slot_valid` to the grant registers grew by about 155 ps (doc/design_review.rst,
  DR-49). A trial of the top to placement on the lookup's routed views left the scheduler's
  worst endpoint at +10.85 ps at SS, a lane's wait counter (runs/scheduler_timing_1.rst). The
  turn rule adds no logic to the path into the grant registers (runs/tests_5.rst), but placed on
  the partitions' routed base views the scheduler's worst endpoint is +5.95 ps with it and
  +14.56 ps without it, and +24.46 ps since a lane's wait counter compares before the grant. The
  trial clock trees left it between -11.02 and +1.39 ps, with the lookup's registers clocked 80 ps
  after the scheduler's (runs/scheduler_timing_2.rst); the routed top decides it.
- Shift-mode timing: with `scan_en` held at 1, OpenSTA passes no clock edge through the clock
  gates, so sign-off's shift mode times only the ungated registers (395 of the lookup's 9,291
  register clock pins get an arrival, runs/handoff_sdc_1.rst). The scan shift simulation covers
  the chains' function, and the flow's repair sees the gated shift paths, but their shift-mode
  timing is not signed off.
- The top (runs/exuma_rsd_route_12.rst, runs/signoff_18.rst): -22.1 ps setup on 18 endpoints
  inside the launch FIFO, where the placement's repair built beat B's load select as a chain of
  ten buffers along LAUNCH; -1.4 ps hold at FF at two fill inputs; 16 slew pins at SS; the fill
  port's 266 inputs, which reach the lookup with no buffer because buffered they overflowed the
  rows under the lookup; and 38 router violations with 4 shorts, 35 of them chain wires in
  LAUNCH against the banks' shapes at the pins of banks 2 and 3. Such violations leave metal
  gaps under the kit's minimum spacing in the GDS: 54 on a top of this commit on the partitions'
  base views, where the router left 682, all in LAUNCH where the launch chain's crossing wires
  meet the FIFO's packed cells, and two on a top of `675bc85` from a clean checkout
  (runs/metal_spacing_1.rst). A script that routes again the
  nets of the router's last violations was tried on run 8 and did not bring them down (37 to 52
  after six rounds).
- The block's clock window and skew, flat on run 12: every group averages 566.1 to 577.3 ps at
  SS, but the launch FIFO's registers reach 632.8 ps, since its gates aim 20 ps after the other
  lines to keep the chain's setup into beat A, and a lookup SRAM comes at 496.7 ps, so `core_clk`
  spans 136.1 ps; flat timing misses hold by up to 32.7 ps at FF on the banks' chain into the
  FIFO (runs/signoff_18.rst). Both need the chain's top-level part shorter. Moving the bank's
  chain pins against Hm took 120 ps off it in a trial but put the tied inputs of banks 0 and 1 at
  the corner of X and Hm (144 gcells over, runs/exuma_rsd_grt_5.rst). The lookup's own tree
  spreads 96.3 ps, so no trunk delay meets both 560 ps at its port registers and 600 ps for every
  register; that needs a change to the lookup's tree.
- The ECO revision: ECO 1 on the bank's final layout leaves 4 corner spacings between its new
  wires and held wires, which the router does not check against a held wire, with 2 DRC markers,
  and -8.7 ps at `bank_in_ready` through its new compare (runs/eco_6.rst). ECO 2 on the top of
  run 12 leaves -469.7 ps of setup on the new count through a copied gate that the cone copy put
  in Hm, 18 slew pins on its long wires, and 106 router items and 87 DRC markers where its new
  wires meet held ones, besides the frozen top's 38 violations and 4 shorts; its levels check
  stays open while the ECO bank's does (runs/eco_7.rst). The ECO revision takes the lookup's
  final layout as it is. Release 1.0 waits for both revisions to pass.
- `make signoff` has not been run end to end from a clean checkout. `make handoff` wrote the views
  of every level of both revisions from the earlier layouts, with copied constraint files, before
  the constraint writer existed.
- Placed size: the block is about 1.9 times the requirement's 113,000 placed cells (1.4 times in
  logic cells) even at 24 bins, the smallest allowed, so the planned sizes are corrected in the
  design plan. The locked limits plan 44,000, 40,000 and 22,000 cells for the three levels, and
  every level stays within them.
- The eviction for a bank that is not ready for lack of chunks (second review, case 3) cannot fire
  at 24 bins in either revision, so no test reaches it. Three of the bank's mutants survive the
  top-level bench: two are equivalent by the reasons given (one not proved), and one changes only
  a launch's timing, which the top cannot see (runs/tests_3.rst).
- Folding of repeated code that the duplicate finder lists: the random generator and seeding
  shared by the two testbenches, the top's clock and scan procedures beside the common ones (the
  new FIFO tree and leaf split among them), the two partitions' flow settings, and the second
  and third closure rounds' stage rules and load listings beside the first round's
  (flow/closure2.mk, flow/closure3.mk, flow/common/closure2_pre.tcl,
  flow/common/closure3_pre.tcl), the two pad walks of the top's global-route hook
  (flow/exuma_rsd/grt_post.tcl), and two replay functions of the top's bench that share a shape
  but not their logic (tb/exuma_rsd_tb.sv). Each change would restart the flows, the closure rounds or the
  ECO patches that read those files, so they are left as they are.

## Using the repository

The project needs the installed `signoff` command (the sign-off tool, `signoff help`),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5 and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: the spacing deck's case, sources, bench, coverage, mutants, the bank through global placement with its floorplan check, the lookup and top synthesis, and the early sign-off of every level |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make model` | the reference model on the sustained workload |
| `scripts/scheduler_paths.sh OUT [RTL]` | the crossbar scheduler synthesized alone in LVT cells at SS, with the longest path into each register group |
| `make four-state` | a four-state simulation in Icarus: no control output may be unknown after reset |
| `make spacing-case` | the project's spacing deck (signoff/rules/spacing.drc) on a drawn case with one breach of each of its 102 rules and 22 legal layouts: each rule must be marked in its own tile and nothing in the legal ones |
| `make place-rsd_bank`, `make cts-rsd_bank`, `make route-rsd_bank`, `make final-rsd_bank` | a partition through placement, clock tree, routing, and final report with GDS (the same for `rsd_lookup`) |
| `make closure-rsd_bank` | the first timing closure round on the routed bank: sign-off's parasitics of its base layout (`signoff run --only parasitics -D layout=base`), repair of slew, setup and hold, and a route of the changed nets, to GDS (the same for `rsd_lookup`) |
| `make closure2-rsd_bank` | the second round, on the first round's layout and its own parasitics (`-D layout=closure`), with repeaters on nets over the slew limit and setup repaired at 20 ps of margin first; its layout is the bank's final layout |
| `make closure3-rsd_lookup` | the lookup's third round, on the second round's layout and its parasitics (`-D layout=closure_2`): buffers on the long wires of the paths within 10 ps of failing and on the loads within 20 ps of the slew limit, with every other cell and net held; its layout is the lookup's final layout |
| `make abstract-rsd_bank`, `make abstract-rsd_lookup` | a partition's LEF, and Liberty at SS, TT and FF, one corner an OpenROAD session |
| `make place-exuma_rsd` ... `make final-exuma_rsd` | the top on the views of the partitions' final layouts, with their GDS merged at the end |
| `make check-rsd_bank` | the floorplan and scan check of a placed partition |
| `make scan-shift-<level>` | shift through every scan chain of a level's final netlist |
| `make area-<level>` | the SLVT share, and at the top the channel widths and utilization |
| `make clock-tree`, `make flat-timing` | insertion delay, skew and clock slew, and setup and hold, flat across the hierarchy at every corner and mode |
| `make four-state-netlist` | the four-state reset check on the final netlists |
| `make eco-rsd_bank`, `make eco-exuma_rsd`, `make eco` | the ECO revision: the patch series of eco/ on a copy of the tree, its synthesis, and the ECO stage on the frozen routed database (the bank's from its list of changes, flow/eco/eco1_bank.tcl) with the moved-cell check |
| `make handoff`, `make handoff-<revision>-<level>` | the hand-off views of both revisions (`frozen`, `eco`) under `build/handoff/`: GDS, netlist, SPEF, the constraints of each mode written on the final layout and loaded alone before they are taken, and for the partitions LEF and Liberty at SS, TT and FF |
| `make signoff` | every level from a clean checkout to GDS, the partitions' closure rounds, both ECOs, the hand-off views, `signoff run` on each level of both revisions, and the checks above |

The bank runs at 6 threads, the lookup and the top at 8, the first closure round at 4, the
second at 6 (bank) and 8 (lookup), the lookup's third at 8, and the functional ECO at 6, fixed,
since results depend on the thread count.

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
| signoff/ | sign-off configurations, the locked limits, the pending list and the project's own DRC deck (signoff/rules/) |
| doc/ | the design plan, the interface, the review table and integration notes |
| runs/ | run records and the run table |
| tests/ | the four-state reset bench, planted faults (tests/faults/), the spacing deck's test, and in tests/cases/ the test inputs that the project generates, with their generators |
