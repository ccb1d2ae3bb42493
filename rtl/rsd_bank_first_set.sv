// Lowest set bit of a vector

module rsd_bank_first_set #(
  parameter int WIDTH = 32,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   any,
  output logic [WIDTH-1:0]       first,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];

  // Form the inclusive prefix OR in log depth
  always_comb begin
    prefix[0] = bits;
    for (int level = 0; level < LEVELS; level++) begin
      prefix[level+1] = prefix[level];
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= 2 ** level) begin
          prefix[level+1][i] = prefix[level][i] | prefix[level][i-2**level];
        end
      end
    end
  end

  // Keep the set bit with nothing set below it
  assign first = bits & ~{prefix[LEVELS][WIDTH-2:0], 1'b0};

  assign any = prefix[LEVELS][WIDTH-1];

  // Encode the one-hot result
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_WIDTH{first[i]}} & INDEX_WIDTH'(i));
    end
  end

endmodule
