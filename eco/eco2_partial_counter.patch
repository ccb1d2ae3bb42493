ECO 2, partial-wave counter: top-level RTL

Register CNT_PARTIAL at 0x04C, read only: an 8-bit count of the waves of fewer than 32 rays whose
last beat is taken at the launch port, stopping at 255, cleared by the core reset. Third patch of
the series, applied after the two patches of ECO 1.

--- a/rtl/exuma_rsd.sv
+++ b/rtl/exuma_rsd.sv
@@ -63,6 +63,7 @@
   logic [2:0]   launched_rays;
   logic         launched_last;
   logic [1:0]   launched_reason;
+  logic         launched_partial;
 
   // Launch chain, bank 0 to bank 2 and bank 1 to bank 3 across V
   logic         chain_0_valid;
@@ -314,22 +315,23 @@
   );
 
   rsd_launch_fifo u_launch_fifo (
-    .core_clk        (core_clk),
-    .core_rst        (core_rst),
-    .rst             (rst),
-    .scan_en         (scan_en),
-    .beat_arriving   (beat_arriving),
-    .chain_header    (fifo_in_header),
-    .chain_data      (fifo_in_data),
-    .launch_ready    (launch_ready),
-    .launch_valid    (launch_valid),
-    .launch_header   (launch_header),
-    .launch_data     (launch_data),
-    .fifo_held       (fifo_held),
-    .launched        (launched),
-    .launched_rays   (launched_rays),
-    .launched_last   (launched_last),
-    .launched_reason (launched_reason)
+    .core_clk         (core_clk),
+    .core_rst         (core_rst),
+    .rst              (rst),
+    .scan_en          (scan_en),
+    .beat_arriving    (beat_arriving),
+    .chain_header     (fifo_in_header),
+    .chain_data       (fifo_in_data),
+    .launch_ready     (launch_ready),
+    .launch_valid     (launch_valid),
+    .launch_header    (launch_header),
+    .launch_data      (launch_data),
+    .fifo_held        (fifo_held),
+    .launched         (launched),
+    .launched_rays    (launched_rays),
+    .launched_last    (launched_last),
+    .launched_reason  (launched_reason),
+    .launched_partial (launched_partial)
   );
 
   // AHB-Lite slave and register block. The fabric side watches core_rst rather than the local reset,
@@ -382,6 +384,7 @@
     .launched_rays        (launched_rays),
     .launched_last        (launched_last),
     .launched_reason      (launched_reason),
+    .launched_partial     (launched_partial),
     .cfg_age_enable       (cfg_age_enable),
     .cfg_table_base       (cfg_table_base),
     .cfg_age_limit        (cfg_age_limit),
--- a/rtl/rsd_ahb.sv
+++ b/rtl/rsd_ahb.sv
@@ -55,7 +55,7 @@
     logic [4:0] word;
     logic       mapped;
     word = address[6:2];
-    mapped = (address[11:7] == 5'd0) & ((word <= 5'd4) | ((word >= 5'd8) & (word <= 5'd18)));
+    mapped = (address[11:7] == 5'd0) & ((word <= 5'd4) | ((word >= 5'd8) & (word <= 5'd19)));
     return (size == 3'b010) & (address[1:0] == 2'b00) & mapped;
   endfunction
 
--- a/rtl/rsd_launch_fifo.sv
+++ b/rtl/rsd_launch_fifo.sv
@@ -16,7 +16,8 @@
   output logic          launched,
   output logic [2:0]    launched_rays,
   output logic          launched_last,
-  output logic [1:0]    launched_reason
+  output logic [1:0]    launched_reason,
+  output logic          launched_partial
 );
 
   // Two beat registers at the port and a store of two beats behind them
@@ -173,11 +174,13 @@
                      + {2'd0, header_b[47]} + {2'd0, header_b[48]};
       launched_last <= header_b[44:42] == rays_minus_one_b[4:2];
       launched_reason <= header_b[23:22];
+      launched_partial <= ~header_b[21];
     end else begin
       launched_rays <= {2'd0, header_a[45]} + {2'd0, header_a[46]}
                      + {2'd0, header_a[47]} + {2'd0, header_a[48]};
       launched_last <= header_a[44:42] == rays_minus_one_a[4:2];
       launched_reason <= header_a[23:22];
+      launched_partial <= ~header_a[21];
     end
   end
 
--- a/rtl/rsd_regs.sv
+++ b/rtl/rsd_regs.sv
@@ -22,6 +22,7 @@
   input  logic [2:0]  launched_rays,
   input  logic        launched_last,
   input  logic [1:0]  launched_reason,
+  input  logic        launched_partial,
   output logic        cfg_age_enable,
   output logic [31:0] cfg_table_base,
   output logic [14:0] cfg_age_limit,
@@ -43,6 +44,7 @@
   logic [3:0]  chunk_wait_event;
   logic [2:0]  increment [COUNTERS];
   logic [31:0] count [COUNTERS];
+  logic [7:0]  partial_count;
   logic [31:0] register_value;
   logic        base_clk;
   logic        read_clk;
@@ -173,6 +175,16 @@
     );
   end
 
+  // Count the waves of fewer than 32 rays, up to 255. CNT_PARTIAL is read only, so it takes no
+  // write, and its flops are clocked without a gate of their own.
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      partial_count <= 8'd0;
+    end else if (launched & launched_last & launched_partial & (partial_count != 8'hFF)) begin
+      partial_count <= partial_count + 8'd1;
+    end
+  end
+
   // Read the register at the cycle of the request
   always_comb begin
     register_value = '0;
@@ -182,6 +194,7 @@
       5'd2: register_value = {17'd0, cfg_age_limit};
       5'd3: register_value = {25'd0, cfg_watermark};
       5'd4: register_value = {31'd0, range_error};
+      5'd19: register_value = {24'd0, partial_count};
       default: begin
         for (int k = 0; k < COUNTERS; k++) begin
           if (request_index == 5'(8 + k)) begin
