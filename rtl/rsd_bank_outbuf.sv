// Sort bank output buffer and launch chain

module rsd_bank_outbuf #(
  parameter int OUT_BEATS = 4,
  parameter int SLOT_WIDTH = $clog2(OUT_BEATS)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       take,
  output logic                       head_leave,
  output logic                       head_ready,
  input  logic [3:0]                 capture_valid,
  input  logic [3:0][SLOT_WIDTH-1:0] capture_slot,
  input  logic [3:0][127:0]          read_data,
  input  logic                       header_load,
  input  logic [SLOT_WIDTH-1:0]      header_slot,
  input  logic [63:0]                header_value,
  input  logic                       reader_busy,
  input  logic [15:0]                reader_wave,
  input  logic                       reader_writes_pending,
  output logic                       wave_request,
  output logic [3:0]                 wave_ready_count,
  input  logic                       chain_w_valid,
  input  logic [63:0]                chain_w_header,
  input  logic [511:0]               chain_w_data,
  output logic                       chain_out_valid,
  output logic [63:0]                chain_out_header,
  output logic [511:0]               chain_out_data
);

  logic [127:0]                 slot_data [OUT_BEATS][4];
  logic [63:0]                  slot_header [OUT_BEATS];
  logic [OUT_BEATS-1:0][3:0]    filled;
  logic [OUT_BEATS-1:0]         complete;
  logic [OUT_BEATS-1:0]         head_slot;
  logic                         head_complete;
  logic [OUT_BEATS-1:0]         second_slot;
  logic [OUT_BEATS-1:0]         third_slot;
  logic                         start_complete;
  logic                         request_next;
  logic [63:0]                  head_header;
  logic                         head_blocked;
  logic [OUT_BEATS-1:0]         head_slot_next;
  logic [2*OUT_BEATS-1:0]       drive_header;
  logic [3:0][OUT_BEATS-1:0][3:0] drive_entry;
  logic [63:0]                  own_header;
  logic [63:0]                  header_selected [OUT_BEATS];
  logic [511:0]                 own_data;

  // Store each entry as its macro's read data arrives
  for (genvar slot = 0; slot < OUT_BEATS; slot++) begin : g_slot
    for (genvar macro = 0; macro < 4; macro++) begin : g_entry
      rsd_bank_gated_register #(
        .WIDTH (128)
      ) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (capture_valid[macro] & (capture_slot[macro] == SLOT_WIDTH'(slot))),
        .d       (read_data[macro]),
        .q       (slot_data[slot][macro])
      );
    end

    rsd_bank_gated_register #(
      .WIDTH (64)
    ) u_header (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (header_load & (header_slot == SLOT_WIDTH'(slot))),
      .d       (header_value),
      .q       (slot_header[slot])
    );

    // Mark the entries that arrive or leave
    for (genvar macro = 0; macro < 4; macro++) begin : g_filled
      always_ff @(posedge clk) begin
        if (rst) begin
          filled[slot][macro] <= 1'b0;
        end else begin
          filled[slot][macro] <= (filled[slot][macro] & ~(head_leave & head_slot[slot]))
                               | (capture_valid[macro] & (capture_slot[macro] == SLOT_WIDTH'(slot)));
        end
      end
    end

    // A beat is complete when every entry that its mask names has arrived
    assign complete[slot] = filled[slot][0] & (&(filled[slot][3:1] | ~slot_header[slot][48:46]));
  end

  // Register take and advance the head
  assign head_slot_next = head_leave ? {head_slot[OUT_BEATS-2:0], head_slot[OUT_BEATS-1]} : head_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_leave <= 1'b0;
      head_slot <= OUT_BEATS'(1);
    end else begin
      head_leave <= take;
      head_slot <= head_slot_next;
    end
  end

  // Register take as one select per slot and entry, with the entry mask folded in, so the
  // chain sees only a select and an OR after these registers. Each select is registered once
  // for every 32 bits that it gates, to keep its load small, and the copies are kept apart
  // from synthesis, which would merge them.
  for (genvar copy = 0; copy < 4; copy++) begin : g_entry_copy
    (* keep *)
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < OUT_BEATS; slot++) begin
        if (rst) begin
          drive_entry[copy][slot] <= 4'd0;
        end else begin
          drive_entry[copy][slot] <= {4{take & head_slot_next[slot]}} & {slot_header[slot][48:46], 1'b1};
        end
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_header_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        drive_header[OUT_BEATS*copy +: OUT_BEATS] <= '0;
      end else begin
        drive_header[OUT_BEATS*copy +: OUT_BEATS] <= {OUT_BEATS{take}} & head_slot_next;
      end
    end
  end

  // Look at the head beat
  always_comb begin
    head_complete = 1'b0;
    head_header = '0;
    for (int slot = 0; slot < OUT_BEATS; slot++) begin
      head_complete = head_complete | (head_slot[slot] & complete[slot]);
      head_header = head_header | ({64{head_slot[slot]}} & slot_header[slot]);
    end
  end

  // Request once the first three beats are here and no write for the wave is still queued.
  // From the first take every later beat is then read at least two cycles before it leaves,
  // because its read wins its macro and meets no pending write.
  assign second_slot = {head_slot[OUT_BEATS-2:0], head_slot[OUT_BEATS-1]};
  assign third_slot = {second_slot[OUT_BEATS-2:0], second_slot[OUT_BEATS-1]};
  assign start_complete = head_complete
                        & ((head_header[21:16] <= 6'd4) | (|(second_slot & complete)))
                        & ((head_header[21:16] <= 6'd8) | (|(third_slot & complete)));
  assign head_blocked = reader_busy & (head_header[41:26] == reader_wave) & reader_writes_pending;

  assign request_next = start_complete & (head_header[44:42] == 3'd0) & ~head_leave & ~head_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      wave_request <= 1'b0;
      wave_ready_count <= 4'd0;
      head_ready <= 1'b0;
    end else begin
      wave_request <= request_next;
      wave_ready_count <= request_next ? 4'((head_header[21:16] + 6'd3) >> 2) : 4'd0;
      head_ready <= head_complete & ~head_leave;
    end
  end

  // Drive the head beat in the cycle after take, with unused entries as zero
  for (genvar slot = 0; slot < OUT_BEATS; slot++) begin : g_header
    assign header_selected[slot] = {{32{drive_header[OUT_BEATS+slot]}}, {32{drive_header[slot]}}}
                                 & slot_header[slot];
  end

  always_comb begin
    own_header = '0;
    for (int slot = 0; slot < OUT_BEATS; slot++) begin
      own_header = own_header | header_selected[slot];
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_own
    logic [127:0] selected [OUT_BEATS];
    logic [127:0] merged;

    for (genvar slot = 0; slot < OUT_BEATS; slot++) begin : g_slot
      for (genvar copy = 0; copy < 4; copy++) begin : g_part
        assign selected[slot][32*copy +: 32] = {32{drive_entry[copy][slot][macro]}}
                                             & slot_data[slot][macro][32*copy +: 32];
      end
    end

    always_comb begin
      merged = '0;
      for (int slot = 0; slot < OUT_BEATS; slot++) begin
        merged = merged | selected[slot];
      end
    end

    assign own_data[128*macro +: 128] = merged;
  end

  // Merge with the chain input
  assign chain_out_valid = head_leave | chain_w_valid;
  assign chain_out_header = own_header | chain_w_header;
  assign chain_out_data = own_data | chain_w_data;

endmodule
