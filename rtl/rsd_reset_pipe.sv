// Reset pipeline

module rsd_reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             sync_rst_n,
  output logic [DEPTH-1:0] stage
);

  // Shift the synchronized reset, active high from the first stage on
  always_ff @(posedge clk) begin
    stage[0] <= ~sync_rst_n;
    for (int k = 1; k < DEPTH; k++) begin
      stage[k] <= stage[k-1];
    end
  end

endmodule
