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

![The top level after its fourth route, before RTL change 2: the partitions grey, the top's registers green, its other cells and fill blue, pins red](runs/exuma_rsd_route.png)

The design is **not signed off**. This revision reworks the floorplan after the first full pass.
Each bank now has one chain input, and the launch FIFO's output stage is two beat registers behind
a registered select, so that `launch_ready` reaches four flops (runs/rtl_change_2.rst, reviewed as
DR-24 to DR-29 in doc/design_review.rst). The partitions start at 45% (the lookup 76.788 x 332.64
um, the bank 158.544 x 155.52 um), the lookup feeds all four banks around Hm's centre, and the die
is held to 1.25:1 within 150,500 um2 by the locked limits. The lookup's clock tree is balanced
again on the global route's parasitics, where its groups lie within 26.7 ps, and repaired there to
-63.0 ps setup and -18.3 ps hold with no overflow; routed with no router violation, its final report
reads -45.1 ps setup and -21.9 ps hold, against -313.1 and -181.0 ps before
(runs/rsd_lookup_route_5.rst). The bank is routed again with no router violation
(runs/rsd_bank_route_2.rst). On views of the placed partitions the top's new floorplan ends its
global route 33 gcells over, against 8,241, and is not yet routed in detail
(runs/exuma_rsd_grt_2.rst). The first pass's
findings and their state are in doc/design_review.rst (DR-30 to DR-42). The RTL is frozen at
commit `091dcc6`, with two recorded changes since (runs/rtl_change_1.rst, runs/rtl_change_2.rst).
The two ECOs are specified, patched and tested at RTL level (runs/eco_rtl_1.rst) and are not yet
applied to a routed database.

Figures in this file come from the runs named beside them, at the commits those records give.

## Targets and results

Figures before routing rest on estimated wires, and the SRAMs have a typical-only timing view,
so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1,176 ps | bank +11.0 ps setup, +11.1 ps at its outputs, hold +6.5 ps; lookup -324.8 ps setup and -182.9 ps hold, with no repair after global routing; top -226.2 ps setup and -133.2 ps hold; flat across the hierarchy -304.2 ps setup and -182.9 ps hold; all in sign-off or on the final parasitics | runs/signoff_4.rst, runs/signoff_5.rst, runs/signoff_6.rst, runs/own_checks_1.rst |
| Sustained workload (32 programs, 1,024 records) | at least 3.0 launched rays per cycle | 3.309 (testbench), 3.379 (reference model) | `+test=workload`, runs/model_throughput.rst |
| Hit accepted to bin stage | at most 12 cycles | 11 | doc/plan.rst, cycle budget |
| Each port to its own bank | 4 hits per cycle (review DR-1) | 4.000 | `+test=full_rate` |
| Placed cells | about 113,000 | about 185,000 (lookup 35,221, bank 33,444 four times, top 16,281, without taps) at 24 bins, the smallest allowed | runs/rsd_lookup_route_4.rst, runs/exuma_rsd_route_4.rst, runs/rsd_bank_place_1.rst |
| SRAMs | 24 | 24 (8 x 256x64, 16 x 256x128) | placement records |
| Partition utilization at floorplan | 45% | lookup 45.0%, bank 44.7% | runs/rsd_lookup_route_5.rst, runs/rsd_bank_route_2.rst |
| Top channels | at most 12 um | X 11.95, V 11.90, LAUNCH 11.93, south 11.90, Hm 11.83 um | runs/exuma_rsd_place_1.rst |
| Die | 1.25:1, at most 150,500 um2 | 430.110 x 343.980 um (1.2504:1) on the outlines before this revision; the new die is not yet placed | runs/exuma_rsd_place_1.rst |
| SLVT share | at most 28% of cells | bank 13.9% after its closure ECO; lookup 9.0% on its final database; top 10.4% after placement | runs/rsd_bank_closure_1.rst, runs/rsd_lookup_route_4.rst, placement records |
| Partition clock tree | about 300 ps | this revision: lookup 415.0 ps at global route with its groups from 400.3 to 427.0 ps, bank 422.8 ps at its tree; before it: lookup 457.8 ps routed, bank 336.5 ps routed (registers' mean, SS, from the partition's pin) | runs/rsd_lookup_route_5.rst, runs/rsd_bank_route_2.rst, runs/own_checks_1.rst |
| Every register and macro from `core_clk` | 500 to 600 ps, port registers 560 to 600 ps | 482.1 to 821.0 ps at SS, flat on the final netlists; port registers 528.2 to 704.4 ps; registers' means: banks 566 to 581 ps, lookup 588 ps | runs/own_checks_1.rst |
| Skew across the block | at most 100 ps | 338.9 ps at SS, 304.9 ps at TT, 287.5 ps at FF, set by the lookup's own routed tree (338.8 ps) | runs/own_checks_1.rst |
| Routing congestion | no global-route overflow | this revision: bank 0, lookup 0, top 33 on views of the placed partitions (nearly all in X and the mouth of Hm); before it: top 8,241 | runs/rsd_bank_route_2.rst, runs/rsd_lookup_route_5.rst, runs/exuma_rsd_grt_2.rst, runs/exuma_rsd_route_4.rst |
| DRC, LVS, IR drop 3%, hold | see doc/plan.rst | bank: DRC 0, LVS (metal traced to pins; ASAP7 has no deck) and IR drop 0.69% pass, hold met; lookup: DRC 0 and LVS pass, IR drop 2.76% over its 2.0% share, hold -182.9 ps at FF; top: 14 DRC rules broken in the sampled windows, 45 LVS shorts, IR drop 2.16% over its 1.0% share, hold -133.2 ps at FF | runs/signoff_4.rst, runs/signoff_5.rst, runs/signoff_6.rst |
| Line and branch coverage | 90% each | top 99.3% and 98.7%, lookup and bank passed | `signoff run --only coverage`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | top 30 and 19, lookup 30 and 20, bank 28 and 20 caught | runs/tests_2.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst and doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the RTL of every level at full size (frozen, with
two recorded changes), the testbench (every run passing, with coverage and mutants passing at every
level in CI, and a bank-level bench that forces the second review's case 1 and is seen failing on
the unfixed rule by the sign-off command's faults check, runs/tests_2.rst), the constraints of both
modes at every level, scan insertion and stitching by location at every level, the partitions'
outlines at 45% with the floorplan check held to 45 +- 1%, the clock tree steps of every level,
the timing closure ECO as a scripted stage, the project's own checks (scan shift, SLVT share and
channels, four-state reset, clock tree and flat timing, each shown failing once on a bad input),
and both ECOs at RTL level: specified in the plan and the interface, applied by a patch series in
eco/, followed by the reference model and tested (runs/eco_rtl_1.rst).

Open, each listed in signoff/pending where the sign-off command judges it:

- Every layout of the current RTL. The bank and the lookup were placed and routed again at their
  new outlines; their closure ECOs and whole sign-off runs, and the top on their final views, were
  not finished in this revision. The sign-off figures in the table above come from the layouts of
  the RTL before RTL change 2, at the runs they name.
- The top's floorplan for the new partitions: the launch FIFO along LAUNCH, bank 3's chain end
  crossing LAUNCH to the OR beside bank 2 (DR-24, DR-25), the spare height of the 1.25:1 die
  (DR-26), the top's power grid against its 1.0% IR share and its long configuration nets
  (DR-37, DR-38). The top is not routed in detail again until its global route has no overflow
  (DR-33).
- The block's clock window and skew: the lookup's tree now balances at global route, but the
  bank's tree of this revision reads 422.8 ps at its own estimate, which with the top's trunk of
  the last route (about 250 ps to the banks) is over the 600 ps window.
- Placed size: the block is about 1.6 times the requirement's 113,000 cells even at 24 bins, the
  smallest allowed, so the planned sizes are corrected in the design plan. The locked limits plan
  44,000, 40,000 and 22,000 cells for the three levels, and every level stays within them.
- The eviction for a bank that is not ready for lack of chunks (second review, case 3) cannot fire
  at 24 bins in either revision, so no test reaches it. Three mutants survive draws made for the
  testbench's second round, each explained in runs/tests_2.rst.
- The ECOs on the routed databases, the ECO revision's sign-off, the hand-off views of both
  revisions and release 1.0.
- `make signoff` has not yet been run end to end from a clean checkout.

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
| `make closure-rsd_bank` | the timing closure ECO on the routed bank, from sign-off's parasitics of its base layout, to GDS |
| `make abstract-rsd_bank`, `make abstract-rsd_lookup` | a partition's LEF, and Liberty at SS, TT and FF, one corner an OpenROAD session |
| `make place-exuma_rsd` ... `make final-exuma_rsd` | the top on the partitions' views, with their GDS merged at the end |
| `make check-rsd_bank` | the floorplan and scan check of a placed partition |
| `make scan-shift-<level>` | shift through every scan chain of a level's final netlist |
| `make area-<level>` | the SLVT share, and at the top the channel widths and utilization |
| `make clock-tree`, `make flat-timing` | insertion delay, skew and clock slew, and setup and hold, flat across the hierarchy at every corner and mode |
| `make four-state-netlist` | the four-state reset check on the final netlists |
| `make handoff` | the hand-off views of every level under `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the checks above |

The bank runs at 6 threads, the lookup and the top at 8 and the closure ECO at 4, fixed, since
results depend on the thread count.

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
