// Sort bank partition

// OUT_BEATS must be at least 3, because a wave is requested with its first three beats held.
// INPUT_PLACES must equal the credits that the top holds for the bank.
module rsd_bank #(
  parameter int BINS = 24,
  parameter int OUT_BEATS = 4,
  parameter int INPUT_PLACES = 8,
  parameter int LAUNCH_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [1:0]   bank_id,
  input  logic         bank_in_valid,
  input  logic [15:0]  bank_in_program,
  input  logic [127:0] bank_in_entry,
  output logic         bank_in_credit,
  output logic         bank_in_ready,
  input  logic         chain_w_valid,
  input  logic [63:0]  chain_w_header,
  input  logic [511:0] chain_w_data,
  output logic         chain_out_valid,
  output logic [63:0]  chain_out_header,
  output logic [511:0] chain_out_data,
  output logic         wave_request,
  output logic [3:0]   wave_ready_count,
  input  logic         take,
  input  logic         cfg_age_enable,
  input  logic [14:0]  cfg_age_limit,
  input  logic [6:0]   cfg_watermark,
  output logic         evt_chunk_wait,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOT_WIDTH = $clog2(OUT_BEATS);

  logic         rst;
  logic         age_enable;
  logic [14:0]  age_limit;
  logic [6:0]   watermark;

  logic         entry_valid;
  logic [15:0]  entry_program;
  logic [127:0] entry_data;
  logic         next_load;
  logic         next_at_pins;
  logic [15:0]  next_program;
  logic         accept;

  logic         staged_valid;
  logic [6:0]   staged_chunk;
  logic         chunk_take;
  logic         release_valid;
  logic [6:0]   release_chunk;

  logic [3:0]   write_room;
  logic [1:0]   write_macro;
  logic [7:0]   write_row;
  logic [3:0][1:0] write_valid;
  logic [3:0][1:0][7:0] write_entry_row;
  logic [3:0][127:0] write_data;
  logic [3:0]   write_grant;

  logic         launch_valid;
  logic [66:0]  launch_record;
  logic         launch_room;
  logic         queue_waiting;
  logic         queue_valid;
  logic [66:0]  queue_record;
  logic         queue_pop;

  logic [3:0]      ram_enable;
  logic [3:0]      ram_write;
  logic [3:0][7:0] ram_address;
  logic [3:0][127:0] ram_read_data;

  logic         head_leave;
  logic         head_ready;
  logic [3:0]   capture_valid;
  logic [3:0][SLOT_WIDTH-1:0] capture_slot;
  logic         header_load;
  logic [SLOT_WIDTH-1:0] header_slot;
  logic [63:0]  header_value;
  logic         reader_busy;
  logic [15:0]  reader_wave;
  logic         reader_writes_pending;

  // Register the reset and the configuration
  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    age_enable <= cfg_age_enable;
    age_limit <= cfg_age_limit;
    watermark <= cfg_watermark;
  end

  // Input buffer
  rsd_bank_input #(
    .PLACES (INPUT_PLACES)
  ) u_input (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (bank_in_valid),
    .in_program    (bank_in_program),
    .in_entry      (bank_in_entry),
    .accept        (accept),
    .entry_valid   (entry_valid),
    .entry_program (entry_program),
    .entry_data    (entry_data),
    .next_load     (next_load),
    .next_at_pins  (next_at_pins),
    .next_program  (next_program),
    .credit        (bank_in_credit)
  );

  // Bin stage
  rsd_bank_bins #(
    .BINS (BINS)
  ) u_bins (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .age_enable     (age_enable),
    .age_limit      (age_limit),
    .watermark      (watermark),
    .entry_valid    (entry_valid),
    .entry_program  (entry_program),
    .next_load      (next_load),
    .next_at_pins   (next_at_pins),
    .next_program   (next_program),
    .pin_program    (bank_in_program),
    .accept         (accept),
    .staged_valid   (staged_valid),
    .staged_chunk   (staged_chunk),
    .chunk_take     (chunk_take),
    .bank_ready     (bank_in_ready),
    .write_room     (write_room),
    .write_macro    (write_macro),
    .write_row      (write_row),
    .launch_room    (launch_room),
    .waves_waiting  (queue_waiting | reader_busy),
    .launch_valid   (launch_valid),
    .launch_record  (launch_record),
    .evt_chunk_wait (evt_chunk_wait)
  );

  // Free-chunk pool
  rsd_bank_chunks u_chunks (
    .clk           (core_clk),
    .rst           (rst),
    .rst_port      (core_rst),
    .take          (chunk_take),
    .release_valid (release_valid),
    .release_chunk (release_chunk),
    .staged_valid  (staged_valid),
    .staged_chunk  (staged_chunk),
    .bank_in_ready (bank_in_ready)
  );

  // Write queues, one per macro, so that a write held by a read stops only its own macro
  for (genvar macro = 0; macro < 4; macro++) begin : g_write
    rsd_bank_write_queue u_write_queue (
      .clk         (core_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push        (accept & (write_macro == 2'(macro))),
      .push_row    (write_row),
      .push_data   (entry_data),
      .pop         (write_grant[macro]),
      .room        (write_room[macro]),
      .entry_valid (write_valid[macro]),
      .entry_row   (write_entry_row[macro]),
      .head_data   (write_data[macro])
    );
  end

  // Launch queue
  rsd_bank_launch_queue #(
    .DEPTH (LAUNCH_DEPTH)
  ) u_launch_queue (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .launch_valid  (launch_valid),
    .launch_record (launch_record),
    .room          (launch_room),
    .waiting       (queue_waiting),
    .head_valid    (queue_valid),
    .head_record   (queue_record),
    .pop           (queue_pop)
  );

  // Reader
  rsd_bank_reader #(
    .OUT_BEATS (OUT_BEATS)
  ) u_reader (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bank_id        (bank_id),
    .queue_valid    (queue_valid),
    .queue_record   (queue_record),
    .queue_pop      (queue_pop),
    .write_valid    (write_valid),
    .write_row      (write_entry_row),
    .write_grant    (write_grant),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .head_leave     (head_leave),
    .head_ready     (head_ready),
    .capture_valid  (capture_valid),
    .capture_slot   (capture_slot),
    .header_load    (header_load),
    .header_slot    (header_slot),
    .header_value   (header_value),
    .busy           (reader_busy),
    .wave_number    (reader_wave),
    .writes_pending (reader_writes_pending),
    .release_valid  (release_valid),
    .release_chunk  (release_chunk)
  );

  // Entry macros
  rsd_sram_256x128 u_ram0 (
    .clk          (core_clk),
    .enable       (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (write_data[0]),
    .read_data    (ram_read_data[0])
  );

  rsd_sram_256x128 u_ram1 (
    .clk          (core_clk),
    .enable       (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (write_data[1]),
    .read_data    (ram_read_data[1])
  );

  rsd_sram_256x128 u_ram2 (
    .clk          (core_clk),
    .enable       (ram_enable[2]),
    .write_enable (ram_write[2]),
    .address      (ram_address[2]),
    .write_data   (write_data[2]),
    .read_data    (ram_read_data[2])
  );

  rsd_sram_256x128 u_ram3 (
    .clk          (core_clk),
    .enable       (ram_enable[3]),
    .write_enable (ram_write[3]),
    .address      (ram_address[3]),
    .write_data   (write_data[3]),
    .read_data    (ram_read_data[3])
  );

  // Output buffer and launch chain
  rsd_bank_outbuf #(
    .OUT_BEATS (OUT_BEATS)
  ) u_outbuf (
    .clk                   (core_clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .take                  (take),
    .head_leave            (head_leave),
    .head_ready            (head_ready),
    .capture_valid         (capture_valid),
    .capture_slot          (capture_slot),
    .read_data             (ram_read_data),
    .header_load           (header_load),
    .header_slot           (header_slot),
    .header_value          (header_value),
    .reader_busy           (reader_busy),
    .reader_wave           (reader_wave),
    .reader_writes_pending (reader_writes_pending),
    .wave_request          (wave_request),
    .wave_ready_count      (wave_ready_count),
    .chain_w_valid         (chain_w_valid),
    .chain_w_header        (chain_w_header),
    .chain_w_data          (chain_w_data),
    .chain_out_valid       (chain_out_valid),
    .chain_out_header      (chain_out_header),
    .chain_out_data        (chain_out_data)
  );

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // Checks for simulation. The flag starts clear so that nothing is checked before the first
  // reset, because the bank's state is arbitrary until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  function automatic int chunks_of_count(input logic [5:0] count);
    return (int'(count) + 7) / 8;
  endfunction

  function automatic int free_chunks();
    int total;
    total = int'(u_chunks.staged_valid);
    for (int chunk = 0; chunk < 128; chunk++) begin
      total += int'(u_chunks.free_map[chunk]);
    end
    return total;
  endfunction

  function automatic int binned_chunks();
    int total;
    total = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (u_bins.bin_valid[bin]) begin
        total += u_bins.bin_full[bin] ? 4 : chunks_of_count({1'b0, u_bins.bin_count[bin]});
      end
    end
    return total;
  endfunction

  function automatic int queued_chunks();
    int total;
    int offset;
    total = u_launch_queue.stage_valid ? chunks_of_count(u_launch_queue.stage_record[21:16]) : 0;
    for (int place = 0; place < LAUNCH_DEPTH; place++) begin
      offset = (place + LAUNCH_DEPTH - int'(u_launch_queue.read_pointer)) % LAUNCH_DEPTH;
      if (offset < int'(u_launch_queue.fill_count)) begin
        total += chunks_of_count(u_launch_queue.queue_record[place][21:16]);
      end
    end
    if (u_reader.wave_valid) begin
      total += int'(u_reader.wave_chunk_total) - int'(u_reader.release_index);
    end
    return total;
  endfunction

  // Check chunk conservation and the input buffer's places
  always_ff @(posedge core_clk) begin
    if (checks_armed & ~rst) begin
      chunks_conserved: assert (free_chunks() + binned_chunks() + queued_chunks() == 128);
      free_count_exact: assert (free_chunks() == int'(u_chunks.free_count));
      binned_count_exact: assert (binned_chunks() == int'(u_bins.binned_now));
      input_within_credits: assert (int'(u_input.port_valid) + int'(u_input.head_valid) + int'(u_input.fill_count) <= INPUT_PLACES);
      input_array_room: assert (~u_input.push | u_input.pop | (int'(u_input.fill_count) < INPUT_PLACES - 1));
    end
  end

endmodule
