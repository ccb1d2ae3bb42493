// Sort bank reader and macro port arbiter

module rsd_bank_reader #(
  parameter int OUT_BEATS = 4,
  parameter int SLOT_WIDTH = $clog2(OUT_BEATS)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [1:0]                 bank_id,
  input  logic                       queue_valid,
  input  logic [66:0]                queue_record,
  output logic                       queue_pop,
  input  logic [3:0][1:0]            write_valid,
  input  logic [3:0][1:0][7:0]       write_row,
  output logic [3:0]                 write_grant,
  output logic [3:0]                 ram_enable,
  output logic [3:0]                 ram_write,
  output logic [3:0][7:0]            ram_address,
  input  logic                       head_leave,
  input  logic                       head_ready,
  output logic [3:0]                 capture_valid,
  output logic [3:0][SLOT_WIDTH-1:0] capture_slot,
  output logic                       header_load,
  output logic [SLOT_WIDTH-1:0]      header_slot,
  output logic [63:0]                header_value,
  output logic                       busy,
  output logic [15:0]                wave_number,
  output logic                       writes_pending,
  output logic                       release_valid,
  output logic [6:0]                 release_chunk
);

  // A read two beats behind the head is still in time for a take one beat a cycle
  localparam int URGENT_BEATS = 2;
  localparam int AHEAD_WIDTH = $clog2(OUT_BEATS + 1) + 1;

  logic                   wave_valid;
  logic [101:0]           wave_context;
  logic [15:0]            wave_program;
  logic [5:0]             wave_count;
  logic [1:0]             wave_reason;
  logic [3:0][6:0]        wave_chunks;
  logic [14:0]            wave_age;
  logic [15:0]            wave_counter;
  logic [3:0]             wave_beats;
  logic [2:0]             wave_chunk_total;
  logic [3:0][3:0]        macro_beats;
  logic [5:0]             queue_count;
  logic [3:0][3:0]        queue_macro_beats;
  logic [3:0][3:0]        read_beat_next;

  logic [3:0][3:0]            read_beat;
  logic [3:0][SLOT_WIDTH-1:0] read_slot;
  logic [3:0][AHEAD_WIDTH-1:0] read_ahead;
  logic [2:0]             release_index;

  logic [3:0]             done;
  logic [3:0][7:0]        read_row;
  logic [3:0]             hazard;
  logic [3:0]             permit;
  logic [3:0]             urgent;
  logic [3:0]             write_wants;
  logic [3:0]             grant;
  logic [3:0]             beat_read;
  logic [3:0]             release_threshold;
  logic                   finish;
  logic                   load;
  logic [3:0]             header_mask;

  // Count the beats that hold an entry of each macro, and the chunks of the wave
  assign queue_count = queue_record[21:16];

  for (genvar macro = 0; macro < 4; macro++) begin : g_beats
    assign queue_macro_beats[macro] = 4'((7'(queue_count) + 7'd3 - 7'(macro)) >> 2);
  end

  // Hold the wave being read, numbered in launch order, with its counts
  rsd_bank_gated_register #(
    .WIDTH (102)
  ) u_context (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load),
    .d       ({3'((queue_count + 6'd7) >> 3), queue_macro_beats, wave_counter, queue_record}),
    .q       (wave_context)
  );

  assign wave_program = wave_context[15:0];
  assign wave_count = wave_context[21:16];
  assign wave_reason = wave_context[23:22];
  assign wave_chunks = wave_context[51:24];
  assign wave_age = wave_context[66:52];
  assign wave_number = wave_context[82:67];
  assign macro_beats = wave_context[98:83];
  assign wave_chunk_total = wave_context[101:99];
  assign wave_beats = macro_beats[0];

  // Arbitrate each macro between its read and its head write. The head beat's read always wins.
  // The next two beats win only while the head wave streams, or once the head beat is in,
  // so that a new wave's reads mostly fill the macros that no write uses.
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    assign hazard[macro] = (write_valid[macro][0] & (write_row[macro][0] == read_row[macro]))
                         | (write_valid[macro][1] & (write_row[macro][1] == read_row[macro]));
    assign permit[macro] = wave_valid & ~done[macro] & ~hazard[macro]
                         & (read_ahead[macro] < AHEAD_WIDTH'(OUT_BEATS));
    assign urgent[macro] = (read_ahead[macro] == '0)
                         | ((read_ahead[macro] <= AHEAD_WIDTH'(URGENT_BEATS)) & (head_leave | head_ready));
    assign write_wants[macro] = write_valid[macro][0];
    assign grant[macro] = permit[macro] & (urgent[macro] | ~write_wants[macro]);
    assign ram_enable[macro] = grant[macro] | write_wants[macro];
    assign ram_write[macro] = ~grant[macro];
    assign ram_address[macro] = grant[macro] ? read_row[macro] : write_row[macro][0];
    assign write_grant[macro] = write_wants[macro] & ~grant[macro];
  end

  // Return a chunk once every row of it that holds rays of the wave has been read
  always_comb begin
    release_threshold = (4'(release_index) << 1) + 4'd2;
    if (release_threshold > wave_beats) begin
      release_threshold = wave_beats;
    end
    for (int macro = 0; macro < 4; macro++) begin
      beat_read[macro] = done[macro] | (read_beat[macro] >= release_threshold);
    end
  end

  assign release_valid = wave_valid & (release_index < wave_chunk_total) & (&beat_read);
  assign release_chunk = wave_chunks[release_index[1:0]];

  // Load the next wave when every read is issued and every chunk returned
  assign finish = wave_valid & (&done) & ((release_index + 3'(release_valid)) == wave_chunk_total);
  assign load = (~wave_valid | finish) & queue_valid;
  assign queue_pop = load;
  assign busy = wave_valid;

  // Keep each macro's next row and whether it is done in registers, so that the arbitration
  // starts from registers
  for (genvar macro = 0; macro < 4; macro++) begin : g_position
    assign read_beat_next[macro] = read_beat[macro] + 4'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        done[macro] <= 1'b1;
      end else if (load) begin
        done[macro] <= (queue_macro_beats[macro] == 4'd0);
      end else if (grant[macro]) begin
        done[macro] <= (read_beat_next[macro] == macro_beats[macro]);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        read_row[macro] <= {queue_record[30:24], 1'b0};
      end else if (grant[macro]) begin
        read_row[macro] <= {wave_chunks[read_beat_next[macro][2:1]], read_beat_next[macro][0]};
      end
    end
  end

  // Macro zero reads every beat, so its position is where the next wave starts
  always_ff @(posedge clk) begin
    if (rst) begin
      wave_valid <= 1'b0;
      wave_counter <= 16'd0;
      release_index <= 3'd0;
      read_beat <= '0;
      read_slot <= '0;
      read_ahead <= '0;
    end else begin
      wave_valid <= load | (wave_valid & ~finish);
      if (load) begin
        wave_counter <= wave_counter + 16'd1;
        release_index <= 3'd0;
      end else begin
        release_index <= release_index + 3'(release_valid);
      end
      for (int macro = 0; macro < 4; macro++) begin
        if (load) begin
          read_beat[macro] <= 4'd0;
          read_slot[macro] <= read_slot[0];
          read_ahead[macro] <= read_ahead[0] - AHEAD_WIDTH'(head_leave);
        end else begin
          read_beat[macro] <= read_beat[macro] + 4'(grant[macro]);
          if (grant[macro]) begin
            read_slot[macro] <= (read_slot[macro] == SLOT_WIDTH'(OUT_BEATS - 1)) ? '0 : read_slot[macro] + 1'b1;
          end
          read_ahead[macro] <= read_ahead[macro] + AHEAD_WIDTH'(grant[macro]) - AHEAD_WIDTH'(head_leave);
        end
      end
    end
  end

  // Steer the read data of the next cycle into the output buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= read_slot;
  end

  // Write the beat header when macro zero reads its entry
  for (genvar macro = 0; macro < 4; macro++) begin : g_mask
    assign header_mask[macro] = (read_beat[0] < macro_beats[macro]);
  end

  assign header_load = grant[0];
  assign header_slot = read_slot[0];
  assign header_value = {wave_age, header_mask, read_beat[0][2:0], wave_number, bank_id, wave_reason, wave_count, wave_program};

  // Flag a write still queued for a chunk of this wave
  logic [3:0][1:0][3:0] chunk_written;

  for (genvar macro = 0; macro < 4; macro++) begin : g_pending
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      for (genvar chunk = 0; chunk < 4; chunk++) begin : g_chunk
        assign chunk_written[macro][entry][chunk] = write_valid[macro][entry]
                                                  & (write_row[macro][entry][7:1] == wave_chunks[chunk])
                                                  & (3'(chunk) >= release_index) & (3'(chunk) < wave_chunk_total);
      end
    end
  end

  assign writes_pending = wave_valid & (|chunk_written);

endmodule
