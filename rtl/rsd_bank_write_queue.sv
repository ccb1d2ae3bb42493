// Sort bank write queue of one macro

module rsd_bank_write_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            push,
  input  logic [7:0]      push_row,
  input  logic [127:0]    push_data,
  input  logic            pop,
  output logic            room,
  output logic [1:0]      entry_valid,
  output logic [1:0][7:0] entry_row,
  output logic [127:0]    head_data
);

  // Two places used as a ring, so the late pop only moves a pointer and never the data
  logic [1:0]   place_valid;
  logic [135:0] place_word [2];
  logic         read_pointer;
  logic         write_pointer;

  for (genvar place = 0; place < 2; place++) begin : g_place
    rsd_bank_gated_register #(
      .WIDTH (136)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & (write_pointer == 1'(place))),
      .d       ({push_row, push_data}),
      .q       (place_word[place])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 2'b00;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      for (int place = 0; place < 2; place++) begin
        if (push & (write_pointer == 1'(place))) begin
          place_valid[place] <= 1'b1;
        end else if (pop & (read_pointer == 1'(place))) begin
          place_valid[place] <= 1'b0;
        end
      end
    end
  end

  // Take a new write only while one place is empty at the start of the cycle
  assign room = ~(&place_valid);

  // Present the head first
  assign entry_valid = read_pointer ? {place_valid[0], place_valid[1]} : place_valid;
  assign entry_row[0] = place_word[read_pointer][135:128];
  assign entry_row[1] = place_word[~read_pointer][135:128];
  assign head_data = place_word[read_pointer][127:0];

endmodule
