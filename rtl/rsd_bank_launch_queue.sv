// Sort bank launch queue

module rsd_bank_launch_queue #(
  parameter int DEPTH = 8,
  parameter int RECORD_WIDTH = 67
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    launch_valid,
  input  logic [RECORD_WIDTH-1:0] launch_record,
  output logic                    room,
  output logic                    waiting,
  output logic                    head_valid,
  output logic [RECORD_WIDTH-1:0] head_record,
  input  logic                    pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                    stage_valid;
  logic [RECORD_WIDTH-1:0] stage_record;
  logic [RECORD_WIDTH-1:0] queue_record [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   fill_count;

  // Stage the launch decided in the bin stage
  rsd_bank_gated_register #(
    .WIDTH (RECORD_WIDTH)
  ) u_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (launch_valid),
    .d       (launch_record),
    .q       (stage_record)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= launch_valid;
    end
  end

  // Write the staged launch into the queue
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    rsd_bank_gated_register #(
      .WIDTH (RECORD_WIDTH)
    ) u_record (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid & (write_pointer == POINTER_WIDTH'(slot))),
      .d       (stage_record),
      .q       (queue_record[slot])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill_count <= '0;
    end else begin
      if (stage_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill_count <= fill_count + COUNT_WIDTH'(stage_valid) - COUNT_WIDTH'(pop);
    end
  end

  // Room counts the staged launch, so one launch a cycle never overflows
  assign room = (fill_count + COUNT_WIDTH'(stage_valid)) < COUNT_WIDTH'(DEPTH);
  assign waiting = stage_valid | (fill_count != '0);
  assign head_valid = (fill_count != '0);
  assign head_record = queue_record[read_pointer];

endmodule
