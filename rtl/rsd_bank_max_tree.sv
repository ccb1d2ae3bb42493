// Pipelined search for the bin with the largest key

module rsd_bank_max_tree #(
  parameter int BINS = 32,
  parameter int KEY_WIDTH = 5,
  parameter int LEVELS_PER_STAGE = 2,
  parameter int INDEX_WIDTH = $clog2(BINS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [BINS-1:0]           valid,
  input  logic [BINS*KEY_WIDTH-1:0] keys,
  output logic                      found,
  output logic [INDEX_WIDTH-1:0]    index
);

  // Nodes are numbered as a heap, with the leaves from LEAVES upwards
  localparam int LEAVES = 2 ** INDEX_WIDTH;
  localparam int NODE_WIDTH = 1 + KEY_WIDTH + INDEX_WIDTH;

  logic [NODE_WIDTH-1:0] node [1:2*LEAVES-1];

  // Keep the right child only if it is valid and its key is larger
  function automatic logic [NODE_WIDTH-1:0] larger(
    input logic [NODE_WIDTH-1:0] left,
    input logic [NODE_WIDTH-1:0] right
  );
    logic                 left_valid;
    logic                 right_valid;
    logic [KEY_WIDTH-1:0] left_key;
    logic [KEY_WIDTH-1:0] right_key;
    left_valid = 1'(left >> (NODE_WIDTH - 1));
    right_valid = 1'(right >> (NODE_WIDTH - 1));
    left_key = KEY_WIDTH'(left >> INDEX_WIDTH);
    right_key = KEY_WIDTH'(right >> INDEX_WIDTH);
    return (right_valid & (~left_valid | (right_key > left_key))) ? right : left;
  endfunction

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < BINS) begin : g_bin
      assign node[LEAVES+leaf] = {valid[leaf], keys[KEY_WIDTH*leaf +: KEY_WIDTH], INDEX_WIDTH'(leaf)};
    end else begin : g_empty
      assign node[LEAVES+leaf] = '0;
    end
  end

  // Register every few levels and at the root
  for (genvar position = 1; position < LEAVES; position++) begin : g_node
    localparam int HEIGHT = INDEX_WIDTH + 1 - $clog2(position + 1);
    logic [NODE_WIDTH-1:0] winner;

    assign winner = larger(node[2*position], node[2*position+1]);

    if ((position == 1) || (HEIGHT % LEVELS_PER_STAGE == 0)) begin : g_stage
      logic [NODE_WIDTH-1:0] held;
      always_ff @(posedge clk) begin
        if (rst) begin
          held <= '0;
        end else begin
          held <= winner;
        end
      end
      assign node[position] = held;
    end else begin : g_pass
      assign node[position] = winner;
    end
  end

  assign found = 1'(node[1] >> (NODE_WIDTH - 1));
  assign index = INDEX_WIDTH'(node[1]);

endmodule
