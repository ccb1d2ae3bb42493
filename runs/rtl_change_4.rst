RTL change 4: copies of the bank's entry selects, tried and not applied
=======================================================================

This change to the sort bank's output buffer was written, simulated and reviewed in a separate
checkout of commit ``3c7095c``. It is not applied to ``rtl/``, for the reason given at the end.

Reason
------

The bank's closure layout misses its chain output budget by 7.0 ps at SS (run *Partition closure
4*, 7 of 589 outputs), and the base layout by 43.2 ps, from the same registers::

    Startpoint: u_outbuf.drive_entry[0]$_SDFF_PP0_
    Endpoint: chain_out_data[87] (output port clocked by core_clk)
     4   12.4677    0.0432    0.0581    0.4568 v u_outbuf.drive_entry[0]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
     2    3.8829    0.0179    0.0376    0.4944 v rebuffer8575/Y (BUFx3_ASAP7_75t_SL)
    47   40.4025    0.0192    0.0293    0.5237 v place5558/Y (BUFx24_ASAP7_75t_SL)
     1    1.0011    0.0214    0.0914    0.6151 v _33024_/Y (OA222x2_ASAP7_75t_SL)
                                       -0.0070   slack (VIOLATED)

Each ``drive_entry[slot][macro]`` selects all 128 bits of one entry onto the wired-OR chain
output, so its buffer tree spreads over a quarter of the bank's east edge. The top's worst setup
path, from bank 1 through banks 3 and 2 into the launch FIFO, starts at the same registers
(run *Top level, seventh routing run*).

Change
------

The output buffer keeps four copies of its head slot pointer (``head_group``), each turning from
its own value so that synthesis keeps them apart, and one ``drive_entry`` register for each slot,
entry and group of 32 bits, fed from its group's copy: 64 select registers of 32 loads each in
place of 16 of 128. Two assertions check that the copies agree. The chain outputs are unchanged.
The chain output pins lie in bit order on the east edge, so each group of 32 bits sits within
4.5 um of the edge.

Checks
------

=========================================================  ===========================================
Check                                                      Result
=========================================================  ===========================================
``signoff run signoff/rsd_bank.toml --only lock,design,``  pass, ``launch_rays_per_cycle`` 3.309
``bench`` on the changed RTL
Yosys ``synth`` of the module alone, and the bank's flow    64 ``drive_entry``, 16 ``head_group`` flops
synthesis                                                  kept; the bank from 7,677 to 7,745 flops
lockstep simulation against the old module (Verilator,     pass, every output compared each cycle
random resets, ``scan_en``, masks, chain traffic)          (``OUT_BEATS`` 4: 3 seeds of 1,000,000
                                                           cycles; 3 and 8: 200,000 cycles each)
unbounded equivalence proof against the old module (SBY,   pass at ``OUT_BEATS`` 3, 4 and 8; fails on
abc pdr)                                                   each of three planted faults
``scripts/four_state.sh``                                  first version: Icarus could not compile the
                                                           check's loop; second version: pass
=========================================================  ===========================================

The review found two serious faults and two minor ones:

- The first version's check compared each select with its copies in a loop, which Icarus cannot
  compile, so the four-state check, which CI runs, failed. The second version asserts one flag
  for each slot and entry, built in generate loops.
- ECO 1's list of changes (``flow/eco/eco1_bank.tcl``) names nets and cells by the synthesized
  netlist's automatic numbers. Synthesis of the bank is repeatable (the same netlist again, line
  for line, from the committed RTL), but the new registers renumber the whole flattened netlist:
  ``_30661_``, which ECO 1 rewires as an ``AO22x2``, becomes a buffer, and ``_43894_``, which it
  removes, an ``XOR2``. ``make eco-rsd_bank`` would stop at its first change.
- Nothing checked that the number of groups divides 128; the second version stops elaboration
  otherwise.
- After a scan shift without a reset, a copy one slot ahead mixes 32-bit groups of two beats, as
  the launch FIFO's copies do (review DR-45). The interface's rule of a reset after every shift
  covers it.

Not applied
-----------

Applying the change rebuilds the bank from synthesis, and ECO 1's change points must then be
found again by function on the new netlist (run *ECO 1 change points*) before the ECO revision
can be built. The bank's closure layout misses by 7.0 ps, so the change and the new points are
left for one rebuild of the bank, its closure, ECO 1 and the top together. No timing of the
change was measured.
