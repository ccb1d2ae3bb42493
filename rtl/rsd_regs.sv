// Register block, core half of the register bridge

module rsd_regs (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic [4:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic        acknowledge_executed,
  output logic [31:0] read_data,
  input  logic        fabric_reset,
  input  logic [3:0]  evt_hit,
  input  logic [3:0]  evt_range,
  input  logic [3:0]  evt_conflict,
  input  logic        evt_fill,
  input  logic [3:0]  evt_chunk_wait,
  input  logic        launched,
  input  logic [2:0]  launched_rays,
  input  logic        launched_last,
  input  logic [1:0]  launched_reason,
  output logic        cfg_age_enable,
  output logic [31:0] cfg_table_base,
  output logic [14:0] cfg_age_limit,
  output logic [6:0]  cfg_watermark
);

  localparam int COUNTERS = 11;

  logic        request_sync;
  logic        fabric_in_reset;
  logic        hold;
  logic        perform;
  logic [18:0] write_select;
  logic        range_error;
  logic [3:0]  hit_event;
  logic [3:0]  range_event;
  logic [3:0]  conflict_event;
  logic        fill_event;
  logic [3:0]  chunk_wait_event;
  logic [2:0]  increment [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic [31:0] register_value;
  logic        base_clk;
  logic        read_clk;

  function automatic logic [2:0] popcount(input logic [3:0] bits);
    popcount = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  // See the fabric's request and reset through synchronizers
  rsd_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  rsd_sync u_fabric_reset_sync (
    .clk      (core_clk),
    .async_in (fabric_reset),
    .sync_out (fabric_in_reset)
  );

  // Hold this half clear from the first reset stage until the later of both resets ends
  assign hold = core_rst | rst | fabric_in_reset;
  assign perform = (request_sync != acknowledge_toggle) & ~hold;

  // Answer a request once, with the executed bit beside the toggle
  always_ff @(posedge core_clk) begin
    if (hold) begin
      acknowledge_toggle <= 1'b0;
      acknowledge_executed <= 1'b0;
    end else if (perform) begin
      acknowledge_toggle <= request_sync;
      acknowledge_executed <= 1'b1;
    end
  end

  // Decode the register written
  always_comb begin
    for (int k = 0; k < 19; k++) begin
      write_select[k] = perform & request_write & (request_index == 5'(k));
    end
  end

  // Configuration registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_age_enable <= 1'b1;
      cfg_age_limit <= 15'h0400;
      cfg_watermark <= 7'd8;
    end else begin
      if (write_select[0]) begin
        cfg_age_enable <= request_data[0];
      end
      if (write_select[2]) begin
        cfg_age_limit <= request_data[14:0];
      end
      if (write_select[3]) begin
        cfg_watermark <= request_data[6:0];
      end
    end
  end

  rsd_clock_gate u_base_gate (
    .clk         (core_clk),
    .enable      (rst | write_select[1]),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (rst) begin
      cfg_table_base <= '0;
    end else begin
      cfg_table_base <= request_data;
    end
  end

  // Capture the partitions' events
  always_ff @(posedge core_clk) begin
    if (rst) begin
      hit_event <= '0;
      range_event <= '0;
      conflict_event <= '0;
      fill_event <= 1'b0;
      chunk_wait_event <= '0;
    end else begin
      hit_event <= evt_hit;
      range_event <= evt_range;
      conflict_event <= evt_conflict;
      fill_event <= evt_fill;
      chunk_wait_event <= evt_chunk_wait;
    end
  end

  // Keep range_error set when an event meets a clearing write
  always_ff @(posedge core_clk) begin
    if (rst) begin
      range_error <= 1'b0;
    end else if (|range_event) begin
      range_error <= 1'b1;
    end else if (write_select[4] && request_data[0]) begin
      range_error <= 1'b0;
    end
  end

  // Counters from 0x020 on
  assign increment[0] = popcount(hit_event);
  assign increment[1] = launched ? launched_rays : 3'd0;
  assign increment[2] = {2'd0, launched & launched_last};
  assign increment[3] = {2'd0, launched & launched_last & (launched_reason == 2'd0)};
  assign increment[4] = {2'd0, launched & launched_last & (launched_reason == 2'd1)};
  assign increment[5] = {2'd0, launched & launched_last & (launched_reason == 2'd2)};
  assign increment[6] = {2'd0, launched & launched_last & (launched_reason == 2'd3)};
  assign increment[7] = popcount(range_event);
  assign increment[8] = {2'd0, fill_event};
  assign increment[9] = popcount(conflict_event);
  assign increment[10] = popcount(chunk_wait_event);

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    rsd_regs_counter u_counter (
      .core_clk   (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .write      (write_select[8+k]),
      .write_data (request_data),
      .increment  (increment[k]),
      .count      (count[k])
    );
  end

  // Read the register at the cycle of the request
  always_comb begin
    register_value = '0;
    case (request_index)
      5'd0: register_value = {31'd0, cfg_age_enable};
      5'd1: register_value = cfg_table_base;
      5'd2: register_value = {17'd0, cfg_age_limit};
      5'd3: register_value = {25'd0, cfg_watermark};
      5'd4: register_value = {31'd0, range_error};
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (request_index == 5'(8 + k)) begin
            register_value = count[k];
          end
        end
      end
    endcase
  end

  rsd_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (perform & ~request_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= register_value;
  end

endmodule
