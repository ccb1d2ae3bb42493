// Lookup lane

module rsd_lookup_lane (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             scan_en,
  input  logic [31:0]      table_base,
  input  logic             hit_valid,
  input  logic [159:0]     hit_data,
  output logic             hit_ready,
  output logic             request,
  output logic [9:0]       request_index,
  input  logic             request_grant,
  input  logic             read_valid,
  input  logic [2:0]       read_macro,
  input  logic             fill_active,
  input  logic [7:0][63:0] read_data,
  output logic [7:0]       slot_valid,
  output logic [15:0]      slot_bank,
  input  logic             grant_valid,
  input  logic [2:0]       grant_slot,
  output logic             lane_valid,
  output logic [1:0]       lane_bank,
  output logic [15:0]      lane_program,
  output logic [127:0]     lane_entry,
  output logic             evt_hit,
  output logic             evt_range
);

  // Size the lane for five hits between acceptance and the record read (stages 0 to 4). The ready
  // register cannot see hit_valid, so it counts a hit for every cycle in which it was high, and a
  // read held by a fill keeps its place. A read leaves the queue only with a lane buffer slot
  // reserved, so stages 3 and 4 always drain. Five places sustain one hit a cycle and also bound
  // the request queue and the payload queue.
  localparam int PLACES = 5;

  logic                     hit_accept;
  logic                     hit_stage_valid;
  logic                     index_clk;
  logic [31:0]              geometry_index;
  logic [23:0]              instance_offset;
  logic [7:0]               geometry_multiplier;
  logic [7:0]               ray_contribution;

  logic [17:0]              low_product;
  logic [11:0]              low_offset;
  logic                     high_part;
  logic                     sum_stage_valid;
  logic                     sum_clk;
  logic [9:0]               partial_product;
  logic [11:0]              partial_offset;
  logic                     partial_high;
  logic [12:0]              index_sum;
  logic                     out_of_range;

  logic [PLACES-1:0]        queue_valid;
  logic [PLACES-1:0][9:0]   queue_index;
  logic [PLACES-1:0]        shifted_valid;
  logic [PLACES-1:0][9:0]   shifted_index;
  logic [PLACES-1:0]        queue_load;
  logic [3:0]               queue_count;
  logic [3:0]               pending;
  logic [3:0]               reserved_count;

  logic [PLACES-1:0][87:0]  payload;
  logic [PLACES-1:0]        payload_load;
  logic [2:0]               payload_write_pointer;
  logic [2:0]               payload_read_pointer;

  logic                     record_valid;
  logic [2:0]               record_macro;
  logic [63:0]              record;
  logic [15:0]              record_program;
  logic [39:0]              record_root;
  logic [1:0]               record_bank;
  logic                     entry_valid;
  logic                     entry_clk;
  logic [15:0]              entry_program;
  logic [1:0]               entry_bank;
  logic [127:0]             entry_data;

  assign hit_accept = hit_valid & hit_ready;

  // Stage 0: capture the index fields of the hit
  rsd_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (hit_accept),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    geometry_index <= hit_data[119:88];
    instance_offset <= hit_data[143:120];
    geometry_multiplier <= hit_data[151:144];
    ray_contribution <= hit_data[159:152];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_stage_valid <= 1'b0;
    end else begin
      hit_stage_valid <= hit_accept;
    end
  end

  assign evt_hit = hit_stage_valid;

  // Stage 0: keep the fields that pass unchanged in a payload queue until the record is read
  for (genvar place = 0; place < PLACES; place++) begin : g_payload
    logic        payload_clk;
    logic [87:0] fields;

    assign payload_load[place] = hit_accept && payload_write_pointer == 3'(place);

    rsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_load[place]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      fields <= hit_data[87:0];
    end

    assign payload[place] = fields;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_write_pointer <= 3'd0;
    end else if (hit_accept) begin
      payload_write_pointer <= payload_write_pointer == 3'(PLACES - 1) ? 3'd0 : payload_write_pointer + 3'd1;
    end
  end

  // Stage 1: only index[9:0] and whether the full sum reaches 1,024 are needed. Each operand is
  // split at bit 10, and because nothing is truncated the sum reaches 1,024 exactly when a high
  // part is nonzero or the low parts carry out of bit 9.
  assign low_product = geometry_index[9:0] * geometry_multiplier;
  assign low_offset = 12'(table_base[9:0]) + 12'(instance_offset[9:0]) + 12'(ray_contribution);
  assign high_part = (|geometry_index[31:10] && |geometry_multiplier) || |low_product[17:10] || |table_base[31:10] || |instance_offset[23:10];

  rsd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (hit_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    partial_product <= low_product[9:0];
    partial_offset <= low_offset;
    partial_high <= high_part;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_stage_valid <= 1'b0;
    end else begin
      sum_stage_valid <= hit_stage_valid;
    end
  end

  // Stage 2: add the low parts and check the range
  assign index_sum = 13'(partial_product) + 13'(partial_offset);
  assign out_of_range = partial_high || |index_sum[12:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_range <= 1'b0;
    end else begin
      evt_range <= sum_stage_valid && out_of_range;
    end
  end

  // Stage 2: request queue, shifted towards its head on a grant
  assign shifted_valid = request_grant ? queue_valid >> 1 : queue_valid;
  assign shifted_index = request_grant ? queue_index >> 10 : queue_index;
  assign queue_load = {PLACES{sum_stage_valid}} & ~shifted_valid & {shifted_valid[PLACES-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | queue_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      queue_index[place] <= queue_load[place] ? index_sum[9:0] : shifted_index[place];
    end
  end

  // Request only with a lane buffer slot reserved
  assign request = queue_valid[0] && !reserved_count[3];
  assign request_index = queue_index[0];

  // Count reserved slots: a table read reserves one, and it returns when its slot is granted, at
  // the edge that clears the slot
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_count <= 4'd0;
    end else begin
      reserved_count <= reserved_count + 4'(request_grant) - 4'(grant_valid);
    end
  end

  // Raise ready only when the hit that may arrive now and one more still fit in the places
  always_comb begin
    queue_count = 4'd0;
    for (int place = 0; place < PLACES; place++) begin
      queue_count = queue_count + 4'(queue_valid[place]);
    end
  end

  assign pending = 4'(hit_stage_valid) + 4'(sum_stage_valid) + queue_count + 4'(read_valid && fill_active) + 4'(hit_ready);

  always_ff @(posedge clk) begin
    hit_ready <= !port_reset && !reset && pending <= 4'(PLACES - 1);
  end

  // Stage 4: note which macro holds the record
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= read_valid && !fill_active;
    end
  end

  always_ff @(posedge clk) begin
    record_macro <= read_macro;
  end

  // Stage 5: form the entry and fold the program to its bank
  assign record = read_data[record_macro];
  assign record_program = record[15:0];
  assign record_root = record[63:24];
  assign record_bank = record_program[1:0] ^ record_program[3:2] ^ record_program[5:4] ^ record_program[7:6] ^ record_program[9:8] ^ record_program[11:10] ^ record_program[13:12] ^ record_program[15:14];

  rsd_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_program <= record_program;
    entry_bank <= record_bank;
    entry_data <= {record_root, payload[payload_read_pointer]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      payload_read_pointer <= 3'd0;
    end else begin
      entry_valid <= record_valid;
      if (record_valid) begin
        payload_read_pointer <= payload_read_pointer == 3'(PLACES - 1) ? 3'd0 : payload_read_pointer + 3'd1;
      end
    end
  end

  // Stage 6: lane buffer
  rsd_lookup_slots u_slots (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_valid   (entry_valid),
    .write_program (entry_program),
    .write_bank    (entry_bank),
    .write_entry   (entry_data),
    .slot_valid    (slot_valid),
    .slot_bank     (slot_bank),
    .grant_valid   (grant_valid),
    .grant_slot    (grant_slot),
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_program  (lane_program),
    .lane_entry    (lane_entry)
  );

endmodule
