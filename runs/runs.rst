Runs
====

One row for each run that decided something. Slack is the worst at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and ideal clocks, and hold the worst at the fast corner, both as the flow
reports them after the stage. Overflow is the global-route estimate's gcell overflow. Every
figure before routing is an estimate.

==========================  ==============  ========  ==========  =========  ==========  ======  ===============  ==============================
Run                         Stage reached   WNS (ps)  TNS (ps)    Hold (ps)  Overflow    DRC     Area (um2)       Record
==========================  ==============  ========  ==========  =========  ==========  ======  ===============  ==============================
model, sustained workload   cycle model     n/a       n/a         n/a        n/a         n/a     n/a              model_throughput.rst
rsd_lookup place 1          detailed place  +11.8     0.0         not run    not run     n/a     10,832 (46.5%)   rsd_lookup_place_1.rst
rsd_bank place 1, BINS 32   detailed place  -52.2     -1,975.7    not run    not run     n/a     not recorded     rsd_bank_place_1.rst
rsd_bank place 2, BINS 24   detailed place  -12.2     -54.3       not run    not run     n/a     10,960 (45.1%)   rsd_bank_place_1.rst
rsd_bank place 3, budgets   detailed place  -0.25     -0.25       not run    none        n/a     10,960 (43.9%)   rsd_bank_place_1.rst
rsd_lookup place 2          detailed place  +3.5      0.0         not run    none        n/a     10,842 (45.2%)   rsd_lookup_place_1.rst
exuma_rsd place 1           detailed place  +120.3    0.0         -0.06      25,026      n/a     die 144,233      exuma_rsd_place_1.rst
exuma_rsd place 2, 1.25:1   detailed place  +129.8    0.0         not run    not run     n/a     die 147,951      exuma_rsd_place_1.rst
rsd_lookup route 1          global route    -128.3    -10,580.2   -216.5     0           n/a     not recorded     rsd_lookup_route_1.rst
exuma_rsd clock tree trial  clock tree      -107.2    not read    +19.9      not run     n/a     not recorded     exuma_rsd_cts_1.rst
rsd_lookup route 2          global route    -38.6     -1,414.0    -66.1      0, stopped  n/a     +3.6% at repair  rsd_lookup_route_2.rst
rsd_bank route 1            GDS             -33.1     -827.0      +4.9       0           0       5,867 cells      rsd_bank_route_1.rst
exuma_rsd route 1           global route    -106.7    not read    +19.8      12,855      n/a     not recorded     exuma_rsd_route_1.rst
signoff 1, rsd_bank         sign-off        -23.8     n/a         +6.5       n/a         0       46.4% util.      signoff_1.rst
rsd_lookup route 3          GDS             -148.8    -9,763.9    -32.8      0           6 (M4)  51.1% util.      rsd_lookup_route_3.rst
exuma_rsd route 2           global route    -118.2    not read    -107.0     11,855      n/a     not recorded     exuma_rsd_route_2.rst
rsd_bank closure 1          GDS             +10.2     0.0         +6.5       n/a         0       139 Vt swaps     rsd_bank_closure_1.rst
signoff 2, rsd_bank         sign-off        +11.0     n/a         +6.5       n/a         0       46.4% util.      signoff_2.rst
signoff 3, rsd_lookup       sign-off        -119.7    n/a         -30.8      n/a         0       51.1% util.      signoff_3.rst
rsd_lookup route 4          GDS             -313.1    -38,955.8   -181.0     0           0       52% util.        rsd_lookup_route_4.rst
exuma_rsd route 3           global route    -150.7    not read    -62.2      14,794      n/a     not recorded     exuma_rsd_route_3.rst
exuma_rsd route 4           GDS             -216.1    -525.3      -126.7     8,241       7,026   16,281 cells     exuma_rsd_route_4.rst
signoff 4, rsd_bank         sign-off        +11.0     n/a         +6.5       n/a         0       46.4% util.      signoff_4.rst
signoff 5, rsd_lookup       sign-off        -324.8    n/a         -182.9     n/a         0       51.7% util.      signoff_5.rst
signoff 6, exuma_rsd        sign-off        -226.2    n/a         -133.2     n/a         open    88% util.        signoff_6.rst
rsd_lookup route 5          global route    -63.0     not read    -18.3      0           n/a     45.0% (start)    rsd_lookup_route_5.rst
rsd_bank route 2            GDS             -42.5     -4,019.4    -0.8       0           0       44.7% (start)    rsd_bank_route_2.rst
exuma_rsd place 3, dev      detailed place  +0.04     0.0         not run    not run     n/a     die 150,271      exuma_rsd_place_2.rst
exuma_rsd clock tree, dev   clock tree      -0.01     not read    -62.0      not run     n/a     4,460 hold buf.  exuma_rsd_place_2.rst
exuma_rsd grt 5, dev        global route    not read  not read    not read   5,220       n/a     not recorded     exuma_rsd_grt_2.rst
exuma_rsd grt 6, dev        global route    not read  not read    not read   81          n/a     not recorded     exuma_rsd_grt_2.rst
exuma_rsd grt 7, dev        global route    not read  not read    not read   33 (52)     n/a     not recorded     exuma_rsd_grt_2.rst
rsd_lookup route 5          GDS             -45.1     -553.9      -21.9      0           0       45.0% (start)    rsd_lookup_route_5.rst
exuma_rsd grt 8, dev        global route    not read  not read    not read   6,088       n/a     795,311 um wire  exuma_rsd_grt_3.rst
exuma_rsd grt 9, dev        global route    -3,696.7  -1,691,659  -589.3     0           n/a     630,327 um wire  exuma_rsd_grt_3.rst
exuma_rsd grt 10, dev       global route    -3,620.2  -1,888,313  -3,602.2   44          n/a     660,628 um wire  exuma_rsd_grt_3.rst
exuma_rsd clock tree, dev   clock tree      +2.14     not read    -18.87     not run     n/a     4,204 hold buf.  exuma_rsd_grt_3.rst
exuma_rsd grt 11, dev       global route    -42.5     -42.5       -1.7       0           n/a     403,270 um wire  exuma_rsd_grt_3.rst
exuma_rsd route 5           detailed route  -42.5     -42.5       -1.7       0           99      403,270 um wire  exuma_rsd_route_5.rst
exuma_rsd route 6           GDS             -172.4    -19,494.9   -7.9       0           90      127,505 (85%)    exuma_rsd_route_6.rst
signoff 8, exuma_rsd        sign-off        -172.4    n/a         +2.3       n/a         80      85.3% util.      signoff_8.rst
own checks 2, flat          flat timing     -172.4    -7,689.6    -33.6      n/a         n/a     skew 299.3 ps    own_checks_2.rst
rsd_lookup closure 1        closure repair  n/a       not read    n/a        n/a         n/a     router stopped   rsd_lookup_closure_1.rst
rsd_bank closure 2          closure repair  -2.6      not read    n/a        n/a         n/a     router stopped   rsd_bank_closure_2.rst
closure router 1, trials    router rounds   n/a       n/a         n/a        n/a         889     router passes    closure_router_1.rst
rsd_bank closure 3          GDS             -38.48    -2,388.1    n/a        n/a         0       9 cells added    rsd_bank_closure_3.rst
signoff, bank closure       sign-off        -38.9     n/a         +0.1       n/a         0       trial config     rsd_bank_closure_3.rst
rsd_lookup closure 2        GDS             -38.67    -98.4       n/a        n/a         0       39 cells added   rsd_lookup_closure_2.rst
signoff, lookup closure     sign-off        -38.3     n/a         -7.7       n/a         0       trial config     rsd_lookup_closure_2.rst
signoff 7, rsd_lookup       sign-off        -38.4     n/a         -23.3      n/a         0       49.0% util.      signoff_7.rst
signoff 7, rsd_bank         sign-off        -35.4     n/a         +2.1       n/a         0       48.1% util.      signoff_7.rst
eco flow 1, rsd_bank        GDS             +10.23    not read    not read   n/a         0       36 cells added   eco_flow_1.rst
eco 1, rsd_bank             GDS             -846.48   -342,247.3  not read   n/a         23,214  11,742 (48%)     eco_1.rst
signoff 7, rsd_bank_eco     sign-off        -846.5    n/a         +2.2       n/a         2,487   48.3% util.      signoff_7.rst
eco run 2, rsd_bank         global route    -572.1    -384,841.6  -237.9     343         n/a     4,874 cells new  eco_2.rst
eco run 2, rewired          global route    -405.7    -26,080.3   -209.9     76          n/a     2,786 cells new  eco_2.rst
clock 2, rsd_bank trial     global route    -31.3     not read    not read   not read    n/a     391 hold buf.    partitions_clock_2.rst
clock 2, rsd_lookup trial   global route    -72.06    not read    +6.01      not read    n/a     1,568 hold buf.  partitions_clock_2.rst
eco run 3, top              detailed route  n/a       n/a         n/a        n/a         0       146 cells new    eco_3.rst
eco run 3, bank kept        detailed route  n/a       n/a         n/a        n/a         6,661   2,790 cells new  eco_3.rst
eco run 3, bank guided      detailed route  n/a       n/a         n/a        n/a         9,207   2,400 cells new  eco_3.rst
clock 3, rsd_lookup trial   global route    +10.93    not read    +9.35      not read    n/a     530 hold buf.    partitions_clock_3.rst
eco 1 change points         netlist only    n/a       n/a         n/a        n/a         n/a     3 cells new      eco_points_1.rst
eco run 4, bank points      GDS             n/a       n/a         n/a        n/a         0       3 cells new      eco_4.rst
signoff 9, rsd_bank_eco     sign-off        -38.2     n/a         +1.3       n/a         13      48.1% util.      signoff_9.rst
signoff 9, exuma_rsd_eco    sign-off        -165.1    n/a         +2.3       n/a         237     die 150,271      signoff_9.rst
rtl change 3, top trial 1   global route    +3.05     0.0         +12.54     0           n/a     127,358 (85%)    rtl_change_3.rst
rtl change 3, top trial 2   global route    +1.05     0.0         +13.75     0           n/a     not read         rtl_change_3.rst
rsd_bank route 3, trees     GDS             -53.13    -1,629.3    +2.43      0           0       36,778 cells     partitions_clock_4.rst
rsd_lookup route 6, trees   GDS             -20.04    -117.27     -0.96      0           0       41,430 cells     partitions_clock_4.rst
signoff 10, rsd_bank        sign-off        -43.2     n/a         +4.6       n/a         0       47.5% util.      partitions_clock_4.rst
signoff 10, rsd_lookup      sign-off        -23.8     n/a         -0.6       n/a         0       48.6% util.      partitions_clock_4.rst
exuma_rsd route 7           GDS             -68.26    -2,623.9    -26.10     0           33      127,337 (85%)    exuma_rsd_route_7.rst
signoff 10, exuma_rsd       sign-off        -68.3     n/a         -26.2      n/a         33      85.2% util.      exuma_rsd_route_7.rst
eco run 5, bank points      GDS             n/a       n/a         n/a        n/a         0       3 cells new      eco_5.rst
signoff 10, rsd_bank_eco    sign-off        -9.9      n/a         +4.3       n/a         7       47.5% util.      eco_5.rst
rsd_lookup closure 3        sign-off        +11.3     n/a         +3.7       n/a         0       48.6% util.      rsd_lookup_closure_3.rst
exuma_rsd grt 4, trial 1    global route    +3.5      not read    -10.0      0           n/a     702 hold bufs    exuma_rsd_grt_4.rst
exuma_rsd grt 4, trial 2    global route    stopped   n/a         n/a        not read    n/a     +4% wire         exuma_rsd_grt_4.rst
exuma_rsd grt 4, trial 3    global route    +3.0      not read    +19.2      0           n/a     287 hold bufs    exuma_rsd_grt_4.rst
rsd_bank closure 4          GDS             -0.85     not read    +4.58      n/a         0       46 cells added   partitions_closure_4.rst
signoff 11, rsd_bank        sign-off        -7.0      n/a         +4.2       n/a         0       47.6% util.      partitions_closure_4.rst
rsd_lookup closure 4        GDS             +10.21    not read    +3.74      n/a         0       72 cells added   partitions_closure_4.rst
signoff 11, rsd_lookup      sign-off        -7.0      n/a         +3.9       n/a         0       48.7% util.      partitions_closure_4.rst
signoff 11, rsd_bank_eco    sign-off        -10.2     n/a         +4.2       n/a         7       47.6% util.      partitions_closure_4.rst
signoff 12, rsd_bank_eco    sign-off        -8.8      n/a         +4.2       n/a         4       two rounds       partitions_closure_4.rst
exuma_rsd route 8, first    global route    n/a       n/a         n/a        GRT-0232    n/a     133 hold bufs    exuma_rsd_route_8.rst
exuma_rsd route 8           GDS             -39.61    -782.8      not read   0           37      36 hold bufs     exuma_rsd_route_8.rst
signoff 13, exuma_rsd       sign-off        -39.6     n/a         +4.7       n/a         37      die 150,271      signoff_13.rst
rsd_bank closure 5, first   GDS             +0.18     not read    +4.17      n/a         0       46 nets routed   partitions_closure_5.rst
closure 5 trial, rsd_bank   sign-off        -9.7      n/a         +4.1       n/a         0       not recorded     partitions_closure_5.rst
rsd_lookup closure 5, 1st   detailed route  stopped   n/a         n/a        n/a         n/a     out of memory    partitions_closure_5.rst
closure 5, third, both      detailed route  stopped   n/a         n/a        n/a         0       3 unrouted nets  partitions_closure_5.rst
rsd_bank closure 5          GDS             +0.68     not read    +4.17      n/a         0       509 nets routed  partitions_closure_5.rst
rsd_lookup closure 5        GDS             +24.36    not read    +3.91      n/a         0       57 nets routed   partitions_closure_5.rst
signoff 14, rsd_bank        sign-off        +2.1      n/a         +4.0       n/a         0       stale row        partitions_closure_5.rst
signoff 14, rsd_lookup      sign-off        -12.6     n/a         +3.9       n/a         0       stale row        partitions_closure_5.rst
signoff 15, rsd_bank        sign-off, PASS  +2.1      n/a         +4.0       n/a         0       28 passed        partitions_closure_5.rst
signoff 15, rsd_lookup      sign-off        -12.6     n/a         +3.9       n/a         0       open: slack      partitions_closure_5.rst
eco run 6, bank             GDS             n/a       n/a         n/a        n/a         0       0 cells moved    eco_6.rst
signoff 15, rsd_bank_eco    sign-off        -8.7      n/a         +4.0       n/a         4       open: 3          eco_6.rst
exuma_rsd route 9           global route    stopped   n/a         n/a        204         n/a     GRT-0116         exuma_rsd_route_9.rst
rsd_lookup closure 6, 1st   closure script  stopped   n/a         n/a        n/a         n/a     RSZ-3006         partitions_closure_6.rst
rsd_lookup closure 6, 2nd   GDS             +6.73     not read    +3.87      n/a         0       4 buffers        partitions_closure_6.rst
signoff 16, rsd_lookup      sign-off        +6.5      n/a         +4.1       n/a         0       2 slew pins      partitions_closure_6.rst
rsd_lookup closure 6        GDS             +6.73     not read    +3.87      n/a         0       6 buffers        partitions_closure_6.rst
signoff 17, rsd_lookup      sign-off, PASS  +6.9      n/a         +4.1       n/a         0       27 passed        partitions_closure_6.rst
exuma_rsd route 10 trial    route, stopped  +18.86    not read    -11.74     0           80      Hm entry cut     exuma_rsd_route_10.rst
route fix trial, route 8    route, stopped  n/a       n/a         n/a        n/a         52      8 nets ripped    exuma_rsd_route_11.rst
exuma_rsd route 11          GDS             -21.71    -776.8      -17.44     0           71      1,213 hold bufs  exuma_rsd_route_11.rst
signoff 16, exuma_rsd       sign-off        -21.7     n/a         -3.6       n/a         71      die 150,271      signoff_16.rst
grt 5 trial, bank pins      global route    n/a       n/a         n/a        144         n/a     chain to Hm      exuma_rsd_grt_5.rst
exuma_rsd route 12          GDS             -22.05    -147.5      +2.00      0           38      27 hold bufs     exuma_rsd_route_12.rst
route 12 items, exuma_rsd   sign-off, part  -22.1     n/a         -1.4       n/a         38      clocks pass      exuma_rsd_route_12.rst
signoff 18, exuma_rsd       sign-off, OPEN  -22.1     n/a         -1.4       n/a         38      25 passed        signoff_18.rst
eco run 7, top              GDS             n/a       n/a         n/a        n/a         0       0 cells moved    eco_7.rst
signoff 19, exuma_rsd_eco   sign-off, OPEN  -469.7    n/a         -1.0       n/a         144     24 passed        eco_7.rst
program patterns 1          RTL simulation  n/a       n/a         n/a        n/a         n/a     n/a              program_patterns_1.rst
tests 3, bank mutants       RTL simulation  n/a       n/a         n/a        n/a         n/a     86.7% / 85.0%    tests_3.rst
eco 1 change points 2       netlist only    n/a       n/a         n/a        n/a         n/a     6 pins, 3 new    eco_points_2.rst
hand-off constraints 1      clock tree      n/a       n/a         n/a        n/a         n/a     check seen fail  handoff_sdc_1.rst
rsd_bank route 4, order     GDS             -40.67    -3,387.1    +0.73      0           0       40,505 cells     rsd_bank_route_4.rst
rsd_lookup route 7, again   GDS             -20.04    -117.27     not read   0           0       as route 6       rsd_bank_route_4.rst
hand-off constraints 2      routed, base    n/a       n/a         n/a        n/a         n/a     4 files load     handoff_sdc_2.rst
rsd_bank closure 7, 1st     GDS             -20.14    -225.0      not read   n/a         0       85 cells added   partitions_closure_7.rst
rsd_bank closure 7, 2nd     GDS             -45.21    -546.8      not read   n/a         0       28 cells added   partitions_closure_7.rst
rsd_lookup closure 7, 1st   route, stopped  +10.21    0.0         +3.74      n/a         3,041   3 of 25 rounds   partitions_closure_7.rst
rsd_lookup closure 7, 2nd   route, stopped  +10.21    0.0         +3.74      n/a         112     13 of 25 rounds  partitions_closure_7.rst
tests 4, crossbar fairness  RTL simulation  n/a       n/a         n/a        n/a         n/a     100% / 95% top   tests_4.rst
eco 1 change points 3       netlist only    n/a       n/a         n/a        n/a         n/a     10 pins, 3 new   eco_points_3.rst
rsd_bank closure 8, copies  global route    -319.94   n/a         +9.80      0           n/a     36,473 cells     partitions_closure_8.rst
rsd_bank closure 8, hook    global route    -1.10     n/a         +6.87      0 first     n/a     36,589 cells     partitions_closure_8.rst
scheduler timing 1, top     detailed place  +4.35     not read    not run    not run     n/a     xbar +10.85      scheduler_timing_1.rst
rsd_bank route 5, copies    GDS             -9.66     -65.09      +1.60      0           0       40,249 cells     rsd_bank_route_5.rst
rsd_bank route 5, sign-off  slack only      -15.3     n/a         +0.08      n/a         n/a     34 endpoints     rsd_bank_route_5.rst
rsd_lookup closure 9, 1st   GDS             -7.85     -15.87      not read   n/a         0       194 nets routed  partitions_closure_9.rst
tests 5, bank order         RTL simulation  n/a       n/a         n/a        n/a         n/a     100% / 95% top   tests_5.rst
rsd_bank base, rebuilt      GDS             -9.66     -65.09      +1.60      0           0       as route 5       partitions_closure_10.rst
rsd_lookup base, rebuilt    GDS             -20.04    -117.27     -0.96      0           0       as route 7       partitions_closure_10.rst
scheduler 2, earlier order  detailed place  -30.32    -92.44      not run    not run     n/a     xbar +14.56      scheduler_timing_2.rst
scheduler 2, turn rule      detailed place  +5.95     0.0         not run    not run     n/a     xbar +5.95       scheduler_timing_2.rst
scheduler 2, lane compare   clock tree      -63.69    not read    not run    not run     n/a     xbar -11.02      scheduler_timing_2.rst
rsd_bank closure 11, 1st    GDS             -42.66    -8,567.98   not read   n/a         0       14 clock cells   partitions_closure_11.rst
rsd_bank closure 11, lock   GDS             +2.16     0.0         +1.98      n/a         0       0 clock nets     partitions_closure_11.rst
rsd_bank closure 11, slack  slack only      +2.16     n/a         +3.29      n/a         n/a     2 checks pass    partitions_closure_11.rst
metal spacing deck, case    own deck        n/a       n/a         n/a        n/a         8 of 8  seen fail        metal_spacing_1.rst
exuma_rsd route 13, base    GDS             -57.84    -1,295.71   -8.64      0           682     54 gaps < min    metal_spacing_1.rst
route 13 trial, spread      route, stopped  +17.00    not read    +1.90      0           3,418   2,991 hold bufs  metal_spacing_1.rst
spacing deck, case          own deck        n/a       n/a         n/a        n/a         102     seen fail        spacing_2.rst
gcd, stock design           GDS             not read  -6,527.24   not read   n/a         485     10 rules broken  spacing_2.rst
gcd, V1 and V2 at 27 nm     GDS             not read  -6,586.77   not read   n/a         308     V2.S.1 0         spacing_2.rst
==========================  ==============  ========  ==========  =========  ==========  ======  ===============  ==============================

