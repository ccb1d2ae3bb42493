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
==========================  ==============  ========  ==========  =========  ==========  ======  ===============  ==============================

No run has reached the clock tree, routing or GDS, so no DRC count exists yet.
