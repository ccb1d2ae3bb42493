ECO 1, bin loop: testbench

Adds the bank tests of ECO 1 to the bins run of the top-level bench: bank_in_ready at its new
threshold, a burst into the last free chunks, the delayed allocation after a launch and after a
miss eviction, a burst of misses that must evict in age order, and a bank not ready for lack of
chunks that must not evict. Moves the bank's own bench to the new threshold (three late entries
where two were) and its misses with no free bin to the ECO revision's cycles, one cycle later
each. Second patch of the series, applied after eco1_bank_bin_loop.patch.

--- a/tb/exuma_rsd_tb.sv
+++ b/tb/exuma_rsd_tb.sv
@@ -36,6 +36,7 @@
   // launch_ready patterns
   localparam int READY_HIGH   = 0;
   localparam int READY_RANDOM = 1;
+  localparam int READY_BUDGET = 6;
   localparam int READY_BURSTS = 2;
   localparam int READY_TOGGLE = 3;
   localparam int READY_LOW    = 4;
@@ -176,6 +177,7 @@
   int           wave_next_beat;
   longint       wave_first_cycle;
   longint       wave_earliest_accept;
+  longint       wave_latest_accept;
   bit           wave_ready_dropped;
   longint       ready_low_cycle = -1000;
   longint       wave_last_order[4];
@@ -191,6 +193,9 @@
     logic [15:0] program_index;
     int          rays;
     logic [1:0]  reason;
+    int          age;
+    longint      first_accept;
+    longint      last_accept;
   } wave_record_t;
 
   wave_record_t wave_log[$];
@@ -257,6 +262,7 @@
   fill_beat_t   fill_queue[$];
   int           fill_rate = 100;
   bit           fill_taken = 1'b0;
+  int           ready_budget = 0;
   int           ready_pattern = READY_HIGH;
   int           ready_percent = 50;
   int           ready_low_left = 0;
@@ -671,6 +677,9 @@
       if (ray.accept_cycle < wave_earliest_accept) begin
         wave_earliest_accept = ray.accept_cycle;
       end
+      if (ray.accept_cycle > wave_latest_accept) begin
+        wave_latest_accept = ray.accept_cycle;
+      end
     endfunction
 
     static function void open_wave(input logic [63:0] header);
@@ -686,6 +695,7 @@
       wave_next_beat = 0;
       wave_first_cycle = core_cycle;
       wave_earliest_accept = core_cycle;
+      wave_latest_accept = -1;
 
       // A drop of launch_ready while the wave's first beats waited in the FIFO also allows a gap
       wave_ready_dropped = core_cycle - ready_low_cycle <= READY_MEMORY;
