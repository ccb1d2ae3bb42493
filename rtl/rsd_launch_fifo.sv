// Launch FIFO

module rsd_launch_fifo (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          beat_arriving,
  input  logic [63:0]   chain_header,
  input  logic [511:0]  chain_data,
  input  logic          launch_ready,
  output logic          launch_valid,
  output logic [63:0]   launch_header,
  output logic [511:0]  launch_data,
  output logic [2:0]    fifo_held,
  output logic          launched,
  output logic [2:0]    launched_rays,
  output logic          launched_last,
  output logic [1:0]    launched_reason
);

  // Three stored beats behind the output register
  logic [575:0] store [3];
  logic [1:0]   store_count;
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic         from_store;
  logic         output_load;
  logic [575:0] output_next;
  logic         output_clk;
  logic [4:0]   rays_minus_one;

  function automatic logic [1:0] next_place(input logic [1:0] place);
    next_place = (place == 2'd2) ? 2'd0 : place + 2'd1;
  endfunction

  assign fifo_held = {1'b0, store_count} + {2'd0, launch_valid};
  assign from_store = store_count != 2'd0;

  // Load the output register when it empties or is read, and only launch_ready decides the read
  assign output_load = (~launch_valid | launch_ready) & (from_store | beat_arriving);
  assign output_next = from_store ? store[read_pointer] : {chain_header, chain_data};

  // Write every arriving beat, so that the write side never waits on launch_ready
  for (genvar k = 0; k < 3; k++) begin : g_store
    localparam logic [1:0] PLACE = k;

    logic         store_clk;
    logic [575:0] beat;

    rsd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (beat_arriving & (write_pointer == PLACE)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      beat <= {chain_header, chain_data};
    end

    assign store[k] = beat;
  end

  // Advance the read side with every output load. A bypassed beat passes its place at once.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      store_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      store_count <= store_count + {1'b0, beat_arriving} - {1'b0, output_load};
      if (output_load) begin
        read_pointer <= next_place(read_pointer);
      end
      if (beat_arriving) begin
        write_pointer <= next_place(write_pointer);
      end
    end
  end

  // Clear launch_valid one cycle ahead of the local reset, like the partitions' port registers
  always_ff @(posedge core_clk) begin
    if (core_rst || rst) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= from_store | beat_arriving | (launch_valid & ~launch_ready);
    end
  end

  rsd_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {launch_header, launch_data} <= output_next;
  end

  // Record each beat taken at the port for the counters
  assign rays_minus_one = launch_header[20:16] - 5'd1;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      launched <= 1'b0;
    end else begin
      launched <= launch_valid & launch_ready;
    end
    launched_rays <= {2'd0, launch_header[45]} + {2'd0, launch_header[46]}
                   + {2'd0, launch_header[47]} + {2'd0, launch_header[48]};
    launched_last <= launch_header[44:42] == rays_minus_one[4:2];
    launched_reason <= launch_header[23:22];
  end

endmodule
