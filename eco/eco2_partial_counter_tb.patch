ECO 2, partial-wave counter: testbench

Models CNT_PARTIAL in the register checks, counts mixed full and partial waves and more than 255
partial waves in the waves run, and reads the count in the first fabric cycle after each reset and
after a core reset in mid-count in the resets runs. Last patch of the series.

--- a/tb/exuma_rsd_tb.sv
+++ b/tb/exuma_rsd_tb.sv
@@ -748,6 +748,9 @@
       if (core_rst_n) begin
         count_event(CNT_WAVES, 1);
         count_event(CNT_WAVES_FULL + int'(wave_reason), 1);
+        if (wave_ray_count < 32) begin
+          count_event(CNT_PARTIAL, 1);
+        end
       end
       wave_log.push_back('{wave_bank, wave_program, wave_ray_count, wave_reason, wave_age, wave_earliest_accept,
                            wave_latest_accept});
@@ -896,7 +899,7 @@
         if (op.data[0]) begin
           status_known = 1'b0;
         end
-      end else begin
+      end else if (op.address != REG_CNT_PARTIAL) begin
         counter_known[counter_number(op.address)] = 1'b0;
       end
     endfunction
@@ -916,7 +919,7 @@
           status_clear_start = events_at(CNT_RANGE, result.start_cycle - COUNTER_LAG);
           status_clear_end = events_at(CNT_RANGE, result.end_cycle);
         end
-      end else begin
+      end else if (op.address != REG_CNT_PARTIAL) begin
         int k;
         k = counter_number(op.address);
         counter_known[k] = 1'b1;
@@ -966,6 +969,18 @@
         if (!counter_known[k]) begin
           return;
         end
+
+        // The partial-wave count starts at its reset, takes no write and stops at its top value
+        if (k == CNT_PARTIAL) begin
+          low = events_at(k, result.start_cycle - COUNTER_LAG) - counter_origin_max[k];
+          high = events_at(k, result.end_cycle) - counter_origin_min[k];
+          low = low < 0 ? 0 : low > PARTIAL_LIMIT ? PARTIAL_LIMIT : low;
+          high = high > PARTIAL_LIMIT ? PARTIAL_LIMIT : high;
+          if (longint'(value) < low || longint'(value) > high) begin
+            fail($sformatf("CNT_PARTIAL read %0d, expected %0d%s", value, low, low == high ? "" : $sformatf(" to %0d", high)));
+          end
+          return;
+        end
         if (k == CNT_CONFLICTS || k == CNT_CHUNK_WAIT) begin
           if (free_counters_quiet && value != counter_written[k]) begin
             fail($sformatf("%s read %0d with no traffic, expected %0d", register_name(op.address), value, counter_written[k]));