@@ -739,7 +749,8 @@
         count_event(CNT_WAVES, 1);
         count_event(CNT_WAVES_FULL + int'(wave_reason), 1);
       end
-      wave_log.push_back('{wave_bank, wave_program, wave_ray_count, wave_reason});
+      wave_log.push_back('{wave_bank, wave_program, wave_ray_count, wave_reason, wave_age, wave_earliest_accept,
+                           wave_latest_accept});
       last_wave_age = wave_age;
       last_wave_reason = wave_reason;
       stat_waves++;
@@ -1989,9 +2000,9 @@
       stop_hits(20000);
       wait_core(200);
 
-      // A bank's 25th ray of a bin takes a chunk. After 23 of them one chunk is left and
-      // bank_in_ready is low, so the last bin's 25th ray and a miss must wait in the lookup and
-      // no entry may wait for a chunk in the bank.
+      // A bank's 25th ray of a bin takes a chunk. After 22 of them two chunks are left and
+      // bank_in_ready is low, so the last two bins' 25th rays and a miss must wait in the lookup
+      // and no entry may wait for a chunk in the bank.
       note("a 25th ray for one bin of each bank every 12 cycles, then a miss: none may wait for a chunk");
       reg_read(REG_CNT_CHUNK_WAIT, chunk_waits_before);
       for (int n = 0; n <= 24; n++) begin
@@ -2006,7 +2017,7 @@
       reg_read(REG_CNT_CHUNK_WAIT, chunk_waits_after);
       note($sformatf("CNT_CHUNK_WAIT %0d before the trickle and %0d after it", chunk_waits_before, chunk_waits_after));
       if (chunk_waits_after != chunk_waits_before) begin
-        fail($sformatf("%0d bank cycles waited for a chunk with one chunk left and bank_in_ready due low",
+        fail($sformatf("%0d bank cycles waited for a chunk with two chunks left and bank_in_ready due low",
                        chunk_waits_after - chunk_waits_before));
       end
 
@@ -2469,6 +2480,383 @@
       drain();
       replay_finish("33 programs per bank", 8);
       check_counters();
+
+      // Bank readiness and bin reuse
+      test_ready_threshold();
+      test_bin_reuse();
+    endtask
+
+    // A hit on one of the records of a program
+    static function logic [159:0] program_hit(input int program_index);
+      return hit_for_index(program_records[program_index][random_below(program_records[program_index].size())]);
+    endfunction
+
+    // Offer hits on one port one at a time, each a gap after the last was taken, until the port holds
+    // one back. The rest are then queued behind it, and the hits that the port took are returned.
+    static task trickle_hits(input int port, input logic [159:0] hits[$], input int gap, output int taken);
+      longint taken_before;
+      int     waited;
+      taken_before = hit_order[port];
+      for (int i = 0; i < hits.size(); i++) begin
+        hit_queue[port].push_back(hits[i]);
+        waited = 0;
+        while ((hit_queue[port].size() > 0 || hit_valid[port]) && waited < 4 * gap) begin
+          @(posedge core_clk);
+          waited++;
+        end
+        if (waited >= 4 * gap) begin
+          for (int k = i + 1; k < hits.size(); k++) begin
+            hit_queue[port].push_back(hits[k]);
+          end
+          break;
+        end
+        wait_core(gap);
+      end
+      wait_core(8 * gap);
+      taken = int'(hit_order[port] - taken_before);
+    endtask
+
+    // Offer hits on one port, each a gap after the last was taken, so that none waits for another
+    static task spaced_hits(input int port, input logic [159:0] hits[$], input int gap);
+      for (int i = 0; i < hits.size(); i++) begin
+        hit_queue[port].push_back(hits[i]);
+        while (hit_queue[port].size() > 0 || hit_valid[port]) begin
+          @(posedge core_clk);
+        end
+        wait_core(gap - 1);
+      end
+    endtask
+
+    static function void queue_hits(input int port, input int program_index, input int count, inout logic [159:0] hits[$]);
+      for (int n = 0; n < count; n++) begin
+        hits.push_back(program_hit(program_index));
+      end
+    endfunction
+
+    // The last wave of a program in the log since a point, -1 if none
+    static function int find_wave(input int since, input int program_index);
+      int found;
+      found = -1;
+      for (int i = since; i < wave_log.size(); i++) begin
+        if (int'(wave_log[i].program_index) == program_index) begin
+          found = i;
+        end
+      end
+      return found;
+    endfunction
+
+    // Age of a wave less the cycles between the acceptance of its first and last ray
+    static function int age_offset(input int since, input int program_index, input int rays, input logic [1:0] reason,
+                                   input string step);
+      int w;
+      w = find_wave(since, program_index);
+      if (w < 0) begin
+        fail($sformatf("%s: program %04h launched no wave", step, program_index));
+        return 0;
+      end
+      if (wave_log[w].rays != rays || wave_log[w].reason != reason) begin
+        fail($sformatf("%s: program %04h launched %0d rays with reason %0d, expected %0d with reason %0d", step,
+                       program_index, wave_log[w].rays, wave_log[w].reason, rays, reason));
+      end
+      return wave_log[w].age - int'(wave_log[w].last_accept - wave_log[w].first_accept);
+    endfunction
+
+    static function void expect_no_reason(input int since, input logic [1:0] reason, input string step);
+      for (int i = since; i < wave_log.size(); i++) begin
+        if (wave_log[i].reason == reason) begin
+          fail($sformatf("%s: bank %0d launched program %04h (%0d rays) with reason %0d", step, wave_log[i].bank,
+                         wave_log[i].program_index, wave_log[i].rays, reason));
+        end
+      end
+    endfunction
+
+    // Bring one bank to 24 free chunks with launch_ready low. Ten full waves are launched: the
+    // first is read out whole, four beats into the launch FIFO and four into the output buffer,
+    // the next is in the reader and eight are queued, which stops the bin stage. Eight beats then
+    // leave the port, each letting the bank read one more row, so the second wave returns its
+    // chunks and eight waves of four chunks stay. Bins of 24 rays then hold three chunks each.
+    // Returns the hits that a lane holds for a bank that takes none.
+    static task fill_to_24_free(input int bank, input int port, output int lane_hits);
+      int           spread;
+      int           calibration;
+      longint       taken_before;
+      logic [159:0] hits[$];
+      reg_write(REG_CTRL, 32'd0);
+      reg_write(REG_WATERMARK, 32'd0);
+      set_sources(HITS_QUEUED, 100);
+      ready_budget = 0;
+      ready_pattern = READY_BUDGET;
+      hit_stall_limit = 20000;
+
+      note($sformatf("ten full waves of bank %0d wait with launch_ready low: one is read out, one is in the reader, eight are queued", bank));
+      spread = 0;
+      for (int n = 0; n < 10; n++) begin
+        queue_program_hits(bank_program(bank, 900 + n), 32, spread);
+      end
+      stop_hits(8000);
+      wait_core(200);
+
+      // With its launch queue full the bin stage waits, so the bank holds the eight entries of its
+      // credits and the lane holds the rest of what the port takes
+      note($sformatf("the full launch queue stops the bin stage: port %0d takes the bank's eight credits and what its lane holds", port));
+      hits.delete();
+      queue_hits(port, bank_program(bank, 910), 24, hits);
+      taken_before = hit_order[port];
+      foreach (hits[i]) begin
+        hit_queue[port].push_back(hits[i]);
+      end
+      wait_core(400);
+      calibration = int'(hit_order[port] - taken_before);
+      lane_hits = calibration - 8;
+      note($sformatf("port %0d took %0d hits, so a lane holds %0d hits for a bank that takes none", port, calibration, lane_hits));
+      if (hit_queue[port].size() == 0) begin
+        fail("a bank with eight waves queued took every hit offered");
+      end
+
+      note("eight beats leave the port: the second wave is read and returns its chunks, and bin 910 takes its 24 rays");
+      ready_budget = 8;
+      stop_hits(4000);
+      wait_core(200);
+      if (ready_budget != 0) begin
+        fail($sformatf("launch port held %0d of eight beats back", ready_budget));
+      end
+
+      note("23 more bins of 24 rays: 24 bins hold 72 chunks, eight waves hold 32, and 24 chunks are free");
+      for (int n = 911; n < 934; n++) begin
+        queue_program_hits(bank_program(bank, n), 24, spread);
+      end
+      stop_hits(8000);
+      wait_core(200);
+    endtask
+
+    // Let the waves go and check what the bank launched: ten full waves and no eviction, since
+    // bank_in_ready low alone must evict nothing while launched waves wait to be read
+    static task release_filled_bank(input int since, input string step);
+      int full_waves;
+      note("launch_ready high: the waiting waves leave and the bank takes the rest");
+      ready_pattern = READY_HIGH;
+      stop_hits(8000);
+      drain();
+      expect_no_reason(since, REASON_EVICT, $sformatf("%s, bank_in_ready low with waves waiting and WATERMARK 0", step));
+      full_waves = 0;
+      for (int i = since; i < wave_log.size(); i++) begin
+        if (wave_log[i].reason == REASON_FULL) begin
+          full_waves++;
+        end
+      end
+      if (full_waves != 10) begin
+        fail($sformatf("%s: %0d full waves, expected 10", step, full_waves));
+      end
+      reg_write(REG_WATERMARK, 32'd8);
+      hit_stall_limit = 3000;
+    endtask
+
+    // Offer chunk-starting entries one at a time into 24 free chunks, so that bank_in_ready has
+    // settled before each one is granted, then return one chunk
+    static task test_ready_threshold();
+      int           port;
+      int           since;
+      int           lane_hits;
+      int           taken;
+      longint       taken_before;
+      logic [159:0] hits[$];
+      port = 2;
+      load_table_banks(40, 900);
+      since = wave_log.size();
+      fill_to_24_free(1, port, lane_hits);
+
+      note("one chunk-starting ray at a time on port 2: the bank must take 22 and stop with two chunks free");
+      hits.delete();
+      for (int n = 910; n < 934; n++) begin
+        queue_hits(port, bank_program(1, n), 1, hits);
+      end
+      for (int n = 910; n < 926; n++) begin
+        queue_hits(port, bank_program(1, n), 1, hits);
+      end
+      trickle_hits(port, hits, 24, taken);
+      note($sformatf("port 2 took %0d hits, so the bank took %0d", taken, taken - lane_hits));
+      if (taken - lane_hits != 22) begin
+        fail($sformatf("bank took %0d chunk-starting entries from 24 free chunks, expected 22 (bank_in_ready low at two)",
+                       taken - lane_hits));
+      end
+
+      note("one beat leaves: one row of the next wave is read, two chunks stay free and nothing moves");
+      taken_before = hit_order[port];
+      ready_budget = 1;
+      wait_core(150);
+      if (hit_order[port] != taken_before) begin
+        fail($sformatf("port 2 took %0d hits while the bank had two free chunks", hit_order[port] - taken_before));
+      end
+      note("a second beat returns a chunk: with three free the bank takes entries again");
+      ready_budget = 1;
+      wait_core(150);
+      if (hit_order[port] == taken_before) begin
+        fail("port 2 took no hit after the bank had three free chunks");
+      end
+      release_filled_bank(since, "threshold step");
+
+      // The top sees bank_in_ready fall a few cycles late, and the two chunks kept back serve the
+      // entries that it granted in those cycles
+      note("bank 3 at 24 free chunks: 19 chunk-starting rays one at a time, then five back to back");
+      since = wave_log.size();
+      port = 1;
+      fill_to_24_free(3, port, lane_hits);
+      hits.delete();
+      for (int n = 910; n < 929; n++) begin
+        queue_hits(port, bank_program(3, n), 1, hits);
+      end
+      trickle_hits(port, hits, 24, taken);
+      if (taken != 19) begin
+        fail($sformatf("port 1 held back a chunk-starting hit with %0d free chunks", 24 - taken));
+      end
+      burst_into_last_chunks(port);
+      release_filled_bank(since, "burst step");
+    endtask
+
+    static task burst_into_last_chunks(input int port);
+      logic [31:0] waits_before;
+      logic [31:0] waits_after;
+      reg_read(REG_CNT_CHUNK_WAIT, waits_before);
+      for (int n = 929; n < 934; n++) begin
+        hit_queue[port].push_back(program_hit(int'(bank_program(3, n))));
+      end
+      for (int n = 910; n < 926; n++) begin
+        hit_queue[port].push_back(program_hit(int'(bank_program(3, n))));
+      end
+      wait_core(300);
+      reg_read(REG_CNT_CHUNK_WAIT, waits_after);
+      note($sformatf("five chunk-starting rays back to back into five free chunks: CNT_CHUNK_WAIT %0d before, %0d after",
+                     waits_before, waits_after));
+      if (waits_after != waits_before) begin
+        fail($sformatf("%0d bank cycles waited for a chunk although the burst had a free chunk for every entry",
+                       waits_after - waits_before));
+      end
+    endtask
+
+    // A miss that finds no free bin takes the launched bin one cycle later, so the age of its own
+    // wave counts one cycle less than that of a bin allocated from a free bin
+    static task test_bin_reuse();
+      int           bank;
+      int           port;
+      int           other;
+      int           since;
+      int           reference;
+      int           offset;
+      int           first;
+      int           victim;
+      logic [159:0] hits[$];
+      logic [159:0] single[$];
+      bank = 2;
+      port = 1;
+      other = 3;
+      reg_write(REG_CTRL, 32'd0);
+      reg_write(REG_WATERMARK, 32'd0);
+      set_sources(HITS_QUEUED, 100);
+      ready_pattern = READY_HIGH;
+      since = wave_log.size();
+
+      note("a bin allocated from a free bin: 32 rays, one every four cycles");
+      hits.delete();
+      queue_hits(port, bank_program(bank, 900), 32, hits);
+      spaced_hits(port, hits, 4);
+      wait_core(200);
+      reference = age_offset(since, int'(bank_program(bank, 900)), 32, REASON_FULL, "reference bin");
+      note($sformatf("reference: age less the span of acceptance is %0d", reference));
+
+      note("23 bins of one ray and one of 31 fill the bank's 24 bins");
+      hits.delete();
+      for (int n = 901; n < 924; n++) begin
+        queue_hits(port, bank_program(bank, n), 1, hits);
+      end
+      queue_hits(port, bank_program(bank, 924), 31, hits);
+      spaced_hits(port, hits, 4);
+      wait_core(100);
+
+      note("the 32nd ray of the full bin and a new program in the next cycle: the bin launches as the new program misses");
+      since = wave_log.size();
+      single.delete();
+      queue_hits(port, bank_program(bank, 924), 1, single);
+      queue_hits(other, bank_program(bank, 925), 1, single);
+      @(posedge core_clk);
+      #0.1;
+      first = int'(hit_order[other]);
+      hit_queue[port].push_back(single[0]);
+      @(posedge core_clk);
+      #0.1;
+      hit_queue[other].push_back(single[1]);
+      wait_core(4);
+      hits.delete();
+      queue_hits(other, bank_program(bank, 925), 31, hits);
+      spaced_hits(other, hits, 4);
+      wait_core(200);
+      void'(age_offset(since, int'(bank_program(bank, 924)), 32, REASON_FULL, "full bin"));
+      offset = age_offset(since, int'(bank_program(bank, 925)), 32, REASON_FULL, "new program");
+      if (find_wave(since, int'(bank_program(bank, 925))) >= 0) begin
+        int w;
+        w = find_wave(since, int'(bank_program(bank, 925)));
+        if (wave_log[w].first_accept != wave_log[find_wave(since, int'(bank_program(bank, 924)))].last_accept + 1) begin
+          fail("bench: the new program's first ray was not taken in the cycle after the full bin's last ray");
+        end
+      end
+      note($sformatf("new program after a launch: age less the span is %0d, expected %0d", offset, reference - 1));
+      if (offset != reference - 1) begin
+        fail($sformatf("a miss meeting a launch: the new bin's age counts %0d cycles more than a free bin's, expected -1",
+                       offset - reference));
+      end
+      expect_no_reason(since, REASON_MISS, "a miss meeting a launch");
+
+      note("one ray of a new program fills the freed bin, then a miss with no free bin evicts the oldest");
+      hits.delete();
+      queue_hits(port, bank_program(bank, 926), 1, hits);
+      spaced_hits(port, hits, 4);
+      wait_core(100);
+      since = wave_log.size();
+      hits.delete();
+      queue_hits(port, bank_program(bank, 927), 32, hits);
+      spaced_hits(port, hits, 4);
+      wait_core(200);
+      victim = find_wave(since, int'(bank_program(bank, 901)));
+      if (victim < 0 || wave_log[victim].reason != REASON_MISS || wave_log[victim].rays != 1) begin
+        fail("a miss with no free bin did not evict the oldest bin with reason 3");
+      end
+      offset = age_offset(since, int'(bank_program(bank, 927)), 32, REASON_FULL, "miss eviction");
+      note($sformatf("new program after an eviction: age less the span is %0d, expected %0d", offset, reference - 1));
+      if (offset != reference - 1) begin
+        fail($sformatf("a miss evicting the oldest bin: the new bin's age counts %0d cycles more than a free bin's, expected -1",
+                       offset - reference));
+      end
+      drain();
+
+      // Each miss finds the bin of the one before it just allocated, which the oldest search may
+      // still name, so it must wait for the search rather than evict that bin
+      note("24 bins of one ray, then eight new programs back to back: each miss evicts the oldest bin in turn");
+      reg_write(REG_CTRL, 32'd0);
+      hits.delete();
+      for (int n = 900; n < 924; n++) begin
+        queue_hits(port, bank_program(bank, n), 1, hits);
+      end
+      spaced_hits(port, hits, 4);
+      wait_core(100);
+      since = wave_log.size();
+      for (int n = 924; n < 932; n++) begin
+        hit_queue[port].push_back(program_hit(int'(bank_program(bank, n))));
+      end
+      stop_hits(1000);
+      wait_core(200);
+      if (wave_log.size() - since != 8) begin
+        fail($sformatf("eight misses with every bin taken launched %0d waves, expected 8", wave_log.size() - since));
+      end
+      for (int i = since; i < wave_log.size() && i < since + 8; i++) begin
+        int oldest;
+        oldest = int'(bank_program(bank, 900 + i - since));
+        if (int'(wave_log[i].program_index) != oldest || wave_log[i].reason != REASON_MISS || wave_log[i].rays != 1) begin
+          fail($sformatf("miss %0d of a burst evicted program %04h (%0d rays, reason %0d), expected the oldest bin, program %04h",
+                         i - since, wave_log[i].program_index, wave_log[i].rays, wave_log[i].reason, oldest));
+        end
+      end
+      drain();
+      reg_write(REG_WATERMARK, 32'd8);
+      check_counters();
     endtask
 
     // Read CNT_CONFLICTS once the ports are quiet
@@ -3221,6 +3609,9 @@
     end
 
     case (ready_pattern)
+      READY_BUDGET: begin
+        launch_ready = ready_budget > 0;
+      end
       READY_HIGH: begin
         launch_ready = 1'b1;
       end
@@ -3362,6 +3753,9 @@
         if (!in_reset || !closed) begin
           bench_steps::take_beat(launch_header, launch_data);
         end
+        if (ready_budget > 0) begin
+          ready_budget--;
+        end
       end
       launch_was_stalled = launch_valid && !launch_ready;
       stalled_header = launch_header;
--- a/tb/rsd_bank_tb.sv
+++ b/tb/rsd_bank_tb.sv
@@ -14,7 +14,7 @@
   // The launch decision follows a registered age compare and a registered candidate
   localparam int AGE_DECISION_CYCLES = 2;
   // Cycles that a miss with no free bin stays in the bin stage after the cycle of its eviction
-  localparam int MISS_HOLD_CYCLES = 0;
+  localparam int MISS_HOLD_CYCLES = 1;
 
   // Take patterns of the launch side
   localparam int TAKE_HOLD   = 0;
@@ -548,7 +548,7 @@
     endfunction
 
     static task expect_ready(input int free, input string step);
-      if (bank_in_ready != (free > 1)) begin
+      if (bank_in_ready != (free > 2)) begin
         fail($sformatf("%s: bank_in_ready %0b with %0d free chunks", step, bank_in_ready, free));
       end
     endtask
@@ -591,22 +591,23 @@
       free = free_chunks(32, counts);
       note($sformatf("%0d chunks free", free));
       expect_ready(free, "24 bins of 24 rays");
-      for (int bin = 0; bin < BINS - 1; bin++) begin
+      for (int bin = 0; bin < BINS - 2; bin++) begin
         send_rays(program_number(6, bin), 1);
         counts[bin]++;
         settle();
         free = free_chunks(32, counts);
         expect_ready(free, $sformatf("bin %0d given its fourth chunk", bin));
       end
-      if (free != 1) begin
-        fail($sformatf("bench: %0d chunks free where one is planned", free));
+      if (free != 2) begin
+        fail($sformatf("bench: %0d chunks free where two are planned", free));
       end
 
-      // Two entries that the top granted before it saw bank_in_ready fall: the first takes the last
-      // chunk, the second is a miss that needs one and waits
-      note("two late entries: one takes the last chunk, a miss waits for one");
+      // Three entries that the top granted before it saw bank_in_ready fall: two take the last two
+      // chunks, the third is a miss that needs one and waits
+      note("three late entries: two take the last chunks, a miss waits for one");
       waits_before = chunk_wait_cycles;
       miss_program = program_number(7, 0);
+      send_rays(program_number(6, BINS - 2), 1, 1'b1);
       send_rays(program_number(6, BINS - 1), 1, 1'b1);
       send_rays(miss_program, 1, 1'b1);
       wait_cycles(60);
@@ -1128,7 +1129,7 @@
           credits = CREDITS;
         end
       end
-      // bank_in_ready high means two free chunks or more, so no entry waits for one
+      // bank_in_ready high means three free chunks or more, so no entry waits for one
       if (evt_chunk_wait) begin
         chunk_wait_cycles++;
         if (ready_history == 3'b111) begin
