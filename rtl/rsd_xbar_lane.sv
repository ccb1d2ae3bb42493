// Crossbar lane slot tracker

module rsd_xbar_lane (
  input  logic        core_clk,
  input  logic        rst,
  input  logic [7:0]  slot_valid,
  input  logic [15:0] slot_bank,
  input  logic [3:0]  accept,
  input  logic [3:0]  bank_open,
  output logic [3:0]  request,
  output logic [2:0]  chosen_slot
);

  logic [7:0] masked;
  logic [7:0] seen_valid;
  logic [7:0] arrived;
  logic [7:0] available;
  logic [7:0] in_bank [4];
  logic [7:0] oldest [4];
  logic [7:0] chosen;
  logic [7:0] oldest_any;
  logic [7:0] watched;
  logic [4:0] wait_count;
  logic [1:0] held_bank;
  logic [1:0] oldest_bank;
  logic       oldest_stays;
  logic       held;

  // older[i][j] is set when slot i became valid before slot j
  logic [7:0] older [8];

  assign available = slot_valid & ~masked;
  assign arrived = slot_valid & ~seen_valid;

  // Keep one age bit for each pair. Of two slots arriving together the lower one counts as older.
  // Compare with the updated bit, so that a slot is the youngest in its first valid cycle.
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < 8; j++) begin : g_pair
      logic first;
      logic first_next;

      assign first_next = arrived[j] | (first & ~arrived[i]);

      always_ff @(posedge core_clk) begin
        if (rst) begin
          first <= 1'b0;
        end else begin
          first <= first_next;
        end
      end

      assign older[i][j] = first_next;
      assign older[j][i] = ~first_next;
    end
  end

  // Find the oldest available slot of each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic [1:0] BANK = b;

    for (genvar s = 0; s < 8; s++) begin : g_slot
      assign in_bank[b][s] = available[s] & (slot_bank[2*s +: 2] == BANK);
    end

    for (genvar s = 0; s < 8; s++) begin : g_oldest
      logic [7:0] beaten_by;

      for (genvar j = 0; j < 8; j++) begin : g_rival
        assign beaten_by[j] = in_bank[b][j] & older[j][s];
      end

      assign oldest[b][s] = in_bank[b][s] & ~(|beaten_by);
    end

    assign request[b] = |in_bank[b] & ~(held & bank_open[held_bank] & (held_bank != BANK));
  end

  // Find the oldest available slot of any bank
  for (genvar s = 0; s < 8; s++) begin : g_oldest_any
    logic [7:0] beaten_by;

    for (genvar j = 0; j < 8; j++) begin : g_rival
      assign beaten_by[j] = available[j] & older[j][s];
    end

    assign oldest_any[s] = available[s] & ~(|beaten_by);
  end

  always_comb begin
    oldest_bank = 2'd0;
    for (int s = 0; s < 8; s++) begin
      oldest_bank = oldest_bank | ({2{oldest_any[s]}} & slot_bank[2*s +: 2]);
    end
  end

  // Compare the oldest slot with last cycle's before the grant is known, so that little logic
  // follows the match. A slot granted last cycle is masked now and no longer the oldest.
  assign oldest_stays = (oldest_any == watched) & (|oldest_any);

  // Hold the lane to the bank of its oldest slot once that slot has waited 16 cycles, in the
  // cycles in which that bank is open. While a closed bank keeps the first choice, a bank that
  // chooses earlier can otherwise take the lane in every cycle in which the later bank opens, and
  // the slot waits for ever. A closed bank holds nothing, so a blocked bank still never stops the
  // lane's other slots.
  assign held = wait_count[4];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      watched <= '0;
      wait_count <= '0;
      held_bank <= '0;
    end else begin
      watched <= oldest_any;
      held_bank <= oldest_bank;
      if (oldest_stays && !(|(oldest_any & chosen))) begin
        wait_count <= wait_count + {4'd0, ~wait_count[4]};
      end else begin
        wait_count <= '0;
      end
    end
  end

  // Take the oldest slot of the accepted bank
  assign chosen = ({8{accept[0]}} & oldest[0]) | ({8{accept[1]}} & oldest[1])
                | ({8{accept[2]}} & oldest[2]) | ({8{accept[3]}} & oldest[3]);
  assign chosen_slot[0] = chosen[1] | chosen[3] | chosen[5] | chosen[7];
  assign chosen_slot[1] = chosen[2] | chosen[3] | chosen[6] | chosen[7];
  assign chosen_slot[2] = chosen[4] | chosen[5] | chosen[6] | chosen[7];

  // Mask a granted slot until the lookup shows it empty
  always_ff @(posedge core_clk) begin
    if (rst) begin
      masked <= '0;
      seen_valid <= '0;
    end else begin
      masked <= (masked & slot_valid) | chosen;
      seen_valid <= slot_valid;
    end
  end

endmodule
