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

![The top level after routing: the partitions grey, the top's registers green, its other cells and fill blue, pins red](runs/exuma_rsd_route.png)

The design is **not signed off**. The bank passes its whole sign-off run on the layout of its timing
closure ECO, repeated with the strengthened testbench (runs/signoff_4.rst). The crossbar's 4x4
multiplexer moved from channel X into the lookup after the RTL freeze, for a reason from the top's
congestion report (runs/rtl_change_1.rst), and the change had its own review (DR-21 to DR-23 in
doc/design_review.rst). The top has its first routed database, with 7,026 router violations after
four bounded passes on a global route 8,241 gcells over (runs/exuma_rsd_route_4.rst). The lookup is
routed to GDS with the changed RTL and no router violation, and its whole sign-off run passes DRC,
LVS, equivalence and the gate-level simulation but fails on unrepaired slack, clocks, slew and IR
drop (runs/rsd_lookup_route_4.rst, runs/signoff_5.rst). The top's first whole sign-off run fails on
the misses of that unfinished route (slack, DRC, LVS shorts, routing, IR drop), on its clocks and
slew, on one unread AHB input and on the scan crossings (runs/signoff_6.rst). The RTL is frozen at
commit `091dcc6`: from there on an RTL change needs a reason from a report, a review or a failing
test, recorded in `runs/`.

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
| Partition utilization at floorplan | 45% | lookup 47.1%, bank 43.9% | runs/rsd_lookup_route_4.rst, placement records |
| Top channels | at most 12 um | X 11.95, V 11.90, LAUNCH 11.93, south 11.90, Hm 11.83 um | runs/exuma_rsd_place_1.rst |
| Die | 1.25:1 | 430.110 x 343.980 um (1.2504:1) | runs/exuma_rsd_place_1.rst |
| SLVT share | at most 28% of cells | bank 13.9% after its closure ECO; lookup 9.0% on its final database; top 10.4% after placement | runs/rsd_bank_closure_1.rst, runs/rsd_lookup_route_4.rst, placement records |
| Partition clock tree | about 300 ps | lookup 428.2 ps at its tree and 457.8 ps routed, bank 336.5 ps routed (registers' mean, SS, from the partition's pin) | runs/rsd_lookup_route_4.rst, runs/own_checks_1.rst |
| Every register and macro from `core_clk` | 500 to 600 ps, port registers 560 to 600 ps | 482.1 to 821.0 ps at SS, flat on the final netlists; port registers 528.2 to 704.4 ps; registers' means: banks 566 to 581 ps, lookup 588 ps | runs/own_checks_1.rst |
| Skew across the block | at most 100 ps | 338.9 ps at SS, 304.9 ps at TT, 287.5 ps at FF, set by the lookup's own routed tree (338.8 ps) | runs/own_checks_1.rst |
| Routing congestion | no global-route overflow | bank 0; lookup 0 at 90% of the tracks; top 8,241 (3,541 over the banks, 2,581 at the corner of X and Hm, 961 in LAUNCH) | runs/rsd_bank_route_1.rst, runs/rsd_lookup_route_4.rst, runs/exuma_rsd_route_4.rst |
| DRC, LVS, IR drop 3%, hold | see doc/plan.rst | bank: DRC 0, LVS (metal traced to pins; ASAP7 has no deck) and IR drop 0.69% pass, hold met; lookup: DRC 0 and LVS pass, IR drop 2.76% over its 2.0% share, hold -182.9 ps at FF; top: 14 DRC rules broken in the sampled windows, 45 LVS shorts, IR drop 2.16% over its 1.0% share, hold -133.2 ps at FF | runs/signoff_4.rst, runs/signoff_5.rst, runs/signoff_6.rst |
| Line and branch coverage | 90% each | top 99.3% and 98.7%, lookup and bank passed | `signoff run --only coverage`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 90%, bank and lookup passed | `signoff run --only mutants` |

## What is closed and what is open

Closed: the specification (doc/plan.rst and doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the RTL of every level at full size (frozen, with
one recorded change), the testbench with its twelve runs (all passing, with coverage and mutants
passing at every level, in CI), the constraints of both modes at every level, scan insertion and
stitching by location at every level, the clock tree steps of every level, and the bank: routed
to GDS, mended by a scripted timing ECO on its routed database (`make closure-rsd_bank`) and
passing its whole sign-off run. The project's own checks (scan shift, SLVT share and channels,
four-state reset, clock tree and flat timing across the hierarchy) are written and were each
shown failing once on a bad input. They ran on every level's final netlist for the first time
(runs/own_checks_1.rst): the scan shift, the SLVT share, the channel widths and the four-state
reset pass, and the block's clock tree and flat timing fail. Every level has a routed database, a
GDS and a whole sign-off run in both modes at SS, TT and FF, with each miss in signoff/pending
(runs/signoff_4.rst, runs/signoff_5.rst, runs/signoff_6.rst).

Open, each listed in signoff/pending where the sign-off command judges it:

- The lookup's timing. Its routed database had no repair after the clock tree: setup -324.8 ps,
  hold -182.9 ps, 565 pins over the slew limit, port skew 192.3 ps and clock slew 282.1 ps, and
  IR drop 2.76% against its 2.0% share (runs/signoff_5.rst). Its routed tree spreads over 338.8
  ps (runs/own_checks_1.rst). Repair at global routing stopped the route (GRT-0116), so the misses
  need an ECO on the routed database, after the tree's gated groups are balanced on the routed
  clock.
- The top's routing. With the multiplexer in the lookup, channel X is clear, but the global route
  keeps 8,241 gcells over, beside the corner of X and Hm and beside LAUNCH, and the four bounded
  detailed passes leave 7,026 violations (runs/exuma_rsd_route_4.rst). Nothing keeps the feeds of
  banks 2 and 3 and their repair buffers to the south channel and V, and the launch FIFO's 2,304
  registers do not fit the rows of LAUNCH beside bank 2's chain pins (runs/exuma_rsd_route_3.rst).
- The top's sign-off: its first whole run fails on setup (-226.2 ps, ``launch_ready`` into the
  launch FIFO's output gate), hold (-133.2 ps), slew, port skew, 14 DRC rules and 45 LVS shorts
  from the unfinished route and IR drop (2.16% against its 1.0% share) (runs/signoff_6.rst). The
  unread ``ahb_htrans[0]`` is now allowed and the scan inputs' crossing listed, each checked in a
  run of its own, not in a whole run. It was built on the lookup's
  clock-tree views and repairs nothing after global routing. Flat timing across the hierarchy
  reads -304.2 ps setup (the register block to bank 3's configuration) and -182.9 ps hold
  (runs/own_checks_1.rst).
- The block's clock window and skew: the top's trunk delivers every partition's registers near
  580 ps on average, but the lookup's routed tree spreads its registers from 482 to 821 ps
  (runs/own_checks_1.rst).
- Placed size: the block is about 1.6 times the requirement's 113,000 cells even at 24 bins, the
  smallest allowed, so the planned sizes are corrected in the design plan. The locked limits plan
  44,000, 40,000 and 22,000 cells for the three levels, and every level stays within them.
- At 24 bins and an eight-wave launch queue a bank cannot run out of chunks with nothing to
  launch, so the eviction for a bank that is not ready (second review, case 3) is kept for the
  ECO revision but no test reaches it, and mutants in the bank's free-chunk count, its reader's
  grant and finish, and one crossbar match bit survive the top's draw. The lookup's arbiter
  pointer update in cycles without a loser survives its draw, since the specification does not
  say what the pointer does then.
- `make signoff` has not yet been run end to end from a clean checkout; the runs above were made
  stage by stage, and the top's on the lookup's clock-tree views.
- The two ECOs.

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
