// Lane to bank multiplexer

module rsd_lookup_steer (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [3:0]    lane_valid,
  input  logic [7:0]    lane_bank,
  input  logic [63:0]   lane_program,
  input  logic [511:0]  lane_entry,
  output logic [3:0]    bank_valid,
  output logic [63:0]   bank_program,
  output logic [511:0]  bank_entry
);

  // Steer each lane's output entry to the bank of its slot
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]   pick;
    logic [15:0]  program_next;
    logic [127:0] entry_next;
    logic         gated_clk;

    always_comb begin
      program_next = '0;
      entry_next = '0;
      for (int lane = 0; lane < 4; lane++) begin
        pick[lane] = lane_valid[lane] & (lane_bank[2*lane+:2] == 2'(bank));
        program_next = program_next | ({16{pick[lane]}} & lane_program[16*lane+:16]);
        entry_next = entry_next | ({128{pick[lane]}} & lane_entry[128*lane+:128]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_valid[bank] <= 1'b0;
      end else begin
        bank_valid[bank] <= |pick;
      end
    end

    rsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (|pick),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank_program[16*bank+:16] <= program_next;
      bank_entry[128*bank+:128] <= entry_next;
    end
  end

endmodule