@@ -1163,7 +1178,7 @@
       for (int a = 0; a <= int'(REG_STATUS); a += 4) begin
         ahb_ops.push_back(plain_op(1'b0, 12'(a), '0));
       end
-      for (int a = int'(REG_CNT_HITS); a <= int'(REG_CNT_CHUNK_WAIT); a += 4) begin
+      for (int a = int'(REG_CNT_HITS); a <= int'(REG_CNT_PARTIAL); a += 4) begin
         ahb_ops.push_back(plain_op(1'b0, 12'(a), '0));
       end
       ahb_run();
@@ -1747,7 +1762,7 @@
       ahb_claim();
       for (int round = 0; round < 3; round++) begin
         ahb_ops.delete();
-        for (int a = 0; a <= int'(REG_CNT_CHUNK_WAIT); a += 4) begin
+        for (int a = 0; a <= int'(REG_CNT_PARTIAL); a += 4) begin
           logic [31:0] data;
           if (a == 'h14 || a == 'h18 || a == 'h1C) begin
             continue;
@@ -1765,7 +1780,7 @@
           continue;
         end
         ahb_ops.delete();
-        for (int a = 0; a <= int'(REG_CNT_CHUNK_WAIT); a += 12) begin
+        for (int a = 0; a <= int'(REG_CNT_PARTIAL); a += 12) begin
           ahb_op_t op;
           op = plain_op(chance(50), 12'(a), random32());
           op.size = 3'(size);
@@ -1777,7 +1792,7 @@
       ahb_ops.delete();
       for (int a = 0; a < 24; a++) begin
         logic [11:0] address;
-        address = 12'(4 * random_below(19) + random_range(1, 3));
+        address = 12'(4 * random_below(20) + random_range(1, 3));
         ahb_ops.push_back(plain_op(chance(50), address, random32()));
         ahb_ops.push_back(plain_op(1'b0, address & 12'hFFC, '0));
       end
@@ -1786,7 +1801,7 @@
       end
       ahb_run();
       ahb_ops.delete();
-      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
+      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h07C, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
       for (int i = 0; i < 10; i++) begin
         ahb_ops.push_back(plain_op(chance(50), unmapped[i], random32()));
       end
@@ -1819,7 +1834,7 @@
         ahb_ops.delete();
         for (int i = 0; i < 30; i++) begin
           ahb_op_t op;
-          op = plain_op(chance(50), 12'(4 * random_below(19)), random32());
+          op = plain_op(chance(50), 12'(4 * random_below(20)), random32());
           if (chance(15)) begin
             op.size = 3'(random32());
           end
@@ -2859,6 +2874,204 @@
       check_counters();
     endtask
 
+    // Launch a number of partial waves of one to three rays, up to 32 programs a round, each round aged out
+    static task launch_partial_waves(input int count, input string step);
+      int port;
+      int since;
+      int left;
+      since = wave_log.size();
+      left = count;
+      port = 0;
+      while (left > 0) begin
+        for (int n = 0; n < 8 && left > 0; n++) begin
+          for (int b = 0; b < 4 && left > 0; b++) begin
+            queue_program_hits(bank_programs[b][n], random_range(1, 3), port);
+            left--;
+          end
+        end
+        stop_hits(4000);
+        wait_launched(2000);
+      end
+      if (wave_log.size() - since != count) begin
+        fail($sformatf("bench: %s launched %0d waves, meant %0d", step, wave_log.size() - since, count));
+      end
+    endtask
+
+    static task expect_partial(input logic [31:0] expected, input string step);
+      logic [31:0] value;
+      wait_core(COUNTER_LAG + 8);
+      reg_read(REG_CNT_PARTIAL, value);
+      note($sformatf("%s: CNT_PARTIAL %0d, expected %0d", step, value, expected));
+      if (value != expected) begin
+        fail($sformatf("%s: CNT_PARTIAL reads %0d, expected %0d", step, value, expected));
+      end
+    endtask
+
+    // The partial waves counted since the last core reset, as the register holds them
+    static function logic [31:0] partial_since_reset();
+      longint count;
+      count = event_total[CNT_PARTIAL] - counter_origin_min[CNT_PARTIAL];
+      return 32'(count > PARTIAL_LIMIT ? PARTIAL_LIMIT : count);
+    endfunction
+
+    // Count full and partial waves of known sizes, then more than 255 partial waves
+    static task test_partial_count();
+      int sizes[6];
+      int port;
+      int since;
+      int partial;
+      sizes = '{1, 4, 5, 17, 28, 31};
+      load_table_file();
+      reg_write(REG_CTRL, 32'd1);
+      reg_write(REG_AGE_LIMIT, 32'd400);
+      set_sources(HITS_QUEUED, 100);
+      ready_pattern = READY_HIGH;
+      expect_partial(32'd0, "after the first reset");
+
+      note("two full waves and six partial waves of 1 to 31 rays in each bank");
+      since = wave_log.size();
+      port = 0;
+      for (int n = 0; n < 8; n++) begin
+        for (int b = 0; b < 4; b++) begin
+          queue_program_hits(bank_programs[b][n], n < 2 ? 32 : sizes[n - 2], port);
+        end
+      end
+      stop_hits(4000);
+      wait_launched(2000);
+      partial = 0;
+      for (int i = since; i < wave_log.size(); i++) begin
+        if (wave_log[i].rays < 32) begin
+          partial++;
+        end
+      end
+      if (wave_log.size() - since != 32 || partial != 24) begin
+        fail($sformatf("bench: the mixed step launched %0d waves, %0d of them partial, meant 32 and 24",
+                       wave_log.size() - since, partial));
+      end
+      expect_partial(32'd24, "8 full and 24 partial waves");
+
+      note("230 more partial waves");
+      reg_write(REG_AGE_LIMIT, 32'd200);
+      launch_partial_waves(230, "230 partial waves");
+      expect_partial(32'd254, "254 partial waves");
+      launch_partial_waves(1, "one partial wave");
+      expect_partial(32'd255, "255 partial waves");
+      note("nine more partial waves and two full ones: CNT_PARTIAL stays at 255");
+      launch_partial_waves(9, "nine partial waves");
+      port = 0;
+      queue_program_hits(bank_programs[1][0], 32, port);
+      queue_program_hits(bank_programs[2][0], 32, port);
+      stop_hits(4000);
+      wait_launched(2000);
+      expect_partial(32'd255, "264 partial waves");
+      note("a write to CNT_PARTIAL is answered OKAY and ignored");
+      reg_write(REG_CNT_PARTIAL, 32'h0000_0012);
+      expect_partial(32'd255, "after a write of 18");
+      reg_write(REG_AGE_LIMIT, 32'h0000_0400);
+    endtask
+
+    // Release a core reset just after a fabric edge and read a register in the first full fabric cycle
+    static task core_reset_with_first_read(input real length_ns, input logic [11:0] address, output int status);
+      ahb_claim();
+      step_off_edges();
+      core_reset_pin(1'b0);
+      #(length_ns);
+      @(negedge fabric_clk);
+      #(0.05 + 0.001 * real'(random_below(900)));
+      step_off_edges();
+      core_reset_pin(1'b1);
+      @(posedge fabric_clk);
+      ahb_ops.delete();
+      ahb_ops.push_back(plain_op(1'b0, address, '0));
+      ahb_run();
+      status = ahb_results[0].status;
+      if (ahb_results[0].start_ns - core_rise_times[core_rise_times.size() - 1] > 2.0 * FABRIC_PERIOD_NS) begin
+        fail("bench: the first access after the core reset was not in the first fabric cycle");
+      end
+      ahb_release();
+    endtask
+
+    // CNT_PARTIAL across resets: cleared by a core reset, kept by a fabric reset, read first after each
+    static task test_partial_resets();
+      int          status;
+      logic [31:0] value;
+      load_table_file();
+      set_sources(HITS_QUEUED, 100);
+      ready_pattern = READY_HIGH;
+
+      note("core reset alone at its minimum length, CNT_PARTIAL read in the first fabric cycle after it");
+      core_reset_with_first_read(min_reset_ns, REG_CNT_PARTIAL, status);
+      if (status != AHB_ERROR) begin
+        fail("a read of CNT_PARTIAL in the first fabric cycle after a core reset was not answered ERROR");
+      end
+      access_until_okay(40);
+      expect_partial(32'd0, "after a core reset");
+
+      note("five partial waves, then a fabric reset alone with CNT_PARTIAL read in its first cycle");
+      reg_write(REG_AGE_LIMIT, 32'd200);
+      launch_partial_waves(5, "five partial waves");
+      expect_partial(32'd5, "five partial waves");
+      fabric_reset_with_first_access(min_reset_ns, plain_op(1'b0, REG_CNT_PARTIAL, '0));
+      note($sformatf("first read after the fabric reset: status %0d, CNT_PARTIAL %0d", ahb_results[0].status, ahb_results[0].rdata));
+      if (ahb_results[0].status != AHB_OKAY || ahb_results[0].rdata != 32'd5) begin
+        fail($sformatf("CNT_PARTIAL read in the first cycle after a fabric reset gave status %0d and %0d, expected OKAY and 5",
+                       ahb_results[0].status, ahb_results[0].rdata));
+      end
+
+      note("core reset alone in mid-count, while partial waves launch");
+      reg_write(REG_AGE_LIMIT, 32'd24);
+      for (int round = 0; round < 24; round++) begin
+        int port;
+        port = round % 4;
+        for (int n = 0; n < 8; n++) begin
+          for (int b = 0; b < 4; b++) begin
+            queue_program_hits(bank_programs[b][n], 1, port);
+          end
+        end
+      end
+      wait_core(150);
+      reg_read(REG_CNT_PARTIAL, value);
+      note($sformatf("CNT_PARTIAL %0d before the reset", value));
+      if (value <= 5) begin
+        fail($sformatf("bench: CNT_PARTIAL reads %0d, so no partial wave launched before the mid-count reset", value));
+      end
+      core_reset_with_first_read(60.0, REG_CNT_PARTIAL, status);
+      if (status != AHB_ERROR) begin
+        fail("a read of CNT_PARTIAL in the first fabric cycle after a core reset in mid-count was not answered ERROR");
+      end
+      access_until_okay(40);
+      stop_hits(8000);
+      drain();
+      if (partial_since_reset() == 0) begin
+        fail("bench: no partial wave launched after the mid-count reset");
+      end
+      expect_partial(partial_since_reset(), "waves since the mid-count reset");
+
+      note("both resets together at their minimum length, CNT_PARTIAL read in the first cycle after them");
+      ahb_claim();
+      step_off_edges();
+      core_reset_pin(1'b0);
+      fabric_reset_pin(1'b0);
+      #(min_reset_ns);
+      @(negedge fabric_clk);
+      #(0.05 + 0.001 * real'(random_below(900)));
+      step_off_edges();
+      core_reset_pin(1'b1);
+      #0.011;
+      step_off_edges();
+      fabric_reset_pin(1'b1);
+      @(posedge fabric_clk);
+      ahb_ops.delete();
+      ahb_ops.push_back(plain_op(1'b0, REG_CNT_PARTIAL, '0));
+      ahb_run();
+      ahb_release();
+      if (ahb_results[0].status != AHB_ERROR) begin
+        fail("a read of CNT_PARTIAL in the first fabric cycle after both resets was not answered ERROR");
+      end
+      access_until_okay(40);
+      expect_partial(32'd0, "after both resets");
+    endtask
+
     // Read CNT_CONFLICTS once the ports are quiet
     static task expect_conflicts(input logic [31:0] expected, input string step);
       logic [31:0] conflicts;
@@ -3174,12 +3387,13 @@
       join
     endtask
 
-    // A read of a configuration register or a write of WATERMARK
+    // A read of a configuration register or of CNT_PARTIAL, or a write of WATERMARK
     static function ahb_op_t first_access_op();
-      if (chance(50)) begin
-        return plain_op(1'b1, REG_WATERMARK, 32'(random_range(4, 16)));
-      end
-      return plain_op(1'b0, 12'(4 * random_below(4)), '0);
+      case (random_below(3))
+        0: return plain_op(1'b1, REG_WATERMARK, 32'(random_range(4, 16)));
+        1: return plain_op(1'b0, REG_CNT_PARTIAL, '0);
+        default: return plain_op(1'b0, 12'(4 * random_below(4)), '0);
+      endcase
     endfunction
 
     // Release the fabric reset and start an access in the first full cycle after it, as a master leaving reset would
@@ -3980,6 +4194,7 @@
       end
       "waves": begin
         watchdog_ns = 40000.0;
+        bench_steps::test_partial_count();
         bench_steps::test_waves();
       end
       "bins": begin
@@ -3992,6 +4207,7 @@
       "resets": begin
         watchdog_ns = 40000.0;
         bench_steps::test_resets();
+        bench_steps::test_partial_resets();
       end
       "reset_sweep": begin
         watchdog_ns = 60000.0;
--- a/tb/rsd_tb_pkg.sv
+++ b/tb/rsd_tb_pkg.sv
@@ -19,9 +19,10 @@
   localparam logic [11:0] REG_CNT_FILLS       = 12'h040;
   localparam logic [11:0] REG_CNT_CONFLICTS   = 12'h044;
   localparam logic [11:0] REG_CNT_CHUNK_WAIT  = 12'h048;
+  localparam logic [11:0] REG_CNT_PARTIAL     = 12'h04C;
 
   // Counter numbers, in address order from CNT_HITS
-  localparam int COUNTERS         = 11;
+  localparam int COUNTERS         = 12;
   localparam int CNT_HITS         = 0;
   localparam int CNT_RAYS         = 1;
   localparam int CNT_WAVES        = 2;
@@ -33,6 +34,10 @@
   localparam int CNT_FILLS        = 8;
   localparam int CNT_CONFLICTS    = 9;
   localparam int CNT_CHUNK_WAIT   = 10;
+  localparam int CNT_PARTIAL      = 11;
+
+  // CNT_PARTIAL is eight bits and stops at its top value
+  localparam int PARTIAL_LIMIT    = 255;
 
   // Wave reasons
   localparam logic [1:0] REASON_FULL  = 2'd0;
@@ -156,7 +161,7 @@
     if (address <= REG_STATUS) begin
       return 1'b1;
     end
-    return address >= REG_CNT_HITS && address <= REG_CNT_CHUNK_WAIT;
+    return address >= REG_CNT_HITS && address <= REG_CNT_PARTIAL;
   endfunction
 
   function automatic bit access_legal(input logic [11:0] address, input logic [2:0] size);
@@ -170,6 +175,7 @@
       REG_AGE_LIMIT:  return 32'h0000_7FFF;
       REG_WATERMARK:  return 32'h0000_007F;
       REG_STATUS:     return 32'h0000_0001;
+      REG_CNT_PARTIAL: return 32'h0000_00FF;
       default:        return 32'hFFFF_FFFF;
     endcase
   endfunction
@@ -184,7 +190,7 @@
   endfunction
 
   function automatic bit is_counter(input logic [11:0] address);
-    return address >= REG_CNT_HITS && address <= REG_CNT_CHUNK_WAIT && address[1:0] == 2'b00;
+    return address >= REG_CNT_HITS && address <= REG_CNT_PARTIAL && address[1:0] == 2'b00;
   endfunction
 
   function automatic int counter_number(input logic [11:0] address);
@@ -213,6 +219,7 @@
       REG_CNT_FILLS:       return "CNT_FILLS";
       REG_CNT_CONFLICTS:   return "CNT_CONFLICTS";
       REG_CNT_CHUNK_WAIT:  return "CNT_CHUNK_WAIT";
+      REG_CNT_PARTIAL:     return "CNT_PARTIAL";
       default:             return $sformatf("0x%03h", address);
     endcase
   endfunction
