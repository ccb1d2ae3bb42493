// Table group arbiter

module rsd_lookup_arbiter (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            fill_active,
  input  logic [3:0]      request,
  input  logic [3:0][9:0] request_index,
  output logic [3:0]      grant,
  output logic [3:0]      read_valid,
  output logic [3:0][2:0] read_macro,
  output logic [7:0]      read_enable,
  output logic [7:0][7:0] read_row,
  output logic [3:0]      conflict
);

  logic [3:0][1:0] pointer;
  logic [3:0][1:0] next_pointer;
  logic [3:0][1:0] group;
  logic [3:0][7:0] row;
  logic [3:0][1:0] rank;
  logic [3:0][1:0] ahead;
  logic [3:0]      served;
  logic [3:0]      lost;
  logic [3:0]      group_lost;
  logic [3:0][2:0] macro;
  logic [7:0]      enable_next;
  logic [7:0][7:0] row_next;
  logic            read_clk;

  // Rank each lane from its group's round-robin pointer
  for (genvar lane = 0; lane < 4; lane++) begin : g_rank
    assign group[lane] = request_index[lane][1:0];
    assign row[lane] = request_index[lane][9:2];
    assign rank[lane] = 2'(lane) - pointer[group[lane]];
  end

  // Count the requests ahead of each lane in its group
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (request[other] && group[other] == group[lane] && rank[other] < rank[lane]) begin
          ahead[lane] = ahead[lane] + 2'd1;
        end
      end
    end
  end

  // Serve the first two requests of a group, the first on copy A and the second on copy B
  for (genvar lane = 0; lane < 4; lane++) begin : g_serve
    assign served[lane] = request[lane] && !fill_active && !ahead[lane][1];
    assign lost[lane] = request[lane] && !fill_active && ahead[lane][1];
    assign macro[lane] = {ahead[lane][0], group[lane]};
  end

  assign grant = served;

  // Move a group's pointer past its second winner when a lane lost, so the losers lead next cycle
  always_comb begin
    for (int table_group = 0; table_group < 4; table_group++) begin
      group_lost[table_group] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lost[lane] && group[lane] == 2'(table_group)) begin
          group_lost[table_group] = 1'b1;
        end
      end
    end
    for (int table_group = 0; table_group < 4; table_group++) begin
      next_pointer[table_group] = pointer[table_group];
      for (int lane = 0; lane < 4; lane++) begin
        if (group_lost[table_group] && served[lane] && macro[lane] == {1'b1, 2'(table_group)}) begin
          next_pointer[table_group] = 2'(lane + 1);
        end
      end
    end
  end

  // Steer the winners to their macros
  always_comb begin
    for (int number = 0; number < 8; number++) begin
      enable_next[number] = 1'b0;
      row_next[number] = 8'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (served[lane] && macro[lane] == 3'(number)) begin
          enable_next[number] = 1'b1;
          row_next[number] = row_next[number] | row[lane];
        end
      end
    end
  end

  // Register the reads, and hold them through a fill cycle so that they repeat after it
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      read_valid <= '0;
      read_enable <= '0;
      conflict <= '0;
    end else begin
      pointer <= next_pointer;
      conflict <= lost;
      if (!fill_active) begin
        read_valid <= served;
        read_enable <= enable_next;
      end
    end
  end

  rsd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!fill_active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_macro <= macro;
    read_row <= row_next;
  end

endmodule
