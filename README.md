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

![Top level after placement](runs/exuma_rsd_place.png)

The design is **not signed off**. Every level is synthesized and placed at the real clock. No
level has a clock tree, routing, GDS or a whole sign-off run yet.

## Targets and results

Figures come from commit `f3240c1` and the runs named in the last column. Figures from placement
rest on estimated wires, ideal clocks and the SRAMs' typical-only timing view, so they are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1,176 ps | worst slack after placement: lookup +3.5 ps, bank -0.25 ps, top +129.8 ps | runs/rsd_lookup_place_1.rst, runs/rsd_bank_place_1.rst, runs/exuma_rsd_place_1.rst |
| Sustained workload (32 programs, 1,024 records) | at least 3.0 launched rays per cycle | 3.309 (testbench), 3.379 (reference model) | `+test=workload`, runs/model_throughput.rst |
| Hit accepted to bin stage | at most 12 cycles | 11 | doc/plan.rst, cycle budget |
| Each port to its own bank | 4 hits per cycle (review DR-1) | 4.000 | `+test=full_rate` |
| Placed cells | about 113,000 | about 185,000 (lookup 31,956, bank 33,444 four times, top 19,709, without taps) at 24 bins, the smallest allowed | the three placement records |
| SRAMs | 24 | 24 (8 x 256x64, 16 x 256x128) | placement records |
| Partition utilization at floorplan | 45% | lookup 45.2%, bank 43.9% | placement records |
| Top channels | at most 12 um | X 11.95, V 11.90, LAUNCH 11.93, south 11.90, Hm 11.83 um | runs/exuma_rsd_place_1.rst |
| Die | 1.25:1 | 430.110 x 343.980 um (1.2504:1) | runs/exuma_rsd_place_1.rst |
| SLVT share | at most 28% of cells | lookup 4.2%, bank 14.4%, top 10.4% after placement | placement records |
| Line and branch coverage | 90% each | passed at every level | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 90%, bank and lookup passed | `signoff run --only mutants` |
| Routing congestion | no overflow | the top's global route estimate overflows in channel X | runs/exuma_rsd_place_1.rst |
| Insertion delay 600 ps, skew 100 ps, hold, IR drop 3%, DRC, LVS | see doc/plan.rst | not run: no clock tree or routing yet | |

## What is closed and what is open

Closed: the specification (doc/plan.rst and doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the RTL of every level at full size, the
testbench with its twelve runs (all passing, with coverage and mutants passing at every level),
the constraints of both modes at every level, and the flow of every level through detailed
placement on a designed floorplan. The RTL is not frozen yet.

Open, each listed in signoff/pending where the sign-off command judges it:

- The top's global route overflows in channel X, where the lookup's lane buses and the banks'
  feeds meet. The lookup's crossbar ports and the banks' input ports must move towards
  mid-height before the top's clock tree and routing.
- Placed size: the block is about 1.6 times the requirement's 113,000 cells even at 24 bins,
  the smallest allowed, so the planned sizes are corrected in the design plan. The locked
  limits plan 44,000, 40,000 and 22,000 cells for the three levels, and every level stays within
  them.
- The bank misses setup by 0.25 ps after placement, on the launch chain's feed-through.
- At 24 bins and an eight-wave launch queue a bank cannot run out of chunks with nothing to
  launch, so the eviction for a bank that is not ready (second review, case 3) is kept for the
  ECO revision but no test reaches it, and one bank mutant in the free-chunk count survives.
- Scan shift simulation, clock trees, routing, GDS, partition views from routed databases, flat
  timing, the four-state simulation of the final netlist (it passes on the RTL), IR drop and the
  whole sign-off runs (the first full pass).
- The two ECOs.

## Using the repository

The project needs the installed `signoff` command (the sign-off tool, `signoff help`),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5 and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: sources, bench, the bank through global placement with its floorplan check, the lookup and top synthesis, and the early sign-off of every level |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make model` | the reference model on the sustained workload |
| `make four-state` | a four-state simulation in Icarus: no control output may be unknown after reset |
| `make place-rsd_bank`, `make place-rsd_lookup` | a partition through detailed placement |
| `make abstract-rsd_bank`, `make abstract-rsd_lookup` | a partition's LEF and Liberty views |
| `make place-exuma_rsd` | the top through detailed placement on the partitions' views |
| `make check-rsd_bank` | the floorplan and scan check of a placed partition |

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
| scripts/ | the floorplan check, partition views and the CI steps |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the design plan, the interface, the review table and integration notes |
| runs/ | run records and the run table |
| tests/cases/ | test inputs that the project generates, with their generator |
