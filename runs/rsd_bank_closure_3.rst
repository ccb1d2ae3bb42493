Bank closure 3: the closure ECO routed to the end
=================================================

With the change of *Closure router 1*, the bank's timing closure ECO (``make closure-rsd_bank``,
4 threads) ran on the routed base layout of route 2 and on sign-off's parasitics of that layout,
and its detailed route ended with no violation. A whole sign-off run on the closure layout passes
internal setup and hold, but the chain outputs still miss. The top of this revision is built on the
base layout's views, so the base layout stays the bank's final layout for this revision, and the
run below used a copy of ``signoff/rsd_bank.toml`` with the layout paths pointed at the closure
layout, which is not committed.

Repair and route
----------------

The repair is that of *Bank closure 2*, on the same inputs::

    closure: timing before repair (56 s)
    closure: max endpoints violated 227
    closure: timing after repair (108 s)
    closure: max endpoints violated 2
    closure: cells added 9, removed 0, swapped in place 587, resized 72, moved 85, rewired 78 (119 s)
    closure: destroyed the wires of 539 nets, 548 nets touched (119 s)
    closure: destroyed the wires of 33 nets cut on a gcell line at a pin (124 s)
    closure: 581 nets to route (125 s)
    closure: detailed route done (4037 s)

Violations after each round of the detailed route, which stopped in the third round of closure 2::

    2658 806 762 7 3 1 1 0

The flow's final report on its own extraction gives -38.48 ps setup and a TNS of -2,388.1 ps.

Sign-off
--------

``signoff run`` on the closure layout took 20 minutes at 4 threads::

    SIGNOFF FAIL rsd_bank_closure_trial (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals
    fail output_setup/func/SS: -0.038883 ns (at least 0), u_outbuf.drive_entry[3]$_SDFF_PP0_/QN to chain_out_data[509]; 132 of 589 endpoints miss, by 2.441 ns in all

``record`` fails only because the trial configuration has no row in ``runs/signoff.csv``.

==================================  ==========================  ==========================
Figure at sign-off                  Base layout (run 7)         Closure layout
==================================  ==========================  ==========================
setup, internal, SS                 -10.7 ps (1 endpoint)       +11.6 ps
output setup, SS                    -35.4 ps (220 of 589)       -38.9 ps (132 of 589)
hold, FF                            +2.1 ps                     +0.1 ps
port skew, SS                       86.8 ps                     87.3 ps
clock slew, TT                      101.9 ps (64 pins)          101.9 ps (64 pins)
slew over 320 ps, SS                25 pins                     26 pins
static IR drop, worse rail          0.479%                      0.479% (VDD)
power at TT on the workload         46.7 mW                     46.7 mW
DRC, LVS, equiv, gatesim            pass                        pass
==================================  ==========================  ==========================

The internal miss is gone, but the chain outputs gain nothing. The repair reached -2.6 ps on the
base layout's parasitics with size-ups whose new pins force their nets to be routed again, so the
figure it worked to is not that of the routed result. Which of the rerouted nets lost the 36 ps
was not traced. The output budget of the chain (726 ps outside) and the 158 um that the chain
crosses inside the bank leave little to repair in any case, and the clock rows do not change
with a repair.

Not run
-------

The lookup's closure ECO ran in the same session (*Lookup closure 2*). The top was not built on
the closure layout's views, and no whole run on the closure layout counts for the bank.
