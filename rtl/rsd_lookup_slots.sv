// Lane buffer and output register

module rsd_lookup_slots (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          write_valid,
  input  logic [15:0]   write_program,
  input  logic [1:0]    write_bank,
  input  logic [127:0]  write_entry,
  output logic [7:0]    slot_valid,
  output logic [15:0]   slot_bank,
  input  logic          grant_valid,
  input  logic [2:0]    grant_slot,
  output logic          lane_valid,
  output logic [1:0]    lane_bank,
  output logic [15:0]   lane_program,
  output logic [127:0]  lane_entry
);

  logic [7:0]        free_slot;
  logic [7:0]        slot_write;
  logic [7:0]        slot_grant;
  logic [7:0][1:0]   slot_bank_array;
  logic [7:0][15:0]  slot_program;
  logic [7:0][127:0] slot_entry;
  logic              output_clk;

  // Pick the lowest free slot
  always_comb begin
    free_slot = 8'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_slot = 8'd1 << slot;
      end
    end
  end

  assign slot_write = {8{write_valid}} & free_slot;

  // Decode the grant
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_grant[slot] = grant_valid && grant_slot == 3'(slot);
    end
  end

  // Slot storage, one clock gate a slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic         slot_clk;
    logic [1:0]   bank;
    logic [15:0]  program_index;
    logic [127:0] entry;

    rsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank <= write_bank;
      program_index <= write_program;
      entry <= write_entry;
    end

    assign slot_bank[2*slot+:2] = bank;
    assign slot_bank_array[slot] = bank;
    assign slot_program[slot] = program_index;
    assign slot_entry[slot] = entry;
  end

  // Set a slot on its write and clear it on its grant
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      lane_valid <= 1'b0;
    end else begin
      slot_valid <= slot_write | (slot_valid & ~slot_grant);
      lane_valid <= grant_valid;
    end
  end

  // Load the granted slot into the output register
  rsd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lane_bank <= slot_bank_array[grant_slot];
    lane_program <= slot_program[grant_slot];
    lane_entry <= slot_entry[grant_slot];
  end

endmodule
