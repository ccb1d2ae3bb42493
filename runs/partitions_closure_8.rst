Partition closure 8: the bank's entry selects copied for every 32 bits
======================================================================

Every closure round of the bank with the allocation-order bin stage ended on the same paths
(*Partition closure 7*). A ``drive_entry`` register of the output buffer selects all 128 bits of
one entry onto the wired-OR chain output, so its 128 loads sit behind a tree of four buffers
(93 ps), and the chain merge behind it drives a long wire to the east edge. The output buffer now
registers each select once for every 32 bits that it gates: 64 ``drive_entry`` and 8
``drive_header`` flops, where synthesis had merged them into 16. The copies carry ``(* keep *)``
on their ``always_ff`` blocks, since Yosys merges equal flops otherwise, and the arrays are packed,
since an unpacked array written in an ``always_ff`` is read as a memory and loses the attribute.
*RTL change 4* had proposed the same split, and deferred it to the next rebuild of the bank.

The bank was built from this RTL with the project's scripts unchanged, in a checkout of its own
(``make cts-rsd_bank`` and ``make route-rsd_bank`` at 6 threads, as the flow pins them), beside
the lookup's closure route. ECO 1's change list was found again on the new netlist (*ECO 1 change
points on the netlist with the select copies*).

Figures
-------

The flow's own reports, against the bank's base layout of the same scripts (*Bank route 4*):

===================================================  ================  ================
Step                                                 route 4           select copies
===================================================  ================  ================
synthesized cells                                    30,872            31,213
placement, worst setup (ideal clock)                 -5.06 ps          -5.44 ps
clock tree, after its repair                         -9.36 ps          -4.11 ps
clock tree repair time                               399 s             47 s
global route, after setup repair                     -24.23 ps, 153    -38.55 ps, 12
                                                     endpoints         endpoints
global route, hold repair                            -10.05 ps, 314    -72.62 ps, 952
                                                     buffers           buffers
global route, end of stage                           -36.72 ps         -319.94 ps
===================================================  ================  ================

At the clock tree the copies did what they were meant to, and the repair needed an eighth of the
time. At global route the setup repair left 12 failing endpoints instead of 153, but the hold
repair then started from -72.6 ps (763 endpoints) at ``age_limit[1]``, and from its 360th to its
760th iteration added about 330 buffers while neither its worst endpoint
(``age_limit[1]$_DFF_P_/SI``, -56.3 ps) nor its total moved. After
the legalization and incremental global route that follow it, three chain output nets had long
detours on M2 and M3, the most resistive layers, where route 4's nets run on M6::

    chain_out_data[105]  route 4: M2 1                     copies: M2 90, M3 134, M4 133, M5 51, M6 8
    chain_out_data[20]   route 4: M2 19, M3 29, M6 119     copies: M2 98, M3 121, M4 25, M5 61, M6 41

(gcell lengths of the guides in um, from the net behind each output's last inverter). The
worst path is one of them, 262 ps through one wire of 53.7 fF::

    u_outbuf.drive_entry[60]$_DFF_P_/QN  ->  place5192 BUFx10 (53.7 fF)  ->  _32282_ INVx3  1106.5
    -288.2 ps slack (an own reading of the global route's estimate, the flow reports -319.94)

Why the hold repair started so far behind, and why those nets were routed again the long way,
was not found. The select copies add 56 flops and changed the scan stitch and
the clock tree's groups (mean register arrival 423.6 ps against 408.3 ps), so the change is not
ruled out as a cause.

A new route of the same database
--------------------------------

To tell the router from the placement, the database at the end of the trial's global route
(``5_1_grt.odb``) was routed again from scratch in OpenROAD, with the flow's layer settings (M2 to
M6, clock nets from M3, adjustment 0.25) and parasitics estimated from the new route:

=========================================  ==============  ==============
Route of the same placement                worst setup     total
=========================================  ==============  ==============
the stage's incremental routes              -319.94 ps      not read
new route                                   -88.69 ps       -4,150.71 ps
new route, ``-resistance_aware``            -78.49 ps       -282.12 ps
=========================================  ==============  ==============

The detours therefore come from the incremental routes that follow the repair, not from the
placement. The worst path of the resistance-aware route is no longer a chain output but the
configuration input ``cfg_age_limit[1]``, which the hold repair had given 12 buffers (-78.5 ps).

.. image:: rsd_bank_closure_8.png
   :width: 400

The build of the committed RTL at global route (registers green, other cells blue, SRAMs grey,
pins red). The placer keeps the logic in the western two thirds, near the feed and the chain
inputs on the west edge and the SRAMs, and leaves the strip in front of the chain output pins on
the east edge empty but for the output buffers, so every chain output crosses about 130 um after
its merge. Drawing the merge towards the east edge, for example with a placement region, was not
tried.

What follows
------------

The bank's hook after global routing now ends with a new resistance-aware route of every net
(``flow/rsd_bank/grt_post.tcl``), so that the detailed router follows guides that were not built
around the repair's changes. The lookup keeps its own hook. The trial's detailed route was
stopped in its first round, since its guides were those of the detours.

The RTL of this trial was then rewritten without changing its function, since Icarus, which the
four-state check uses, cannot elaborate a variable index into a two-dimensional packed array or a
part-select of an unpacked word inside ``always_comb``. The header selects became one flat vector
and the header merge goes through one assign a slot. Synthesis then numbers the netlist anew, so
the trial's stages cannot stand for the committed RTL, and ECO 1's change points were found on
the netlist of the committed RTL (*ECO 1 change points on the netlist with the select copies*).
The committed RTL was built again with these scripts, in a checkout of its own at 6 threads:

===================================================  ================  ================
Step                                                 route 4           select copies,
                                                                       new hook
===================================================  ================  ================
clock tree, after its repair                         -9.36 ps          -4.18 ps
global route, after setup repair                     -24.23 ps, 153    -11.42 ps, 3
                                                     endpoints         endpoints
global route, hold repair                            -10.05 ps, 314    -10.28 ps, 452
                                                     buffers           buffers
after the common hook's last incremental route       -36.72 ps         -17.21 ps,
                                                                       hold +9.32 ps
after the new resistance-aware route                 none              -1.10 ps,
                                                                       hold +6.87 ps
===================================================  ================  ================

Its hold repair started from -10.3 ps, as route 4's did, and the new route of every net took the
setup miss from -17.21 ps to -1.10 ps. The first route of the stage had no overflow. The new
route's log shows no overflow and it wrote no congestion report, but its overflow figures were not
printed and so were not read. The mean register clock arrival at global route was 445.8 ps,
against 408.3 ps in route 4. The detailed route of this build was started beside the lookup's
closure route.
