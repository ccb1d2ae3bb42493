// Sort bank input buffer

// PLACES counts the head register and the array behind it, one place for each credit of the top
module rsd_bank_input #(
  parameter int PLACES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [15:0]  in_program,
  input  logic [127:0] in_entry,
  input  logic         accept,
  output logic         entry_valid,
  output logic [15:0]  entry_program,
  output logic [127:0] entry_data,
  output logic         next_load,
  output logic         next_at_pins,
  output logic [15:0]  next_program,
  output logic         credit
);

  localparam int ARRAY_PLACES = PLACES - 1;
  localparam int POINTER_WIDTH = $clog2(ARRAY_PLACES);
  localparam int COUNT_WIDTH = $clog2(ARRAY_PLACES + 1);

  logic                     port_valid;
  logic [143:0]             port_data;
  logic [143:0]             place_data [ARRAY_PLACES];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   fill_count;
  logic                     array_empty;
  logic                     head_valid;
  logic                     head_free;
  logic                     port_taken;
  logic                     port_kept;
  logic                     head_load;
  logic                     push;
  logic                     pop;
  logic [143:0]             head_data_next;
  logic [143:0]             head_data;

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

  // Offer the head entry to the bin stage, or the boundary register while the head is empty.
  // The array is never used while the head is empty.
  assign entry_valid = head_valid | port_valid;
  assign entry_program = head_valid ? head_data[143:128] : port_data[143:128];
  assign entry_data = head_valid ? head_data[127:0] : port_data[127:0];

  // Steer the captured entry to the bin stage, the head or behind it
  assign array_empty = (fill_count == '0);
  assign head_free = ~head_valid | accept;
  assign port_taken = ~head_valid & accept;
  assign port_kept = port_valid & ~port_taken;
  assign pop = head_valid & accept & ~array_empty;
  assign push = port_valid & ~(head_free & array_empty);
  assign head_load = head_free & (~array_empty | port_kept);
  assign head_data_next = array_empty ? port_data : place_data[read_pointer];

  // Store the places
  for (genvar place = 0; place < ARRAY_PLACES; place++) begin : g_place
    rsd_bank_gated_register #(
      .WIDTH (144)
    ) u_place (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & (write_pointer == POINTER_WIDTH'(place))),
      .d       (port_data),
      .q       (place_data[place])
    );
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ARRAY_PLACES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ARRAY_PLACES - 1)) ? '0 : write_pointer + 1'b1;
      end
      fill_count <= fill_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Hold the entry that waits for the bin stage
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
      head_valid <= ~head_free | ~array_empty | port_kept;
      credit <= accept;
    end
  end

  // Name the entry that the bin stage sees in the next cycle if it takes a new one. That is
  // the next array place, the boundary register behind a head entry, or else the entry at
  // the input pins, since the boundary register then reaches the bin stage directly. The
  // choice does not depend on accept, so the late accept only picks this compare or the held one.
  assign next_load = accept | ~entry_valid;
  assign next_at_pins = array_empty & ~(head_valid & port_valid);
  assign next_program = array_empty ? port_data[143:128] : place_data[read_pointer][143:128];

endmodule
