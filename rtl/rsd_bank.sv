// Sort bank partition

// OUT_BEATS must be at least 3, because a wave is requested with its first three beats held
module rsd_bank #(
  parameter int BINS = 32,
  parameter int OUT_BEATS = 4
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
  input  logic         chain_n_valid,
  input  logic [63:0]  chain_n_header,
  input  logic [511:0] chain_n_data,
  output logic         chain_out_valid,
  output logic [63:0]  chain_out_header,
  output logic [511:0] chain_out_data,
  output logic         chain_out_n_valid,
  output logic [63:0]  chain_out_n_header,
  output logic [511:0] chain_out_n_data,
  output logic         wave_request,
  output logic [3:0]   wave_ready_count,
  input  logic         take,
  input  logic         cfg_age_enable,
  input  logic [14:0]  cfg_age_limit,
  input  logic [6:0]   cfg_watermark,
  output logic         evt_wave_full,
  output logic         evt_wave_aged,
  output logic         evt_wave_evict,
  output logic         evt_wave_miss,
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

  logic         head_valid;
  logic [15:0]  head_program;
  logic [127:0] head_entry;
  logic         next_load;
  logic [15:0]  next_program;
  logic         accept;

  logic         staged_valid;
  logic [6:0]   staged_chunk;
  logic         chunk_take;
  logic         release_valid;
  logic [6:0]   release_chunk;

  logic         write_room;
  logic [1:0]   write_macro;
  logic [7:0]   write_row;
  logic [1:0]   write_valid;
  logic [1:0][1:0] write_entry_macro;
  logic [1:0][7:0] write_entry_row;
  logic [127:0] write_data;
  logic         write_grant;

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
  rsd_bank_input u_input (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (bank_in_valid),
    .in_program   (bank_in_program),
    .in_entry     (bank_in_entry),
    .head_take    (accept),
    .head_valid   (head_valid),
    .head_program (head_program),
    .head_entry   (head_entry),
    .next_load    (next_load),
    .next_program (next_program),
    .credit       (bank_in_credit)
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
    .head_valid     (head_valid),
    .head_program   (head_program),
    .next_load      (next_load),
    .next_program   (next_program),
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
    .evt_wave_full  (evt_wave_full),
    .evt_wave_aged  (evt_wave_aged),
    .evt_wave_evict (evt_wave_evict),
    .evt_wave_miss  (evt_wave_miss),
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

  // Write queue
  rsd_bank_write_queue u_write_queue (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (accept),
    .push_macro  (write_macro),
    .push_row    (write_row),
    .push_data   (head_entry),
    .pop         (write_grant),
    .room        (write_room),
    .entry_valid (write_valid),
    .entry_macro (write_entry_macro),
    .entry_row   (write_entry_row),
    .head_data   (write_data)
  );

  // Launch queue, one place per bin
  rsd_bank_launch_queue #(
    .DEPTH (BINS)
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
    .write_macro    (write_entry_macro),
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
    .write_data   (write_data),
    .read_data    (ram_read_data[0])
  );

  rsd_sram_256x128 u_ram1 (
    .clk          (core_clk),
    .enable       (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (write_data),
    .read_data    (ram_read_data[1])
  );

  rsd_sram_256x128 u_ram2 (
    .clk          (core_clk),
    .enable       (ram_enable[2]),
    .write_enable (ram_write[2]),
    .address      (ram_address[2]),
    .write_data   (write_data),
    .read_data    (ram_read_data[2])
  );

  rsd_sram_256x128 u_ram3 (
    .clk          (core_clk),
    .enable       (ram_enable[3]),
    .write_enable (ram_write[3]),
    .address      (ram_address[3]),
    .write_data   (write_data),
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
    .chain_n_valid         (chain_n_valid),
    .chain_n_header        (chain_n_header),
    .chain_n_data          (chain_n_data),
    .chain_out_valid       (chain_out_valid),
    .chain_out_header      (chain_out_header),
    .chain_out_data        (chain_out_data),
    .chain_out_n_valid     (chain_out_n_valid),
    .chain_out_n_header    (chain_out_n_header),
    .chain_out_n_data      (chain_out_n_data)
  );

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
