// AHB-Lite slave response rules

module rsd_tb_ahb_checker
  import rsd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  output int          errors
);

  localparam int WAIT_LIMIT = 200;

  // Data phase of this slave
  logic       phase_active = 1'b0;
  logic       phase_illegal = 1'b0;
  logic [11:0] phase_address = '0;
  int         phase_cycles = 0;
  logic       error_first_seen = 1'b0;
  int         reset_edges = 0;

  initial begin
    errors = 0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0.3f ns AHB: %s", $realtime, message);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // Check the reset response from the second edge on, once the synchronizer has asserted
      reset_edges++;
      if (armed && reset_edges >= 2 && !(hreadyout && !hresp)) begin
        fail($sformatf("hreadyout %0b hresp %0b during fabric reset, expected 1 and 0", hreadyout, hresp));
      end
      phase_active = 1'b0;
      error_first_seen = 1'b0;
    end else if (!armed) begin
      reset_edges = 0;
      phase_active = 1'b0;
      error_first_seen = 1'b0;
    end else begin
      reset_edges = 0;

      // Judge the cycle of the data phase that ends at this edge
      if (!phase_active) begin
        if (!hreadyout || hresp) begin
          fail($sformatf("hreadyout %0b hresp %0b with no open data phase, expected a zero-wait OKAY",
                         hreadyout, hresp));
        end
      end else begin
        phase_cycles++;
        if (error_first_seen) begin
          if (!(hreadyout && hresp)) begin
            fail($sformatf("second ERROR cycle of %s shows hreadyout %0b hresp %0b",
                           register_name(phase_address), hreadyout, hresp));
          end
          phase_active = 1'b0;
          error_first_seen = 1'b0;
        end else if (!hreadyout && hresp) begin
          error_first_seen = 1'b1;
        end else if (hreadyout && hresp) begin
          fail($sformatf("ERROR of %s without its first cycle (hreadyout low)", register_name(phase_address)));
          phase_active = 1'b0;
        end else if (hreadyout) begin
          if (phase_illegal) begin
            fail($sformatf("illegal access to %s answered OKAY", register_name(phase_address)));
          end
          phase_active = 1'b0;
        end

        // An illegal access is answered at once
        if (phase_active && phase_illegal && phase_cycles == 1 && !(hresp && !hreadyout)) begin
          fail($sformatf("illegal access to %s: first data cycle hreadyout %0b hresp %0b, expected 0 and 1",
                         register_name(phase_address), hreadyout, hresp));
        end
        if (phase_active && phase_cycles > WAIT_LIMIT) begin
          fail($sformatf("access to %s has waited %0d cycles", register_name(phase_address), phase_cycles));
          phase_active = 1'b0;
        end
      end

      // Capture the next address phase
      if (hready) begin
        if (phase_active) begin
          fail("address phase taken while a data phase is open");
        end
        phase_active = hsel && htrans[1];
        phase_illegal = !access_legal(haddr, hsize);
        phase_address = haddr;
        phase_cycles = 0;
        error_first_seen = 1'b0;
      end
    end
  end

endmodule
