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
  logic [3:0]  turn;
  logic [1:0]  lead_lane [4];
  logic [63:0] ahead;
  logic [3:0]  first_asking [4];
  logic [1:0]  first_lane [4];
  logic [3:0]  lane_request [4];
  logic [15:0] request_matrix;
  logic [15:0] match [4];
  logic [15:0] match_selected;
  logic [3:0]  lane_accept [4];
  logic [2:0]  chosen_slot [4];
  logic [3:0]  bank_taken;

  // Let the banks choose one after another from the given one. Each bank takes the requesting
  // lane that no earlier bank has taken and that comes first from its own lead lane.
  function automatic logic [15:0] allocate(input logic [15:0] requests,
                                           input logic [63:0] order, input int first);
    logic [3:0] lane_free;
    logic [3:0] eligible;
    logic [3:0] winner;
    int bank;
    allocate = '0;
    lane_free = '1;
    for (int step = 0; step < 4; step++) begin
      bank = (first + step) % 4;
      for (int lane = 0; lane < 4; lane++) begin
        eligible[lane] = requests[4*lane+bank] & lane_free[lane];
      end
      for (int lane = 0; lane < 4; lane++) begin
        winner[lane] = eligible[lane] & ~(|(eligible & order[16*bank+4*lane +: 4]));
        allocate[4*lane+bank] = winner[lane];
      end
      lane_free = lane_free & ~winner;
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
      .bank_open   (bank_open),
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

  // Rank the lanes of each bank from its lead lane. Bit 16b + 4l + m of ahead is set when
  // lane m comes ahead of lane l at bank b.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        for (int m = 0; m < 4; m++) begin
          ahead[16*b+4*l+m] = 2'(2'(m) - lead_lane[b]) < 2'(2'(l) - lead_lane[b]);
        end
      end
    end
  end

  // Match in all four bank orders at once and keep the one whose turn it is
  for (genvar v = 0; v < 4; v++) begin : g_order
    assign match[v] = allocate(request_matrix, ahead, v);
  end

  always_comb begin
    match_selected = '0;
    for (int v = 0; v < 4; v++) begin
      match_selected = match_selected | ({16{turn[v]}} & match[v]);
    end
    bank_taken = '0;
    for (int l = 0; l < 4; l++) begin
      lane_accept[l] = match_selected[4*l +: 4];
      bank_taken = bank_taken | lane_accept[l];
    end
  end

  // Pass the first choice on only after a cycle in which its bank was open. A bank that opens
  // rarely then waits at the head of the order and chooses first at its next opening, whatever
  // the rhythm in which it opens.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      turn <= 4'd1;
    end else if (|(turn & bank_open)) begin
      turn <= {turn[2:0], turn[3]};
    end
  end

  // Find the first lane from each bank's lead that asks for it
  for (genvar b = 0; b < 4; b++) begin : g_first
    logic [3:0] asking;

    assign asking = {request_matrix[12+b], request_matrix[8+b], request_matrix[4+b], request_matrix[b]};

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign first_asking[b][l] = asking[l] & ~(|(asking & ahead[16*b+4*l +: 4]));
    end

    assign first_lane[b] = {first_asking[b][2] | first_asking[b][3], first_asking[b][1] | first_asking[b][3]};
  end

  // Move a bank's lead past the lane that it granted. A lane ahead of that one that asked as well
  // was taken by a bank that chose earlier, so the lead stays on the first such lane and it keeps
  // its turn.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        lead_lane[b] <= 2'd0;
      end else if (bank_taken[b]) begin
        lead_lane[b] <= first_lane[b] + {1'b0, |({match_selected[12+b], match_selected[8+b], match_selected[4+b],
                                                  match_selected[b]} & first_asking[b])};
      end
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
