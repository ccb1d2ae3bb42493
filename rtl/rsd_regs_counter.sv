// Event counter

module rsd_regs_counter (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic gated_clk;

  rsd_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (rst | write | (increment != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Load on a write, which wins over an event in the same cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count <= '0;
    end else if (write) begin
      count <= write_data;
    end else begin
      count <= count + {29'd0, increment};
    end
  end

endmodule
