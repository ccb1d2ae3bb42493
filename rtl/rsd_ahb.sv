// AHB-Lite slave and fabric half of the register bridge

module rsd_ahb (
  input  logic        fabric_clk,
  input  logic        front_reset,
  input  logic        bridge_reset,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request_toggle,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        acknowledge_executed,
  input  logic [31:0] read_data,
  input  logic        core_reset
);

  // State codes carry hreadyout and hresp in their upper bits
  localparam logic [2:0] IDLE   = 3'b100;
  localparam logic [2:0] ERROR2 = 3'b110;
  localparam logic [2:0] ERROR1 = 3'b010;
  localparam logic [2:0] WAIT   = 3'b000;
  localparam logic [2:0] OPEN   = 3'b001;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       transfer;
  logic       legal;
  logic       mapped;
  logic [4:0] word;
  logic [1:0] recent_transfer;
  logic       idle_reset;
  logic [1:0] acknowledge_sync;
  logic       acknowledge_seen;
  logic       core_in_reset;
  logic       bridge_clear;
  logic       launch;
  logic       answered;
  logic       data_clk;
  logic       read_clk;

  assign ahb_hreadyout = state[2];
  assign ahb_hresp = state[1];

  // See the core's answer and reset through synchronizers
  rsd_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk      (fabric_clk),
    .async_in ({acknowledge_executed, acknowledge_toggle}),
    .sync_out (acknowledge_sync)
  );

  rsd_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  // Delay the toggle one more cycle so that the executed bit has settled beside it
  always_ff @(posedge fabric_clk) begin
    acknowledge_seen <= acknowledge_sync[0];
  end

  assign bridge_clear = bridge_reset | core_in_reset;
  assign answered = acknowledge_seen == request_toggle;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[6:2];
  assign mapped = (ahb_haddr[11:7] == 5'd0) & ((word <= 5'd4) | ((word >= 5'd8) & (word <= 5'd18)));
  assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & mapped;

  // Keep an access that arrives while the synchronized reset is still high after the pin has risen.
  // A master drives IDLE during reset, so a transfer seen in reset belongs to the first cycles after it.
  always_ff @(posedge fabric_clk) begin
    recent_transfer[0] <= transfer;
    recent_transfer[1] <= recent_transfer[0];
  end

  assign idle_reset = front_reset & ~transfer & ~recent_transfer[0] & ~recent_transfer[1];

  // Answer IDLE at once, an illegal access or one during a core reset with ERROR, and wait for the
  // core otherwise
  always_comb begin
    case (state)
      IDLE, ERROR2: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (legal && !core_in_reset) begin
          state_next = WAIT;
        end else begin
          state_next = ERROR1;
        end
      end
      WAIT: begin
        if (core_in_reset) begin
          state_next = ERROR1;
        end else if (!bridge_clear) begin
          state_next = OPEN;
        end else begin
          state_next = WAIT;
        end
      end
      OPEN: begin
        if (bridge_clear) begin
          state_next = ERROR1;
        end else if (!answered) begin
          state_next = OPEN;
        end else if (acknowledge_sync[1]) begin
          state_next = IDLE;
        end else begin
          state_next = ERROR1;
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign launch = (state == WAIT) & ~bridge_clear & ~idle_reset;

  always_ff @(posedge fabric_clk) begin
    if (idle_reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Capture the access in its address phase
  always_ff @(posedge fabric_clk) begin
    if (transfer && legal) begin
      request_index <= word;
      request_write <= ahb_hwrite;
    end
  end

  // Toggle the request. A clear returns it to zero, as it does the core's acknowledge.
  always_ff @(posedge fabric_clk) begin
    if (bridge_clear) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Hold the write data from the data phase until the next launch
  rsd_clock_gate u_data_gate (
    .clk         (fabric_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= ahb_hwdata;
  end

  // Return read data from a register
  rsd_clock_gate u_read_gate (
    .clk         (fabric_clk),
    .enable      ((state == OPEN) & ~bridge_clear & answered & acknowledge_sync[1] & ~request_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= read_data;
  end

endmodule
