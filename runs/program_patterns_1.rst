Program patterns 1: block rates on four program patterns
========================================================

The testbench's ``+test=full_rate`` and the reference model's ``bin_miss`` pattern leave two
figures of the design plan without a run of the built block: the hit rate of each port to its own
bank for other program orders, and the launch rate when one bank sees more programs than it has
bins. This run measures both on the RTL of the four revisions at the built size (24 bins, an
eight-wave launch queue): the frozen and ECO revisions, each before and after the oldest-bin
order of the bin stage.

How it was run
--------------

The top-level testbench was compiled with one extra task in a copy of the tree, kept out of the
repository because it is a measurement and not a test. The task is listed in full below, with the
case that calls it. It fills the table, offers a hit on every port in every cycle with
``launch_ready`` high, and counts hits and launched rays over a window after 600 cycles of
warm-up:

- ``own_bank_random``: the testbench's table (``tests/cases/rsd_table.hex``, eight programs of
  each bank), port ``p`` reading records of table group ``p`` and bank ``p`` at random;
- ``own_bank_turn``: the same records, port ``p`` taking the programs of its bank in turn, one
  hit of each;
- ``bin_miss_random``: aging off, record ``i`` holding program ``(i/4) mod 33`` of bank 0, port
  ``p`` reading records of its own group at random;
- ``bin_miss_rotation``: aging off, record ``i`` holding program ``i mod 33`` of bank 0, port
  ``p`` sending records ``4k + p`` in order.

The copy was built with Verilator 5.046 (``--binary --timing``, the bench's file list and
``rtl/*.sv``) and run with ``+test=rates +seed=1 +window=40000``, and the frozen revision after
the change also with ``+seed=2 +window=200000``. The ECO revisions apply
``eco1_bank_bin_loop.patch`` and ``eco2_partial_counter.patch`` to the copy. Before the change
means the bin stage of commit ``9aa483b``, after it means this commit's.

Results
-------

Rays launched a cycle (hits taken a cycle are the same to 0.001)::

    RATE own_bank_random hits 4.000 rays 4.000 over 200000 cycles     frozen, after, seed 2
    RATE own_bank_turn hits 3.417 rays 3.418 over 200000 cycles
    RATE bin_miss_random hits 0.853 rays 0.853 over 200000 cycles

=======================  ================  ===============  =============  =============
Pattern                  Frozen, before    Frozen, after    ECO, before    ECO, after
=======================  ================  ===============  =============  =============
own_bank_random          3.999             3.999            3.999          3.999
own_bank_turn            3.418             3.418            3.418          3.418
bin_miss_random          0.812             0.853            0.606          0.782
bin_miss_rotation        0.250             0.250            0.250          0.250
=======================  ================  ===============  =============  =============

On ``bin_miss_random`` every hit port stalls about 80% of the cycles and the launch port is idle
about 70%. The bin stage's oldest-bin order lets a miss that finds no free bin evict at once, so
the ECO revision gains 29% and the frozen revision 5% (before the change the frozen revision
evicted a bin that the burst had allocated four cycles before rather than wait, so it lost less).

On ``bin_miss_rotation`` the rate is 0.250 in all four, with the launch port idle 75% of the
cycles: every wave holds one ray, and bank 0 launches one one-beat wave every four cycles, which
is slower than the misses arrive. The rotation is also not what reaches the bank. In every
revision one port was served and the three others waited the whole window, and the bench's own
check failed::

    BENCH FAIL 148567.020 ns: hit port 2 has waited 3000 cycles for hit_ready
    BENCH FAIL 148608.180 ns: hit port 1 has waited 3000 cycles for hit_ready
    BENCH FAIL 148612.884 ns: hit port 3 has waited 3000 cycles for hit_ready

So with four lanes holding slots for one bank that takes an entry only every fourth cycle, the
crossbar's rotating priority can give every grant to one lane. *Exuma-RSD interface*, section
Where requests meet, says that any two lanes win a bank equally often over eight cycles. That
holds while every lane requests in every cycle, and this pattern shows that it does not hold when
the bank's credits return at a period that meets the rotation. It is listed as open in the README.

On ``own_bank_turn`` the hit ports stall 14.6% of the cycles while the launch port is never idle,
so the launch port carries 3.418 rays a beat on average. Its cause was not traced further.

The task
--------

::

    static task rate_window(input string label, input int cycles);
      open_window();
      wait_core(cycles);
      close_window();
      $display("RATE %s hits %0.3f rays %0.3f over %0d cycles", label, real'(window_hits) / real'(window_cycles),
               real'(window_rays) / real'(window_cycles), window_cycles);
    endtask

    static task test_rates();
      logic [63:0] records[TABLE_RECORDS];
      int cycles;
      cycles = 40000;
      void'($value$plusargs("window=%d", cycles));
      ready_pattern = READY_HIGH;
      load_table_file();
      for (int p = 0; p < 4; p++) begin
        list_records(p, p, p);
      end
      set_sources(HITS_LISTED, 100);
      wait_core(600);
      rate_window("own_bank_random", cycles);
      stop_hits(4000);
      drain();
      for (int p = 0; p < 4; p++) begin
        int seen[int];
        list_records(p, p, p);
        hit_queue[p].delete();
        for (int i = 0; i < lane_records[p].size(); i++) begin
          if (!seen.exists(int'(table_now[lane_records[p][i]][15:0]))) begin
            seen[int'(table_now[lane_records[p][i]][15:0])] = i;
          end
        end
        for (int k = 0; k < cycles + 2000; k++) begin
          int order[$];
          foreach (seen[program_index]) order.push_back(seen[program_index]);
          hit_queue[p].push_back(hit_for_index(lane_records[p][order[k % order.size()]]));
        end
      end
      set_sources(HITS_QUEUED, 100);
      wait_core(600);
      rate_window("own_bank_turn", cycles);
      for (int p = 0; p < 4; p++) hit_queue[p].delete();
      stop_hits(4000);
      drain();
      reg_write(REG_CTRL, 32'd0);
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        records[i] = {16'(random32()), random32(), program_of_bank(2'd0, (i / 4) % 33)};
      end
      load_table(records);
      for (int p = 0; p < 4; p++) begin
        list_records(p, p, 0);
      end
      set_sources(HITS_LISTED, 100);
      wait_core(600);
      rate_window("bin_miss_random", cycles);
      stop_hits(4000);
      drain();
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        records[i] = {16'(random32()), random32(), program_of_bank(2'd0, i % 33)};
      end
      load_table(records);
      for (int p = 0; p < 4; p++) begin
        hit_queue[p].delete();
        for (int k = 0; k < cycles + 2000; k++) begin
          hit_queue[p].push_back(hit_for_index((4 * k + p) % TABLE_RECORDS));
        end
      end
      set_sources(HITS_QUEUED, 100);
      wait_core(600);
      rate_window("bin_miss_rotation", cycles);
      for (int p = 0; p < 4; p++) hit_queue[p].delete();
      stop_hits(4000);
      drain();
    endtask

It is called from the test selection as ``"rates": begin watchdog_ns = 800000.0;
bench_steps::test_rates(); end``. The 200,000-cycle run stopped at that watchdog during its last
pattern, after the three figures above.
