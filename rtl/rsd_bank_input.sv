// Sort bank input buffer

module rsd_bank_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [15:0]  in_program,
  input  logic [127:0] in_entry,
  input  logic         head_take,
  output logic         head_valid,
  output logic [15:0]  head_program,
  output logic [127:0] head_entry,
  output logic         next_load,
  output logic [15:0]  next_program,
  output logic         credit
);

  // The head register is one of the eight places, the array holds the other seven
  localparam int PLACES = 7;

  logic         port_valid;
  logic [143:0] port_data;
  logic [143:0] place_data [PLACES];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   fill_count;
  logic         array_empty;
  logic         head_free;
  logic         head_load;
  logic         push;
  logic         pop;
  logic [143:0] head_data_next;
  logic [143:0] head_data;

  // Capture the boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= {in_program, in_entry};
  end

  // Steer the captured entry to the head or behind it
  assign array_empty = (fill_count == 3'd0);
  assign head_free = ~head_valid | head_take;
  assign pop = head_free & ~array_empty;
  assign push = port_valid & ~(head_free & array_empty);
  assign head_load = head_free & (~array_empty | port_valid);
  assign head_data_next = array_empty ? port_data : place_data[read_pointer];

  // Store the places
  for (genvar place = 0; place < PLACES; place++) begin : g_place
    rsd_bank_gated_register #(
      .WIDTH (144)
    ) u_place (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & (write_pointer == 3'(place))),
      .d       (port_data),
      .q       (place_data[place])
    );
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      fill_count <= 3'd0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == 3'(PLACES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 3'(PLACES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      fill_count <= fill_count + 3'(push) - 3'(pop);
    end
  end

  // Hold the head entry for the bin stage
  rsd_bank_gated_register #(
    .WIDTH (144)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (head_data_next),
    .q       (head_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      head_valid <= ~head_free | ~array_empty | port_valid;
      credit <= head_take;
    end
  end

  assign head_program = head_data[143:128];
  assign head_entry = head_data[127:0];

  // Tell the bin stage which program the head holds in the next cycle
  assign next_load = head_load;
  assign next_program = head_data_next[143:128];

endmodule
