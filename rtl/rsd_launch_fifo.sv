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

  // Two beat registers at the port and a store of two beats behind them
  logic [575:0] beat_a;
  logic [575:0] beat_b;
  logic         valid_a;
  logic         valid_b;
  logic         sel;
  logic [575:0] store [2];
  logic [1:0]   store_count;
  logic         read_pointer;
  logic         write_pointer;
  logic         from_store;
  logic         load_any;
  logic         load_a;
  logic         load_b;
  logic         store_write;
  logic         store_read;
  logic [575:0] load_next;
  logic         beat_a_clk;
  logic         beat_b_clk;
  logic         transfer;
  logic [4:0]   rays_minus_one;

  // Show the selected register at the port
  assign launch_valid = sel ? valid_b : valid_a;
  assign {launch_header, launch_data} = sel ? beat_b : beat_a;
  assign transfer = launch_valid & launch_ready;

  // Count every held beat for the arbiter's room rule
  assign fifo_held = {2'd0, valid_a} + {2'd0, valid_b} + {1'b0, store_count};

  // Decide the loads from registers alone, so that launch_ready never reaches a clock gate.
  // A beat for an empty pair goes into the selected register, so the selected register is
  // empty only while the other one is empty too.
  assign from_store = store_count != 2'd0;
  assign load_any = (from_store | beat_arriving) & ~(valid_a & valid_b);
  assign load_a = load_any & ~valid_a & (~sel | valid_b);
  assign load_b = load_any & ~valid_b & (sel | valid_a);
  assign load_next = from_store ? store[read_pointer] : {chain_header, chain_data};

  // Store an arriving beat only when it cannot pass straight to a beat register
  assign store_write = beat_arriving & (from_store | (valid_a & valid_b));
  assign store_read = load_any & from_store;

  // Gate each beat register on its own load
  rsd_clock_gate u_beat_a_gate (
    .clk         (core_clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (beat_a_clk)
  );

  always_ff @(posedge beat_a_clk) begin
    beat_a <= load_next;
  end

  rsd_clock_gate u_beat_b_gate (
    .clk         (core_clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (beat_b_clk)
  );

  always_ff @(posedge beat_b_clk) begin
    beat_b <= load_next;
  end

  // Write the store in arrival order
  for (genvar k = 0; k < 2; k++) begin : g_store
    logic         store_clk;
    logic [575:0] beat;

    rsd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (store_write & (write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      beat <= {chain_header, chain_data};
    end

    assign store[k] = beat;
  end

  // Advance the store's pointers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      store_count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      store_count <= store_count + {1'b0, store_write} - {1'b0, store_read};
      if (store_read) begin
        read_pointer <= ~read_pointer;
      end
      if (store_write) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  // Clear the valid flags one cycle ahead of the local reset, like the partitions' port registers.
  // A transfer empties the selected register and turns the port to the other one.
  always_ff @(posedge core_clk) begin
    if (core_rst || rst) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      sel <= 1'b0;
    end else begin
      valid_a <= load_a | (valid_a & ~(transfer & ~sel));
      valid_b <= load_b | (valid_b & ~(transfer & sel));
      sel <= sel ^ transfer;
    end
  end

  // Record each beat taken at the port for the counters
  assign rays_minus_one = launch_header[20:16] - 5'd1;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      launched <= 1'b0;
    end else begin
      launched <= transfer;
    end
    launched_rays <= {2'd0, launch_header[45]} + {2'd0, launch_header[46]}
                   + {2'd0, launch_header[47]} + {2'd0, launch_header[48]};
    launched_last <= launch_header[44:42] == rays_minus_one[4:2];
    launched_reason <= launch_header[23:22];
  end

  // Checks for simulation. The flag starts clear so that nothing is checked before the first
  // reset, because the FIFO's state is arbitrary until then.
  logic       checks_armed = 1'b0;
  logic [2:0] held_before;
  logic       counted_before;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    held_before <= fifo_held + {2'd0, beat_arriving} - {2'd0, transfer};
    counted_before <= ~(core_rst || rst);
  end

  // Check that the store never overflows, that no beat is lost and that the port never shows an
  // empty register while the other one holds a beat
  always_ff @(posedge core_clk) begin
    if (checks_armed & ~(core_rst || rst)) begin
      store_within_places: assert (store_count <= 2'd2);
      store_write_room: assert (!store_write || store_read || store_count < 2'd2);
      held_within_places: assert (fifo_held <= 3'd4);
      selected_holds_oldest: assert (launch_valid || !(valid_a || valid_b));
      if (counted_before) begin
        no_beat_lost: assert (fifo_held == held_before);
      end
    end
  end

endmodule
