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
  logic [63:0]  header_a;
  logic [63:0]  header_b;
  logic [4:0]   rays_minus_one_a;
  logic [4:0]   rays_minus_one_b;

  // Copies of the select, one for each group of 32 port bits. Each copy toggles from its own
  // value, so that synthesis cannot merge them, and stays equal to sel because all of them
  // clear and toggle together.
  localparam int GROUPS = 18;
  logic [GROUPS-1:0] sel_group;
  logic [575:0]      port_beat;

  // Show the selected register at the port
  assign launch_valid = sel ? valid_b : valid_a;
  assign transfer = launch_valid & launch_ready;

  // Group the port bits as LAUNCH holds them. The top deals the bits to the channel's two halves
  // in turn along bank 2's chain pins, so the bits of one parity within 64 lie together, and
  // each such group takes one copy.
  for (genvar index = 0; index < 576; index++) begin : g_port
    assign port_beat[index] = sel_group[2 * (index / 64) + index % 2] ? beat_b[index] : beat_a[index];
  end

  assign {launch_header, launch_data} = port_beat;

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
      sel_group <= '0;
    end else begin
      valid_a <= load_a | (valid_a & ~(transfer & ~sel));
      valid_b <= load_b | (valid_b & ~(transfer & sel));
      sel <= sel ^ transfer;
      sel_group <= sel_group ^ {GROUPS{transfer}};
    end
  end

  // Record each beat taken at the port for the counters. Both headers are decoded and the select
  // comes last, so that it does not pass through the port's multiplexers first.
  assign header_a = beat_a[575:512];
  assign header_b = beat_b[575:512];
  assign rays_minus_one_a = header_a[20:16] - 5'd1;
  assign rays_minus_one_b = header_b[20:16] - 5'd1;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      launched <= 1'b0;
    end else begin
      launched <= transfer;
    end
    if (sel) begin
      launched_rays <= {2'd0, header_b[45]} + {2'd0, header_b[46]}
                     + {2'd0, header_b[47]} + {2'd0, header_b[48]};
      launched_last <= header_b[44:42] == rays_minus_one_b[4:2];
      launched_reason <= header_b[23:22];
    end else begin
      launched_rays <= {2'd0, header_a[45]} + {2'd0, header_a[46]}
                     + {2'd0, header_a[47]} + {2'd0, header_a[48]};
      launched_last <= header_a[44:42] == rays_minus_one_a[4:2];
      launched_reason <= header_a[23:22];
    end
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
      select_copies_agree: assert (sel_group == {GROUPS{sel}});
      if (counted_before) begin
        no_beat_lost: assert (fifo_held == held_before);
      end
    end
  end

endmodule
