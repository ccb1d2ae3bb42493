Partition clock trees 4: routed and signed off
==============================================

*Partition clock trees 2* and *Partition clock trees 3* changed the partitions' clock hooks and
tried them up to global routing. This run rebuilt both partitions with those hooks from their
placements (``make final-rsd_bank``, ``make final-rsd_lookup``, the bank at 6 threads and the
lookup at 8) and made a whole sign-off run of each routed base layout (``signoff run --record``,
``-j 3``) at commit ``29c25f7``. Synthesis, floorplan and placement were kept, since their inputs
had not changed.

The flow
--------

The bank's tree and the balance at global route::

    clock: round 2, 75 groups of core_clk from 378.9 to 401.8 ps
    cts_post: 7677 registers, mean clock arrival 399.2 ps
    grt_post: round 2, 75 groups from 407.8 to 431.2 ps, common arrival 419.8 ps

and the lookup's::

    clock: round 2, 170 groups of core_clk from 346.2 to 388.0 ps
    cts_post: 9291 registers, mean clock arrival 384.8 ps
    grt_post: round 2, 170 groups from 384.4 to 410.6 ps, common arrival 399.9 ps

Both detailed routes ended with no violation, the bank's after 6 rounds (1 h 14 min, 18.8 GB) and
the lookup's after 10 (1 h 28 min, 19.0 GB). The lookup's tree stage again added 3,556 hold
buffers, as in trial C of *Partition clock trees 3*. The bank's repair after global routing
stopped once with ``EST-0104`` (inconsistent parasitics state), and the hook estimated the
parasitics again and went on, as it is written to.

Sign-off
--------

.. list-table:: Partitions' routed base layouts at sign-off, before (run *Whole sign-off run 7*)
   and after the new trees
   :header-rows: 1

   * - Figure
     - Bank before
     - Bank after
     - Lookup before
     - Lookup after
   * - clock skew (ps)
     - 195.8
     - 49.0
     - 140.3
     - 52.5
   * - port skew, SS, against 58.8 ps
     - 86.8
     - 19.8
     - 62.0
     - 26.2
   * - clock slew at TT, against 60 ps
     - 101.9
     - 36.3
     - 71.7
     - 43.4
   * - registers' mean at SS (ps)
     - 394.9
     - 359.7
     - 369.1
     - 349.4
   * - worst setup, SS (ps)
     - -35.4 (outputs)
     - -43.2 (outputs, 104 of 589), -18.9 inside (9)
     - -38.4 (25)
     - -23.8 (16)
   * - worst hold (ps)
     - +2.1
     - +4.6 at FF
     - -23.3 at FF (7)
     - -0.6 at FF (1)
   * - pins over 320 ps of slew, SS
     - 25
     - 172
     - 62
     - 55
   * - static IR drop (share 2.0%)
     - 0.479%
     - 0.467%
     - 0.709%
     - 0.613%
   * - placed cells
     - 38,204
     - 36,778
     - 42,736
     - 41,430

The clocks check passes on both partitions at every corner and mode; it fails only on its pending
rows, which no longer have a miss under them. The sign-off command's lines::

    pass slew/func/TT 36.282 ps (at most 60), u_reader.u_context.q[47]$_DFF_P_/CLK; 0 of 7677 pins over
    pass port_skew/func/SS/core_clk 0.019791 ns (at most 0.0588), ...; 0 of 2530 port registers over
    pass slew/func/TT 43.405 ps (at most 60), g_lane[1].u_lane.u_slots.lane_valid$_SDFF_PP0_/CLK; 0 of 9291 pins over
    pass port_skew/func/SS/core_clk 0.026197 ns (at most 0.0588), ...; 0 of 3656 port registers over

What stays open
---------------

- Bank: the chain outputs miss their budget by 43.2 ps from the output buffer's entry select
  (``u_outbuf.drive_entry[4]`` to ``chain_out_data[22]``), which fans out through two buffers to
  512 multiplexers, the same structure as the launch FIFO's select before *RTL change 3*. Nine
  paths inside miss by up to 18.9 ps, from the launch queue's fill count to a write queue's clock
  gate. 172 pins are over the slew limit, the worst 717.3 ps at a write-queue word's D input.
- Lookup: 16 setup endpoints miss by up to 23.8 ps from ``grant_slot[3]`` into a lane's entry
  registers, one shift-path hold endpoint by 0.6 ps at FF, and 55 pins are over the slew limit.
- Both closure ECOs, which repair these on the routed layouts, are run after this record.
- The registers' mean came 35 ps (bank) and 20 ps (lookup) earlier than before, which the top's
  trunk pads for. The flat check of the window across the hierarchy needs the top built on these
  views.
