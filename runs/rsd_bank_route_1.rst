rsd_bank route 1: clock tree to GDS
===================================

``make final-rsd_bank`` on 6 threads, from the clock tree, with the spread balancing chains and
clock nets kept off M2 (commit ``92b3b15`` of the flow; the files that the bank's stages hash
did not change after it). The figures are the flow's own reports, at SS for setup and at the
worst corner for hold; the whole sign-off run on this database is runs/signoff_1.rst.

==================  ==========================================================================
Stage               Figures
==================  ==========================================================================
clock tree          71 groups balanced from 259.6-346.6 ps to 342.7-366.1 ps in 3 rounds;
                    registers' mean 361.9 ps; setup +1.06 ps, hold +8.26 ps, 1,231 hold buffers
global route        no overflow on any layer (7 min 29 s); setup repair from -15.99 ps
                    (``chain_out_header[34]``, 32 endpoints) to -0.001 ps; 1,068 hold endpoints,
                    990 hold buffers; report: setup -1.29 ps, TNS -6.12 ps
detailed route      19,169 violations after the first pass, 3,111, 2,423, 49, then 7 for three
                    rounds, 0 at the end; 1 h 48 min at 6 threads
final report        setup -33.13 ps, TNS -826.96 ps, 60 endpoints; hold met (+4.89 ps); no slew,
                    fanout or capacitance violation
==================  ==========================================================================

The worst setup paths are the bank's outputs (``chain_out_data[46]`` from
``u_outbuf.drive_entry[8]``): their budget counts from the registers' mean arrival, and the
extracted wires of the output drivers came 30 ps slower than the global route's estimate.
Detailed routing took most of the run, about 25 minutes for each of the first three passes.

Picture: runs/rsd_bank_route.png (registers green, other cells and fill blue, SRAMs grey, pins
red; wires not drawn).
