// Sort bank bin stage

module rsd_bank_bins #(
  parameter int BINS = 24,
  parameter int INDEX_WIDTH = $clog2(BINS)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         age_enable,
  input  logic [14:0]  age_limit,
  input  logic [6:0]   watermark,
  input  logic         entry_valid,
  input  logic [15:0]  entry_program,
  input  logic         next_load,
  input  logic         next_at_pins,
  input  logic [15:0]  next_program,
  input  logic [15:0]  pin_program,
  output logic         accept,
  input  logic         staged_valid,
  input  logic [6:0]   staged_chunk,
  output logic         chunk_take,
  input  logic         bank_ready,
  input  logic [3:0]   write_room,
  output logic [1:0]   write_macro,
  output logic [7:0]   write_row,
  input  logic         launch_room,
  input  logic         waves_waiting,
  output logic         launch_valid,
  output logic [66:0]  launch_record,
  output logic         evt_chunk_wait
);

  // The fullest-bin search registers every three levels, and the candidate register adds one
  // cycle, so a bin settles at the age that the search takes to see it
  localparam int FULLEST_LEVELS = 3;
  localparam int SETTLED_AGE = (INDEX_WIDTH + FULLEST_LEVELS - 1) / FULLEST_LEVELS + 1;

  // Bin records. A full bin keeps its 32 rays until it launches in the next cycle.
  logic [BINS-1:0]        bin_valid;
  logic [BINS-1:0]        bin_full;
  logic [15:0]            bin_tag [BINS];
  logic [4:0]             bin_count [BINS];
  logic [27:0]            bin_chunks [BINS];
  logic [14:0]            bin_age [BINS];
  logic [BINS-1:0]        bin_aged;
  logic [BINS-1:0]        bin_settled;
  logic [BINS-1:0]        bin_settling;
  logic [BINS*5-1:0]      count_keys;
  logic [BINS-1:0]        age_saturating;

  // Precomputed state
  logic                   free_valid;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   fullest_found;
  logic [INDEX_WIDTH-1:0] fullest_index;
  logic [INDEX_WIDTH-1:0] oldest_index;
  logic [INDEX_WIDTH-1:0] oldest_other_index;
  logic [7:0]             binned;
  logic [2:0]             launched_chunks;
  logic [7:0]             binned_now;
  logic                   full_pending;
  logic [INDEX_WIDTH-1:0] full_index;
  logic                   full_pending_next;
  logic [INDEX_WIDTH-1:0] full_index_next;
  logic [INDEX_WIDTH-1:0] candidate;
  logic [1:0]             candidate_kind;
  logic [14:0]            age_threshold;
  logic                   age_limit_small;
  logic [7:0]             binned_ceiling;

  // Bin stage terms
  logic [BINS-1:0]        match;
  logic [BINS-1:0]        match_held;
  logic [BINS-1:0]        match_ahead;
  logic [BINS-1:0]        match_next;
  logic                   same_program;
  logic                   from_pins;
  logic [BINS-1:0]        pin_equal;
  logic                   entry_equal;
  logic [BINS-1:0]        allocated_last;
  logic [BINS-1:0]        at_boundary;
  logic [BINS-1:0]        at_last;
  logic [BINS-1:0]        slot_room;
  logic [6:0]             current_chunk [BINS];
  logic                   hit;
  logic                   hit_boundary;
  logic                   hit_last;
  logic                   hit_room;
  logic [INDEX_WIDTH-1:0] hit_index;
  logic                   hit_background;
  logic [4:0]             hit_slot;
  logic [6:0]             hit_chunk;
  logic                   needs_chunk;
  logic                   stage_ready;
  logic                   miss_ready;
  logic [BINS-1:0]        hit_update;
  logic [BINS-1:0]        allocate;
  logic [BINS-1:0]        launched;
  logic [BINS-1:0]        bin_valid_next;
  logic [BINS-1:0]        bin_full_next;

  // Launch terms
  logic                   aged_any;
  logic [INDEX_WIDTH-1:0] aged_index;
  logic                   aged_other_any;
  logic [INDEX_WIDTH-1:0] aged_other_index;
  logic [BINS-1:0]        candidate_onehot;
  logic                   candidate_live;
  logic [BINS-1:0]        fullest_onehot;
  logic                   fullest_settled;
  logic                   candidate_settled;
  logic                   candidate_ready;
  logic                   evict_wanted;
  logic                   background_ok;
  logic                   background_go;
  logic                   background_reused;
  logic [BINS-1:0]        target_onehot;
  logic                   miss_evicts;
  logic                   miss_waits;
  logic                   miss_launch;
  logic [15:0]            record_program;
  logic [4:0]             record_count;
  logic [27:0]            record_chunks;
  logic [14:0]            record_age;
  logic                   record_full;
  logic [2:0]             record_chunk_count;

  // Free bin search terms
  logic [BINS-1:0]        free_onehot;
  logic [BINS-1:0]        free_candidates;
  logic                   candidate_any;
  logic [INDEX_WIDTH-1:0] candidate_index;
  logic                   free_consumed;
  logic                   launched_free;

  // Derive the configuration compares a cycle ahead
  always_ff @(posedge clk) begin
    age_threshold <= (age_limit == 15'd0) ? 15'd0 : age_limit - 15'd1;
    age_limit_small <= (age_limit <= 15'd1);
    binned_ceiling <= 8'd128 - {1'b0, watermark};
  end

  // Select the hit bin's next slot and its chunk
  always_comb begin
    hit_slot = '0;
    hit_chunk = '0;
    hit_index = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      hit_slot = hit_slot | ({5{match[bin]}} & bin_count[bin]);
      hit_chunk = hit_chunk | ({7{match[bin]}} & current_chunk[bin]);
      hit_index = hit_index | ({INDEX_WIDTH{match[bin]}} & INDEX_WIDTH'(bin));
    end
  end

  assign hit = |match;
  assign hit_boundary = |(match & at_boundary);
  assign hit_last = |(match & at_last);
  assign hit_room = |(match & slot_room);

  // Choose the launch candidate a cycle ahead, so that its record is read with an early select:
  // a full bin first, then an aged bin, then the fullest bin when chunks run short, and
  // otherwise the oldest bin as the victim of a miss. Every launch takes the candidate, so an
  // aged or oldest bin that launches in this cycle is left out of the next choice.
  localparam logic [1:0] KIND_FULL = 2'd0;
  localparam logic [1:0] KIND_AGED = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;
  localparam logic [1:0] KIND_OLDEST = 2'd3;

  rsd_bank_first_set #(
    .WIDTH (BINS)
  ) u_aged_first (
    .bits  (bin_aged),
    .any   (aged_any),
    .first (),
    .index (aged_index)
  );

  rsd_bank_first_set #(
    .WIDTH (BINS)
  ) u_aged_other (
    .bits  (bin_aged & ~candidate_onehot),
    .any   (aged_other_any),
    .first (),
    .index (aged_other_index)
  );

  // At most one bin is full at a time, because it launches in the next cycle and the bin
  // stage stops while the launch queue has no room
  assign full_pending_next = (accept & hit & hit_last)
                           | (full_pending & ~(launch_valid & (candidate_kind == KIND_FULL)));
  assign full_index_next = (accept & hit & hit_last) ? hit_index : full_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_pending <= 1'b0;
      full_index <= '0;
      candidate <= '0;
      candidate_kind <= KIND_OLDEST;
    end else begin
      full_pending <= full_pending_next;
      full_index <= full_index_next;
      if (full_pending_next) begin
        candidate <= full_index_next;
        candidate_kind <= KIND_FULL;
      end else if (launch_valid ? aged_other_any : aged_any) begin
        candidate <= launch_valid ? aged_other_index : aged_index;
        candidate_kind <= KIND_AGED;
      end else if (evict_wanted & fullest_settled) begin
        candidate <= fullest_index;
        candidate_kind <= KIND_EVICT;
      end else begin
        candidate <= launch_valid ? oldest_other_index : oldest_index;
        candidate_kind <= KIND_OLDEST;
      end
    end
  end

  // Check the candidate against the present state. The fullest search is a few cycles old, and
  // a bin reallocated since then is younger than it, so it is chosen only when its bin is
  // settled in the next cycle, and the oldest bin stands in for a miss meanwhile. The oldest bin is chosen from the
  // state of the cycle before, so it is exact.
  assign fullest_onehot = BINS'(1) << fullest_index;
  assign fullest_settled = |(fullest_onehot & bin_valid & ~bin_full & bin_settling)
                         & ~(launch_valid & (fullest_index == candidate));
  assign candidate_onehot = BINS'(1) << candidate;
  assign candidate_live = |(candidate_onehot & bin_valid & ~bin_full);
  assign candidate_settled = |(candidate_onehot & bin_valid & ~bin_full & bin_settled);

  always_comb begin
    case (candidate_kind)
      KIND_FULL:   candidate_ready = full_pending;
      KIND_AGED:   candidate_ready = |(candidate_onehot & bin_aged);
      KIND_EVICT:  candidate_ready = evict_wanted & fullest_found & candidate_settled;
      default:     candidate_ready = candidate_live;
    endcase
  end

  // The chunks of the last launch leave the count one cycle late, so they are taken off here
  assign binned_now = binned - 8'(launched_chunks);
  assign evict_wanted = (binned_now > binned_ceiling) | (~bank_ready & ~waves_waiting);
  assign background_ok = (candidate_kind != KIND_OLDEST) & candidate_ready & launch_room;

  // Choose the bin a miss takes: a free bin, else the bin launched in this cycle, else the
  // oldest. A miss waits while no candidate is ready.
  assign free_onehot = {BINS{free_valid}} & (BINS'(1) << free_index);
  assign miss_evicts = ~free_valid & ~background_ok;
  assign miss_waits = miss_evicts & ~((candidate_kind == KIND_OLDEST) & candidate_ready);
  assign target_onehot = free_valid ? free_onehot : candidate_onehot;

  // Accept the entry when the write queue of its macro has room. While the launch queue is
  // full, the bin stage and every launch wait, so no wave is lost, and the reader frees a place
  // with each wave it loads.
  assign needs_chunk = ~hit | hit_boundary;
  assign stage_ready = entry_valid & launch_room;
  assign miss_ready = stage_ready & write_room[0] & staged_valid & ~miss_waits;
  assign accept = hit ? (stage_ready & hit_room & (staged_valid | ~hit_boundary)) : miss_ready;
  assign chunk_take = accept & needs_chunk;
  assign hit_update = match & {BINS{stage_ready}} & slot_room & ({BINS{staged_valid}} | ~at_boundary);
  assign allocate = {BINS{miss_ready & ~hit}} & target_onehot;

  // Decide the launch of this cycle, one at most
  assign hit_background = |(match & candidate_onehot);
  assign miss_launch = miss_ready & ~hit & miss_evicts;
  assign background_go = background_ok & ~(accept & hit_background);
  assign background_reused = miss_ready & ~hit & ~free_valid;
  assign launch_valid = miss_launch | background_go;
  assign launched = {BINS{launch_valid}} & candidate_onehot;
  assign bin_valid_next = (bin_valid & ~launched) | allocate;
  assign bin_full_next = ~allocate & ((bin_full & ~launched) | (hit_update & at_last));

  // Read the record of the candidate
  assign record_full = (candidate_kind == KIND_FULL);

  always_comb begin
    record_program = '0;
    record_count = '0;
    record_chunks = '0;
    record_age = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      record_program = record_program | ({16{candidate_onehot[bin]}} & bin_tag[bin]);
      record_count = record_count | ({5{candidate_onehot[bin]}} & bin_count[bin]);
      record_chunks = record_chunks | ({28{candidate_onehot[bin]}} & bin_chunks[bin]);
      record_age = record_age | ({15{candidate_onehot[bin]}} & bin_age[bin]);
    end
  end

  // Pack the record as age, chunks, reason, ray count, program. The kind is the reason.
  assign launch_record = {record_age, record_chunks, candidate_kind,
                          (record_full ? 6'd32 : {1'b0, record_count}), record_program};
  assign record_chunk_count = record_full ? 3'd4 : 3'((6'(record_count) + 6'd7) >> 3);

  // Address the write of the accepted entry
  assign write_macro = hit ? hit_slot[1:0] : 2'd0;
  assign write_row = {(needs_chunk ? staged_chunk : hit_chunk), (hit & hit_slot[2])};

  // Compare the program of the next entry with every bin a cycle ahead. Only the bins that
  // this cycle allocates, launches or fills can change, and their terms enter last, so the
  // held match is exact for the entry of the next cycle.
  assign same_program = (next_program == entry_program);

  always_ff @(posedge clk) begin
    if (rst) begin
      match_held <= '0;
      from_pins <= 1'b0;
      allocated_last <= '0;
    end else begin
      match_held <= match_next;
      from_pins <= next_load & next_at_pins;
      allocated_last <= allocate;
    end
  end

  // An entry that is still at the input pins is held as a match and compared with the tags
  // straight into registers, because the pins arrive late in the cycle. The bin stage then
  // combines the two, taking the allocated bin's new tag from the entry it allocated for.
  always_ff @(posedge clk) begin
    entry_equal <= (pin_program == entry_program);
  end

  assign match = match_held & ({BINS{~from_pins}} | (allocated_last & {BINS{entry_equal}}) | (~allocated_last & pin_equal));

  // Update the bin records
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic [27:0] chunks_next;
    logic [4:0]  count_next;

    assign match_ahead[bin] = bin_valid[bin] & ~bin_full[bin] & (next_at_pins | (bin_tag[bin] == next_program));
    assign match_next[bin] = allocate[bin] ? (~next_load | next_at_pins | same_program)
                           : ((next_load ? match_ahead[bin] : match[bin]) & ~launched[bin] & ~(hit_update[bin] & at_last[bin]));
    assign at_boundary[bin] = (bin_count[bin][2:0] == 3'd0);
    assign at_last[bin] = (bin_count[bin] == 5'd31);
    assign slot_room[bin] = write_room[bin_count[bin][1:0]];
    assign current_chunk[bin] = 7'(bin_chunks[bin] >> (7 * bin_count[bin][4:3]));
    assign bin_settled[bin] = (bin_age[bin] > 15'(SETTLED_AGE));
    assign bin_settling[bin] = (bin_age[bin] >= 15'(SETTLED_AGE));
    assign count_keys[5*bin +: 5] = bin_count[bin];
    assign age_saturating[bin] = (bin_age[bin] >= 15'h7ffe);

    // Load the staged chunk into the first place, or into the place the next slot starts
    for (genvar chunk = 0; chunk < 4; chunk++) begin : g_chunk
      logic load;
      assign load = allocate[bin] ? (chunk == 0) : (at_boundary[bin] & (bin_count[bin][4:3] == 2'(chunk)));
      assign chunks_next[7*chunk +: 7] = load ? staged_chunk : bin_chunks[bin][7*chunk +: 7];
    end

    assign count_next = allocate[bin] ? 5'd1 : bin_count[bin] + 5'd1;

    rsd_bank_gated_register #(
      .WIDTH (49)
    ) u_record (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (hit_update[bin] | allocate[bin]),
      .d       ({entry_program, count_next, chunks_next}),
      .q       ({bin_tag[bin], bin_count[bin], bin_chunks[bin]})
    );

    always_ff @(posedge clk) begin
      pin_equal[bin] <= (bin_tag[bin] == pin_program);
    end

    // Count the age from one in the cycle after allocation, saturating
    always_ff @(posedge clk) begin
      if (allocate[bin]) begin
        bin_age[bin] <= 15'd1;
      end else if (bin_valid[bin] & (bin_age[bin] != 15'h7fff)) begin
        bin_age[bin] <= bin_age[bin] + 15'd1;
      end
    end

    // Flag the bins whose age reaches the limit in the next cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        bin_valid[bin] <= 1'b0;
        bin_full[bin] <= 1'b0;
        bin_aged[bin] <= 1'b0;
      end else begin
        bin_valid[bin] <= bin_valid_next[bin];
        bin_full[bin] <= bin_full_next[bin];
        bin_aged[bin] <= age_enable & bin_valid_next[bin] & ~bin_full_next[bin]
                       & (allocate[bin] ? age_limit_small : (bin_age[bin] >= age_threshold));
      end
    end
  end

  // Search the fullest bin
  rsd_bank_max_tree #(
    .BINS             (BINS),
    .KEY_WIDTH        (5),
    .LEVELS_PER_STAGE (FULLEST_LEVELS)
  ) u_fullest (
    .clk   (clk),
    .rst   (rst),
    .valid (bin_valid & ~bin_full),
    .keys  (count_keys),
    .found (fullest_found),
    .index (fullest_index)
  );

  // Find the oldest bin in allocation order. The bin allocated in the last cycle is the
  // youngest and is left out while its order is written. Ages that saturate in the next cycle
  // rank by bin number.
  rsd_bank_age_order #(
    .BINS (BINS)
  ) u_oldest (
    .clk         (clk),
    .allocated   (allocated_last),
    .valid       (bin_valid & ~bin_full & ~allocated_last),
    .saturated   (age_saturating),
    .excluded    (candidate_onehot),
    .index       (oldest_index),
    .other_index (oldest_other_index)
  );

  // Reserve the next free bin. The reserved bin is left out of the search, so an allocation
  // never meets a stale choice. A bin launched in this cycle and not reused is taken directly
  // when the search finds nothing, so that it is free in the next cycle as well.
  assign free_candidates = ~bin_valid & ~free_onehot;
  assign free_consumed = miss_ready & ~hit & free_valid;
  assign launched_free = background_go & ~background_reused;

  rsd_bank_first_set #(
    .WIDTH (BINS)
  ) u_free_first (
    .bits  (free_candidates),
    .any   (candidate_any),
    .first (),
    .index (candidate_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else if (~free_valid | free_consumed) begin
      if (candidate_any) begin
        free_valid <= 1'b1;
        free_index <= candidate_index;
      end else if (launched_free) begin
        free_valid <= 1'b1;
        free_index <= candidate;
      end else begin
        free_valid <= 1'b0;
      end
    end
  end

  // Count the chunks held by bins
  always_ff @(posedge clk) begin
    if (rst) begin
      binned <= 8'd0;
      launched_chunks <= 3'd0;
    end else begin
      binned <= binned_now + 8'(chunk_take);
      launched_chunks <= launch_valid ? record_chunk_count : 3'd0;
    end
  end

  // Register the chunk wait event
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_chunk_wait <= 1'b0;
    end else begin
      evt_chunk_wait <= entry_valid & needs_chunk & ~staged_valid;
    end
  end

endmodule