From the clock tree on, slack is with propagated clocks; global-route figures are after the
flow's repair at that stage, except at the top and in the lookup's fourth run, whose stages skip
repair (the top's global-route figures are those after the clock tree). For runs that reached GDS, slack and hold are those of the flow's final
report, DRC is the detailed router's count of violations left, and the top's figures rest on the
lookup's clock-tree views. Sign-off rows give sign-off's own slack, at SS, and hold, at FF. The
closure run's slack is that of its own session on sign-off's parasitics.

Rows marked dev ran on views of the placed partitions, only to judge the top's floorplan. Their
global routes ran in sessions of their own without repair. The figure in brackets is that of the
flow's own stage, whose repair stopped on the overflow. From grt 8 on, the dev rows ran on views of the
partitions' routed base layouts. Grt 9 and 10 are sessions without repair that read timing on
the global route's parasitics, and grt 11 is the flow's own stage with its repair. Route 5 gives
the global route's figures after its repair and the detailed router's violations after its 23rd
round, since the route had not ended when it was recorded. Route 13 is the top on the partitions' base views
("54 gaps < min" counts the whole-die spacing deck's markers in its GDS); its trial row gives the
global route's figures after the hook and the router's violations after its 5th round, where it was
stopped. The deck's case row counts the markers that the deck must and did find. In the spacing rows
"DRC" counts the whole-die spacing deck's markers: the case row the rules marked in their tiles,
the gcd rows the markers on the flow's stock design, built with the stock flow and with a copy of
the technology LEF that holds V1 and V2 to 27 nm. The clock 2 rows are trials of the
partitions' new clock trees in build folders of their own, the bank's at 4 threads and the
lookup's at 2. The ECO run 3 rows give the detailed router's violations on the changed nets: on
the top, after its last round; on the bank, where each route was stopped.
