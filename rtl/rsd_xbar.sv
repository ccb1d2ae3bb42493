// Crossbar scheduler

module rsd_xbar (
  input  logic          core_clk,
  input  logic          rst,
  input  logic [31:0]   slot_valid,
  input  logic [63:0]   slot_bank,
  output logic [3:0]    grant_valid,
  output logic [11:0]   grant_slot,
  input  logic [3:0]    bank_in_credit,
  input  logic [3:0]    bank_in_ready
);

  logic [3:0]  bank_ready;
  logic [3:0]  credit_return;
  logic [3:0]  credit [4];
  logic [3:0]  bank_granted;
  logic [3:0]  bank_open;
  logic [7:0]  turn;
  logic [3:0]  lane_request [4];
  logic [15:0] request_matrix;
  logic [15:0] match [8];
  logic [15:0] match_selected;
  logic [3:0]  lane_accept [4];
  logic [2:0]  chosen_slot [4];
  logic [3:0]  bank_taken;

  // Match lanes to banks one diagonal at a time. The cells of a diagonal never share a lane or a
  // bank, so each diagonal grants all its free requests at once.
  function automatic logic [15:0] wavefront(input logic [15:0] requests, input int start,
                                            input int direction);
    logic [3:0] lane_free;
    logic [3:0] bank_free;
    int bank;
    wavefront = '0;
    lane_free = '1;
    bank_free = '1;
    for (int step = 0; step < 4; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank = (direction == 0) ? ((start + step + lane) % 4) : ((start + step + 4 - lane) % 4);
        if (requests[4*lane+bank] && lane_free[lane] && bank_free[bank]) begin
          wavefront[4*lane+bank] = 1'b1;
          lane_free[lane] = 1'b0;
          bank_free[bank] = 1'b0;
        end
      end
    end
  endfunction

  // Track each lane's slots
  for (genvar l = 0; l < 4; l++) begin : g_lane
    rsd_xbar_lane u_lane (
      .core_clk    (core_clk),
      .rst         (rst),
      .slot_valid  (slot_valid[8*l +: 8]),
      .slot_bank   (slot_bank[16*l +: 16]),
      .accept      (lane_accept[l]),
      .request     (lane_request[l]),
      .chosen_slot (chosen_slot[l])
    );
  end

  // Capture the banks' flow control
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bank_ready <= '0;
      credit_return <= '0;
    end else begin
      bank_ready <= bank_in_ready;
      credit_return <= bank_in_credit;
    end
  end

  // Open a bank that is ready and keeps a credit after last cycle's grant
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = bank_ready[b] & (credit[b] != 4'd0) & ~((credit[b] == 4'd1) & bank_granted[b]);
    end
  end

  // Gather the requests of open banks
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      request_matrix[4*l +: 4] = lane_request[l] & bank_open;
    end
  end

  // Match in all eight priority orders at once and keep the one whose turn it is
  for (genvar v = 0; v < 8; v++) begin : g_order
    assign match[v] = wavefront(request_matrix, v % 4, v / 4);
  end

  always_comb begin
    match_selected = '0;
    for (int v = 0; v < 8; v++) begin
      match_selected = match_selected | ({16{turn[v]}} & match[v]);
    end
    bank_taken = '0;
    for (int l = 0; l < 4; l++) begin
      lane_accept[l] = match_selected[4*l +: 4];
      bank_taken = bank_taken | lane_accept[l];
    end
  end

  // Rotate the first diagonal every cycle and flip the diagonals' direction every four cycles,
  // so that any two lanes that want one bank win it equally often
  always_ff @(posedge core_clk) begin
    if (rst) begin
      turn <= 8'd1;
    end else begin
      turn <= {turn[6:0], turn[7]};
    end
  end

  // Spend a credit for each grant, one cycle later
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        credit[b] <= 4'd8;
      end else begin
        credit[b] <= credit[b] - {3'd0, bank_granted[b]} + {3'd0, credit_return[b]};
      end
    end
    if (rst) begin
      bank_granted <= '0;
    end else begin
      bank_granted <= bank_taken;
    end
  end

  // Register the grants
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst) begin
        grant_valid[l] <= 1'b0;
        grant_slot[3*l +: 3] <= '0;
      end else begin
        grant_valid[l] <= |lane_accept[l];
        grant_slot[3*l +: 3] <= chosen_slot[l];
      end
    end
  end

endmodule
