// Four-state reset check

module four_state_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF_PS    = 588;
  localparam int FABRIC_HALF_PS  = 1000;
  localparam int FABRIC_PHASE_PS = 317;
  localparam int RESET_PS        = 33000;
  localparam int SETTLE_CYCLES   = 100;

  // Clocks and resets
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  // Outputs
  logic [3:0]   hit_ready;
  logic         launch_valid;
  logic [63:0]  launch_header;
  logic [511:0] launch_data;
  logic         fill_ready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [23:0]  scan_out;

  int unknown_count = 0;

  // Hold the inputs idle, with launch_ready and ahb_hready high
  exuma_rsd u_dut (
    .hit_valid    ('0),
    .hit_data     ('0),
    .launch_ready (1'b1),
    .fill_valid   (1'b0),
    .fill_addr    ('0),
    .fill_data    ('0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .*
  );

  // Clocks
  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE_PS);
    forever #(FABRIC_HALF_PS) fabric_clk = ~fabric_clk;
  end

  // Report one control bit that is neither 0 nor 1
  task automatic check_bit(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      $display("four_state_tb: unknown %s = %b", name, value);
    end
  endtask

  // Count the unknown bits of a data output
  function automatic int unknown_bits(input logic [511:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    $display("four_state_tb: both resets low from 0 ns for %0d ps", RESET_PS);
    #(RESET_PS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("four_state_tb: resets released at %0t ps", $time);

    // Run on, then sample between core edges
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("four_state_tb: checking control outputs at %0t ps, %0d core cycles after release",
             $time, SETTLE_CYCLES);

    // Check control outputs bit by bit
    for (int lane = 0; lane < 4; lane++) begin
      check_bit($sformatf("hit_ready[%0d]", lane), hit_ready[lane]);
    end
    check_bit("fill_ready", fill_ready);
    check_bit("launch_valid", launch_valid);
    check_bit("ahb_hreadyout", ahb_hreadyout);
    check_bit("ahb_hresp", ahb_hresp);
    $display("four_state_tb: hit_ready=%b fill_ready=%b launch_valid=%b ahb_hreadyout=%b ahb_hresp=%b",
             hit_ready, fill_ready, launch_valid, ahb_hreadyout, ahb_hresp);

    // Note unknown data bits, which are legal while no beat or read has been given
    $display("four_state_tb: unknown data bits, not checked: launch_header %0d, launch_data %0d, ahb_hrdata %0d",
             unknown_bits(512'(launch_header), 64), unknown_bits(launch_data, 512),
             unknown_bits(512'(ahb_hrdata), 32));

    $display("four_state_tb: %0d unknown control bits", unknown_count);
    if (unknown_count == 0) begin
      $display("four_state_tb: result pass");
    end else begin
      $display("four_state_tb: result fail");
    end
    $finish;
  end

endmodule
