ECO 1, bin loop: sort bank RTL

bank_in_ready falls at two free chunks instead of one, and a miss that finds no free bin
allocates the launched bin one cycle later. First patch of the series, applied with patch -p1
from the root of a copy of the repository (see eco/README).

--- a/rtl/rsd_bank_bins.sv
+++ b/rtl/rsd_bank_bins.sv
@@ -91,6 +91,7 @@
   logic [6:0]             hit_chunk;
   logic                   needs_chunk;
   logic                   stage_ready;
+  logic                   miss_try;
   logic                   miss_ready;
   logic [BINS-1:0]        hit_update;
   logic [BINS-1:0]        allocate;
@@ -109,8 +110,6 @@
   logic                   evict_wanted;
   logic                   background_ok;
   logic                   background_go;
-  logic                   background_reused;
-  logic [BINS-1:0]        target_onehot;
   logic                   miss_evicts;
   logic                   miss_waits;
   logic                   miss_launch;
@@ -232,29 +231,29 @@
   assign evict_wanted = (binned_now > binned_ceiling) | (~bank_ready & ~waves_waiting);
   assign background_ok = (candidate_kind != KIND_OLDEST) & candidate_ready & launch_room;
 
-  // Choose the bin a miss takes: a free bin, else the bin launched in this cycle, else the
-  // oldest. A miss waits while no candidate is ready.
+  // Allocate a miss only into a free bin. A miss that finds none launches the bin that launches in
+  // this cycle, or else the oldest, and takes it in the next cycle, when it is free. A miss waits
+  // while no candidate is ready.
   assign free_onehot = {BINS{free_valid}} & (BINS'(1) << free_index);
   assign miss_evicts = ~free_valid & ~background_ok;
   assign miss_waits = miss_evicts & ~((candidate_kind == KIND_OLDEST) & candidate_ready);
-  assign target_onehot = free_valid ? free_onehot : candidate_onehot;
 
   // Accept the entry when the write queue of its macro has room. While the launch queue is
   // full, the bin stage and every launch wait, so no wave is lost, and the reader frees a place
   // with each wave it loads.
   assign needs_chunk = ~hit | hit_boundary;
   assign stage_ready = entry_valid & launch_room;
-  assign miss_ready = stage_ready & write_room[0] & staged_valid & ~miss_waits;
+  assign miss_try = stage_ready & write_room[0] & staged_valid & ~miss_waits;
+  assign miss_ready = miss_try & free_valid;
   assign accept = hit ? (stage_ready & hit_room & (staged_valid | ~hit_boundary)) : miss_ready;
   assign chunk_take = accept & needs_chunk;
   assign hit_update = match & {BINS{stage_ready}} & slot_room & ({BINS{staged_valid}} | ~at_boundary);
-  assign allocate = {BINS{miss_ready & ~hit}} & target_onehot;
+  assign allocate = {BINS{miss_ready & ~hit}} & free_onehot;
 
   // Decide the launch of this cycle, one at most
   assign hit_background = |(match & candidate_onehot);
-  assign miss_launch = miss_ready & ~hit & miss_evicts;
+  assign miss_launch = miss_try & ~hit & miss_evicts;
   assign background_go = background_ok & ~(accept & hit_background);
-  assign background_reused = miss_ready & ~hit & ~free_valid;
   assign launch_valid = miss_launch | background_go;
   assign launched = {BINS{launch_valid}} & candidate_onehot;
   assign bin_valid_next = (bin_valid & ~launched) | allocate;
@@ -402,11 +401,11 @@
   );
 
   // Reserve the next free bin. The reserved bin is left out of the search, so an allocation
-  // never meets a stale choice. A bin launched in this cycle and not reused is taken directly
-  // when the search finds nothing, so that it is free in the next cycle as well.
+  // never meets a stale choice. A bin launched in this cycle is taken directly when the search
+  // finds nothing, so that a miss waiting for it allocates it in the next cycle.
   assign free_candidates = ~bin_valid & ~free_onehot;
-  assign free_consumed = miss_ready & ~hit & free_valid;
-  assign launched_free = background_go & ~background_reused;
+  assign free_consumed = miss_ready & ~hit;
+  assign launched_free = launch_valid;
 
   rsd_bank_first_set #(
     .WIDTH (BINS)
--- a/rtl/rsd_bank_chunks.sv
+++ b/rtl/rsd_bank_chunks.sv
@@ -57,8 +57,8 @@
 
   // Count free chunks, the staged one included
   assign free_kept = free_count + 8'(release_valid);
-  assign ready_if_kept = (free_kept > 8'd1);
-  assign ready_if_taken = (free_kept > 8'd2);
+  assign ready_if_kept = (free_kept > 8'd2);
+  assign ready_if_taken = (free_kept > 8'd3);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -68,7 +68,7 @@
     end
   end
 
-  // Drop ready at one free chunk, and from the first cycle of a reset
+  // Drop ready at two free chunks, and from the first cycle of a reset
   always_ff @(posedge clk) begin
     if (rst_port | rst) begin
       bank_in_ready <= 1'b0;
