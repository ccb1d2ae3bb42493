Top level clock tree, trial on the partitions' clock-tree views
================================================================

A trial, not a sign-off run: the top was synthesized, floorplanned and placed on views of the
placed partitions (``TOP_ABSTRACT_STAGE=3_place``), and its clock tree built on views written
from the partitions' clock-tree databases (``4_cts``, placement parasitics), with ORFS's
``do-cts`` called directly at 3 threads, on commit ``c951a12`` of the flow. Those views give
the partitions' registers 447.8 ps (lookup) and 354.2 ps (bank) after their clock pins at SS.
The figures are the hook's own (``flow/exuma_rsd/cts_post.tcl``), at SS with placement
parasitics and clock wires estimated on M5.

What the tool said
------------------

::

    clock: round 0, 22 groups of core_clk from 397.7 to 663.4 ps
    clock: round 0, 137 delay buffers
    clock: round 2, 22 groups of core_clk from 675.2 to 685.4 ps
    cts_post: 3630 top registers at 681.3 ps after the builder
    cts_post: the top's registers are at 681.3 ps, and the partitions aim at them
    cts_post: u_lookup clock pin at 234.6 ps, -1.1 ps short
    cts_post: u_bank0 clock pin at 340.7 ps, -13.6 ps short
    cts_post: u_bank1 clock pin at 346.5 ps, -19.5 ps short
    cts_post: u_bank2 clock pin at 426.6 ps, -99.5 ps short
    cts_post: u_bank3 clock pin at 428.9 ps, -101.8 ps short

The plan's window is 500 to 600 ps for every register and macro, 560 to 600 ps for the port
registers, and 100 ps of skew: the top's registers came 81 ps over it, and banks 2 and 3 another
100 ps later.

Diagnosis
---------

Arrivals at each clock gate's input and the mean of its registers, read on the trial's
``4_cts.odb``:

==========================================  ========  =======  ========  ==============
Gates                                       Input     Sinks    Mean      Place (um)
==========================================  ========  =======  ========  ==============
``u_launch_fifo`` (4 gates)                 502 ps    577      679-687   419, 126
``u_xbar.g_bank[*]`` (4 gates)              577 ps    146-149  680-689   97-128, 176-182
``u_regs`` (13 gates)                       594 ps    32       683-690   82-86, 4-37
``u_ahb`` (2 gates, fabric_clk)             66 ps     32       150       82-91, 1-3
==========================================  ========  =======  ========  ==============

The launch FIFO's gates stand at the far end of channel LAUNCH, 330 um east of the clock pin,
and the builder's tree reached them at 502 ps; their own branches, 577 registers along a 12 um
channel, add 185 ps. Every other group was then padded up to them: ``u_regs``, 40 um from the
pin, took a chain of 12 balancing buffers. The banks 2 and 3 come late because their trunk
line runs 250 um along Hm at the same 45 um pitch as the others and was not padded down.

Fix
---

The launch FIFO's clock gates come off the builder's tree after it has run, and hang on a
trunk line of their own, from the top of channel X along Hm to LAUNCH and down it, padded by
its own need like the partitions' branches. Balancing then sees only the other groups. The
balancing chains are spread along the wire from their driver to the gate (see
runs/rsd_lookup_route_1.rst).

Trials after the fix
--------------------

The same placed top and views, ``do-cts`` again at 3 threads. Lateness is each group's mean
less the top's registers' mean; the plan allows 100 ps of skew in all.

==============================  ==========  ==========  ==========  ==========  ==========
Trial                           Top regs    FIFO regs   Lookup      Banks 0, 1  Banks 2, 3
==============================  ==========  ==========  ==========  ==========  ==========
before (above)                  681.3 ps    in the top  -1 ps       +14 to +20  +100 ps
FIFO line, repeaters at 45 um   592.0 ps    724.6 ps    +89 ps      +47 to +54  +189 ps
FIFO line, repeaters at 90 um   592.0 ps    600.3 ps    +57 ps      -4 to +2    +103 to +105
==============================  ==========  ==========  ==========  ==========  ==========

At 45 um the lines took 0.8 ps/um, nearly all of it the repeaters' own delay, so the lines now
have a repeater every 90 um. With them the tree's last repair reads setup -107.2 ps, on one
endpoint only, ``u_launch_fifo.u_output_gate.u_icg/ENA`` from the input ``launch_ready``: the
gate's clock comes 185 ps before its registers', and the enable loses that time. Hold reads
+19.9 ps after 5,550 hold buffers. The top's registers stay in the plan's window; the lookup's
registers come 57 ps and banks 2 and 3 105 ps after them, since their views give 447.8 and
354.2 ps inside and the east line runs 253 um along Hm. Results on the routed views:
runs/exuma_rsd_route_1.rst.
