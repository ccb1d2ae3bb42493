Top level, fifth global route (trial)
=====================================

A trial of the bank's chain pins moved towards Hm, judged at the top's global route, in a clone
of commit ``77779be`` with build folders of its own: the bank at 6 threads from its committed
synthesis through placement, its views written from the placed layout (ideal clocks), and the
top at 6 threads through global route on those views and the lookup's final views. Nothing of
it is in the flow.

Cause
-----

Banks 2 and 3 end the chain on their east edges, and the top ORs bit ``i`` of the two ends
beside the launch FIFO. The bank places its 577 chain outputs three M4 tracks apart from the
south end of the free part of the edge, so that in bank 2 they lie 28.4 to 111.3 um up the die
and in bank 3, mirrored about Hm, 235.4 to 318.3 um up. The two pins of a bit lie 124 to 290 um
apart (207 um on average), and one wire of every bit crosses that distance in LAUNCH. On route
11 the worst chain path spent 411 ps at SS between bank 2's pin and the FIFO's register, 277 ps
of it in three buffers of the wire from ``u_bank2/chain_out_data[38]`` at y = 43.2 um to its OR
gate at y = 325.6 um. Each bit's FIFO cells sit near one of its two pins, so the wire from the
other pin carries the whole distance.

Change tried
------------

``flow/rsd_bank/pins.tcl`` placed the chain's inputs and outputs three tracks apart downwards
from the north end of the free part of both edges, against Hm in banks 2 and 3, rather than
upwards from the south end. In the top the partner pins then lie 39 to 205 um apart.

Results
-------

==============================================  =======================  =======================
Figure                                          Route 12, as committed   Trial
==============================================  =======================  =======================
chain pins of bank 2, up the die                28.4 to 111.3 um         70.7 to 153.7 um
worst chain path from bank 2 or 3's pin to      352 ps                   233 ps
the FIFO register, SS, after the clock tree
global route overflow                           0                        144 (3 horizontal and
                                                                         5 vertical at most)
==============================================  =======================  =======================

The path figures come from sessions that read each layout after the clock tree, routed it
globally with the top's layer settings and read timing on the global route's parasitics. The
trial's trunk was padded for views with ideal clocks, so only the part of the path from the bank
pin to the FIFO register compares. The flow's own global route stopped::

    Total          4589002        648503           14.13%             3 /  5 / 144
    [ERROR GRT-0116] Global routing finished with congestion.

All 125 gcells of the congestion report lie at the corner of X and Hm, x = 60 to 100 um and
y = 180 to 200 um. The bank's chain inputs move with its outputs, since the hop across V must
stay straight, so the tied chain inputs of banks 0 and 1 now line their west edges beside that
corner, where the feeds of banks 2 and 3 enter Hm. This is the crowding of dead pins that the
top's floorplan had been cleared of.

Conclusion
----------

Moving the chain pins of banks 2 and 3 towards Hm shortens the chain's top-level part by about
120 ps, but it cannot be done in one bank placed four times without moving the tied inputs of
banks 0 and 1 into the corner of X and Hm. A fix needs a pin order that keeps the chain pins of
banks 2 and 3 near Hm while the tied inputs of banks 0 and 1 stay clear of the corner; with one
bank placed four times and a straight hop across V, no order found here does both. The trial was
not taken further, and the committed bank and top are unchanged.
