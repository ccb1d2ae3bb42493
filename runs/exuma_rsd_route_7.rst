Top level, seventh routing run
==============================

The top was built from synthesis to GDS with RTL change 3, the launch FIFO's clock trees along
LAUNCH, the split of its own wide leaves and the flow's tighter repair limits (run *RTL change
3*), on the views of the partitions rebuilt with their new clock trees (run *Partition clock
trees 4*), at 8 threads. The scripts are those of commit ``29c25f7``, with one exception below.
This record also gives the top's whole sign-off run (``signoff run --record -j 8``) and the
project's flat checks across the hierarchy on that layout.

Two faults stopped the flow
---------------------------

- The route stage stopped at its start with ``can't read "::env(REPO_ROOT)"``. The partitions'
  hook after global routing is exported by ``flow/common/stages.mk`` since the bank took it (run
  *Partition clock trees 2*), and it reached the top's flow through the environment. The top's
  flow now clears it (commit ``29c25f7``), and the route stage ran again from global routing.
- The final stage stopped in the SPEF reader (``STA-1670 ... syntax error``) at the first name
  that the new FIFO clock hook had built from a gate name with escaped brackets
  (``u_launch_fifo_g_store\_0\__u_gate_u_icg_place_2``). The hook now names its nets and cells
  without the backslashes (commit ``181418b``), which a rebuild of the top takes from the clock
  tree on. For this layout the final stage was run by hand with a step of its own ahead of the
  top's final hook that renamed the 56 nets and 56 cells (``rename_pre: 112 nets and cells
  renamed``). That step is not in the repository, so ``make`` builds this top again from its
  clock tree before it reaches the final stage.

The flow
--------

::

    cts_post: u_launch_fifo.u_beat_a_gate.u_icg drives 15 places along LAUNCH
    cts_post: 2 buffers for the places of wide leaves
    cts_post: top registers at 584.2 ps, launch FIFO registers at 561.7 ps

The global route ended with no overflow, and its repair left one setup endpoint at -39.2 ps
(``scan_out[22]``) and hold at -1.7 ps. The detailed route ran its 24 rounds in 68 minutes at
20.0 GB, from 10,750 violations to 33 (against 80 in run *Top level, sixth routing run*)::

    Completing 100% with 10750 violations.
    Completing 100% with 147 violations.
    Completing 100% with 33 violations.

Of the 33, 27 lie on LAUNCH's west side at x = 421 to 425 um, where the chain wires of banks 2
and 3 leave their east pins, and 6 on the lookup's east edge at x = 80 um, between
``bank_in_entry[11]`` and ``bank_in_program[14]``. 16 are shorts.

Sign-off
--------

.. list-table:: Top, whole sign-off run 8 against this run
   :header-rows: 1

   * - Figure
     - Run 8
     - This run
   * - setup, func SS
     - -172.4 ps (64, ``sel`` to ``launched_last``)
     - -68.3 ps (89 of 7,951, ``u_bank1/chain_out_data[37]`` to ``beat_a[37]``)
   * - output setup, SS
     - -104.1 ps (346 of 640)
     - met
   * - hold, FF
     - +2.3 ps
     - -26.2 ps (167 endpoints, the worst a shift path inside the FIFO's store)
   * - clock slew at TT, against 60 ps
     - 251.2 ps (192 pins)
     - 47.0 ps
   * - port skew at SS, against 58.8 ps
     - 30.6 ps
     - 58.7 ps
   * - static IR drop (share 1.0%)
     - 0.650%
     - 0.761%
   * - pins over 320 ps of slew, SS
     - 539 (worst 610.9 ps)
     - 34 (worst 386.1 ps)
   * - router violations
     - 80
     - 33
   * - LVS
     - 13 shorts
     - 4 shorts
   * - input ports with no buffer before logic
     - 266
     - 266 (the fill port, left unbuffered on purpose)

The clocks check fails only on its pending row, which has no miss under it any more; the port
skew passes by 0.1 ps. DRC in the windows drawn, IR drop, equivalence, rtl, gate-level
simulation, coverage and mutants pass, and scan shift passes through all 24 chains
(``make scan-shift-exuma_rsd``).

Flat checks
-----------

``make clock-tree`` and ``make flat-timing`` on the final layouts of all three levels::

    miss: exuma_rsd func SS core_clk: skew 170.7 ps over 100
    miss: exuma_rsd func SS core_clk: earliest 419.7 ps under 500
    miss: exuma_rsd func SS core_clk: port register at 467.6 ps, under 560
    miss: func SS setup: worst slack -54.7 ps, u_bank1/u_outbuf.drive_entry[4]$_SDFF_PP0_/QN to u_launch_fifo.beat_a[37]$_DFF_P_/D
    miss: func FF hold: worst slack -54.8 ps, u_bank2/u_outbuf.g_slot[2].g_entry[3].u_entry.q[105]$_DFF_P_/QN to u_launch_fifo.g_store[0].beat[489]$_DFF_P_/D

``core_clk`` now reaches its sinks from 419.7 to 590.4 ps at SS (392.1 to 691.4 ps in *Own
checks 2*). The latest sink is within 600 ps, but the partitions come about 80 ps before the top's
own registers: on the routed layout the trunk adds 139.6 to 149.3 ps to the partitions' own trees
(the report's trunk column), where the clock hook expected 205.5 to 212.0 ps at their clock pins
from the placement estimate, so the pads that it chose are 60 to 72 ps short. The partitions'
registers have their flat means at 489.0 to 508.9 ps, against 584.2 ps for the top's own at the
tree. The flat hold misses into the launch FIFO follow from that gap, since bank 2's output
registers are clocked well before the FIFO's store.

Causes and next fixes
---------------------

- The trunk to the partitions must be padded on the parasitics that routing gives, as the
  partitions' groups are balanced again at global route, rather than on the placement estimate.
- The chain path from bank 1 through bank 3 to the FIFO starts at the bank's output buffer's
  entry select, which fans out to 512 multiplexers (run *Partition clock trees 4*), the structure
  that RTL change 3 removed from the FIFO. The bank's closure ECO brings the bank's own outputs to
  -4.1 ps (run *ECO run 5*), but the top is built on the bank's base views.
- The hold misses inside the FIFO's store, the worst on a shift path, are new. They are likely to
  come from the skew between places of the new strip trees at FF, which the flow's hold repair
  did not close in LAUNCH; this was not traced.
- The 33 router violations are left for a routing ECO on this database.

Not run
-------

- ECO 2 on this layout and the ECO top's whole run: the ECO's make targets rebuild the top from its
  clock tree first, since the hook's names changed after this layout was built.
