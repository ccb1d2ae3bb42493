// Launch arbiter

module rsd_launch_arbiter (
  input  logic        core_clk,
  input  logic        rst,
  input  logic [3:0]  wave_request,
  input  logic [15:0] wave_ready_count,
  input  logic [2:0]  fifo_held,
  output logic [3:0]  take,
  output logic        beat_arriving
);

  logic       take_any;
  logic       room;
  logic [3:0] beats_left;
  logic [1:0] current_bank;
  logic [1:0] pointer;
  logic [3:0] started;
  logic [3:0] started_before;
  logic [3:0] eligible;
  logic [3:0] selected;
  logic [1:0] selected_bank;
  logic       select_new;
  logic       continue_wave;

  // Pick the first request at or after the pointer
  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [1:0] pointer_value);
    logic found;
    logic [1:0] index;
    round_robin = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = pointer_value + k[1:0];
      if (!found && requests[index]) begin
        round_robin[index] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  assign take_any = |take;

  // Count every beat held or on its way against the four FIFO places
  assign room = ({1'b0, fifo_held} + {3'd0, beat_arriving} + {3'd0, take_any}) <= 4'd3;

  // Ignore a request for two cycles after its wave's first take, because it still shows that wave
  assign eligible = wave_request & ~started & ~started_before;
  assign selected = round_robin(eligible, pointer);
  assign selected_bank[0] = selected[1] | selected[3];
  assign selected_bank[1] = selected[2] | selected[3];

  // Finish the current wave before another bank is chosen, pausing only for FIFO room
  assign continue_wave = room & (beats_left != 4'd0);
  assign select_new = room & (beats_left == 4'd0) & (|eligible);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      take <= '0;
      beats_left <= '0;
      current_bank <= '0;
      pointer <= '0;
      started <= '0;
      started_before <= '0;
      beat_arriving <= 1'b0;
    end else begin
      beat_arriving <= take_any;
      started_before <= started;
      if (continue_wave) begin
        take <= 4'b0001 << current_bank;
        beats_left <= beats_left - 4'd1;
        started <= '0;
      end else if (select_new) begin
        take <= selected;
        beats_left <= wave_ready_count[4*selected_bank +: 4] - 4'd1;
        current_bank <= selected_bank;
        pointer <= selected_bank + 2'd1;
        started <= selected;
      end else begin
        take <= '0;
        started <= '0;
      end
    end
  end

endmodule
