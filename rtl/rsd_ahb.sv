// AHB-Lite slave and fabric half of the register bridge

module rsd_ahb (
  input  logic        fabric_clk,
  input  logic        front_reset,
  input  logic        front_reset_late,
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
  logic       taken_in_reset;
  logic       hold_idle;
  logic [1:0] acknowledge_sync;
  logic       acknowledge_seen;
  logic       core_in_reset;
  logic       bridge_clear;
  logic       launch;
  logic       answered;
  logic       data_clk;
  logic       read_clk;

  // Decode the address phase. The registers below call these from their own processes, so that the
  // pins are read at the rising edge and nowhere else.
  function automatic logic address_phase(input logic select, input logic ready, input logic [1:0] trans);
    return select & ready & trans[1];
  endfunction

  function automatic logic access_legal(input logic [11:0] address, input logic [2:0] size);
    logic [4:0] word;
    logic       mapped;
    word = address[6:2];
    mapped = (address[11:7] == 5'd0) & ((word <= 5'd4) | ((word >= 5'd8) & (word <= 5'd18)));
    return (size == 3'b010) & (address[1:0] == 2'b00) & mapped;
  endfunction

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

  // Take an address phase once the synchronized reset has been high for an edge. The synchronizer
  // is still high at the first two edges after fabric_rst_n rises, and a master drives IDLE while the
  // pin is low, so only those two edges of a reset carry one.
  always_ff @(posedge fabric_clk) begin
    taken_in_reset <= front_reset_late & address_phase(ahb_hsel, ahb_hready, ahb_htrans);
  end

  // Force the idle response while the synchronized reset is high. It is forced after the registers
  // because the first edge of a reset after power-up starts from an unknown state.
  assign hold_idle = front_reset & ~taken_in_reset;
  assign ahb_hreadyout = state[2] | hold_idle;
  assign ahb_hresp = state[1] & ~hold_idle;

  // Start the toggle handshake once both halves of the bridge are clear
  assign launch = (state == WAIT) & ~bridge_clear;

  // Answer IDLE at once, an illegal access or one during a core reset with ERROR, and wait for the
  // core otherwise. A reset drops the open access unless it was taken in the reset itself.
  always_ff @(posedge fabric_clk) begin
    if (hold_idle && !(front_reset_late && address_phase(ahb_hsel, ahb_hready, ahb_htrans))) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, ERROR2: begin
          if (!address_phase(ahb_hsel, ahb_hready, ahb_htrans)) begin
            state <= IDLE;
          end else if (access_legal(ahb_haddr, ahb_hsize) && !core_in_reset) begin
            state <= WAIT;
          end else begin
            state <= ERROR1;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR1;
          end else if (launch) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (bridge_clear) begin
            state <= ERROR1;
          end else if (!answered) begin
            state <= OPEN;
          end else if (acknowledge_sync[1]) begin
            state <= IDLE;
          end else begin
            state <= ERROR1;
          end
        end
        ERROR1: begin
          state <= ERROR2;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the access in its address phase. Only an idle data phase may load, so that a bus that
  // the reset shows ready never overwrites an access still open at the core.
  always_ff @(posedge fabric_clk) begin
    if (state[2] && address_phase(ahb_hsel, ahb_hready, ahb_htrans) && access_legal(ahb_haddr, ahb_hsize)) begin
      request_index <= ahb_haddr[6:2];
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
