// Sort bank free-chunk pool

module rsd_bank_chunks (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_port,
  input  logic       take,
  input  logic       release_valid,
  input  logic [6:0] release_chunk,
  output logic       staged_valid,
  output logic [6:0] staged_chunk,
  output logic       bank_in_ready
);

  localparam int CHUNKS = 128;

  logic [CHUNKS-1:0] free_map;
  logic [CHUNKS-1:0] first_free;
  logic [6:0]        first_index;
  logic              any_free;
  logic              stage_load;
  logic [7:0]        free_count;
  logic [7:0]        free_kept;
  logic              ready_if_kept;
  logic              ready_if_taken;

  rsd_bank_first_set #(
    .WIDTH (CHUNKS)
  ) u_first (
    .bits  (free_map),
    .any   (any_free),
    .first (first_free),
    .index (first_index)
  );

  // Stage one free chunk ahead of the bin stage. The staged chunk is reserved, so it is never
  // stale. A chunk returned to an empty pool is staged one cycle after its return, so an
  // entry can wait one cycle longer than it must.
  assign stage_load = (~staged_valid | take) & any_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      staged_valid <= 1'b0;
      staged_chunk <= 7'd0;
    end else begin
      free_map <= (free_map & ~({CHUNKS{stage_load}} & first_free))
                | ({CHUNKS{release_valid}} & (CHUNKS'(1) << release_chunk));
      if (stage_load) begin
        staged_valid <= 1'b1;
        staged_chunk <= first_index;
      end else if (take) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // Count free chunks, the staged one included
  assign free_kept = free_count + 8'(release_valid);
  assign ready_if_kept = (free_kept > 8'd1);
  assign ready_if_taken = (free_kept > 8'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 8'(CHUNKS);
    end else begin
      free_count <= free_kept - 8'(take);
    end
  end

  // Drop ready at one free chunk, and from the first cycle of a reset
  always_ff @(posedge clk) begin
    if (rst_port | rst) begin
      bank_in_ready <= 1'b0;
    end else begin
      bank_in_ready <= take ? ready_if_taken : ready_if_kept;
    end
  end

endmodule
