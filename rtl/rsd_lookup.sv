// Shader-table lookup partition

module rsd_lookup (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic [3:0]    hit_valid,
  input  logic [639:0]  hit_data,
  output logic [3:0]    hit_ready,
  input  logic          fill_valid,
  input  logic [7:0]    fill_addr,
  input  logic [255:0]  fill_data,
  output logic          fill_ready,
  output logic [31:0]   slot_valid,
  output logic [63:0]   slot_bank,
  input  logic [3:0]    grant_valid,
  input  logic [11:0]   grant_slot,
  output logic          bank0_valid,
  output logic [15:0]   bank0_program,
  output logic [127:0]  bank0_entry,
  output logic          bank1_valid,
  output logic [15:0]   bank1_program,
  output logic [127:0]  bank1_entry,
  output logic          bank2_valid,
  output logic [15:0]   bank2_program,
  output logic [127:0]  bank2_entry,
  output logic          bank3_valid,
  output logic [15:0]   bank3_program,
  output logic [127:0]  bank3_entry,
  input  logic [31:0]   cfg_table_base,
  output logic [3:0]    evt_hit,
  output logic [3:0]    evt_range,
  output logic [3:0]    evt_conflict,
  output logic          evt_fill,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic             reset;
  logic [31:0]      table_base;
  logic             fill_accept;
  logic             fill_active;
  logic             fill_clk;
  logic [7:0]       fill_row;
  logic [255:0]     fill_record;

  logic [3:0]       request;
  logic [3:0][9:0]  request_index;
  logic [3:0]       request_grant;
  logic [3:0]       read_valid;
  logic [3:0][2:0]  read_macro;
  logic [7:0]       read_enable;
  logic [7:0][7:0]  read_row;
  logic [7:0]       table_enable;
  logic [7:0][7:0]  table_address;
  logic [7:0][63:0] table_data;

  logic [3:0]       lane_valid;
  logic [7:0]       lane_bank;
  logic [63:0]      lane_program;
  logic [511:0]     lane_entry;
  logic [3:0]       bank_valid;
  logic [63:0]      bank_program;
  logic [511:0]     bank_entry;

  // Register the reset and the table base
  always_ff @(posedge core_clk) begin
    reset <= core_rst;
    table_base <= cfg_table_base;
  end

  // Fill port register
  assign fill_accept = fill_valid & fill_ready;

  always_ff @(posedge core_clk) begin
    fill_ready <= !core_rst && !reset;
    if (reset) begin
      fill_active <= 1'b0;
    end else begin
      fill_active <= fill_accept;
    end
  end

  rsd_clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_row <= fill_addr;
    fill_record <= fill_data;
  end

  assign evt_fill = fill_active;

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rsd_lookup_lane u_lane (
      .clk           (core_clk),
      .reset         (reset),
      .port_reset    (core_rst),
      .scan_en       (scan_en),
      .table_base    (table_base),
      .hit_valid     (hit_valid[lane]),
      .hit_data      (hit_data[160*lane+:160]),
      .hit_ready     (hit_ready[lane]),
      .request       (request[lane]),
      .request_index (request_index[lane]),
      .request_grant (request_grant[lane]),
      .read_valid    (read_valid[lane]),
      .read_macro    (read_macro[lane]),
      .fill_active   (fill_active),
      .read_data     (table_data),
      .slot_valid    (slot_valid[8*lane+:8]),
      .slot_bank     (slot_bank[16*lane+:16]),
      .grant_valid   (grant_valid[lane]),
      .grant_slot    (grant_slot[3*lane+:3]),
      .lane_valid    (lane_valid[lane]),
      .lane_bank     (lane_bank[2*lane+:2]),
      .lane_program  (lane_program[16*lane+:16]),
      .lane_entry    (lane_entry[128*lane+:128]),
      .evt_hit       (evt_hit[lane]),
      .evt_range     (evt_range[lane])
    );
  end

  // Lane outputs to the banks
  rsd_lookup_steer u_steer (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_bank    (lane_bank),
    .lane_program (lane_program),
    .lane_entry   (lane_entry),
    .bank_valid   (bank_valid),
    .bank_program (bank_program),
    .bank_entry   (bank_entry)
  );

  // Feeds, one port group a bank, since banks 2 and 3 have the longer wire at the top
  assign bank0_valid = bank_valid[0];
  assign bank0_program = bank_program[15:0];
  assign bank0_entry = bank_entry[127:0];
  assign bank1_valid = bank_valid[1];
  assign bank1_program = bank_program[31:16];
  assign bank1_entry = bank_entry[255:128];
  assign bank2_valid = bank_valid[2];
  assign bank2_program = bank_program[47:32];
  assign bank2_entry = bank_entry[383:256];
  assign bank3_valid = bank_valid[3];
  assign bank3_program = bank_program[63:48];
  assign bank3_entry = bank_entry[511:384];

  // Table group arbitration
  rsd_lookup_arbiter u_arbiter (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .fill_active   (fill_active),
    .request       (request),
    .request_index (request_index),
    .grant         (request_grant),
    .read_valid    (read_valid),
    .read_macro    (read_macro),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .conflict      (evt_conflict)
  );

  // Give a fill beat all eight macros, and let the reads registered for this cycle wait for the next
  always_comb begin
    for (int number = 0; number < 8; number++) begin
      table_enable[number] = fill_active || read_enable[number];
      table_address[number] = fill_active ? fill_row : read_row[number];
    end
  end

  // Table copy A
  rsd_sram_256x64 u_table_a0 (
    .clk          (core_clk),
    .enable       (table_enable[0]),
    .write_enable (fill_active),
    .address      (table_address[0]),
    .write_data   (fill_record[63:0]),
    .read_data    (table_data[0])
  );

  rsd_sram_256x64 u_table_a1 (
    .clk          (core_clk),
    .enable       (table_enable[1]),
    .write_enable (fill_active),
    .address      (table_address[1]),
    .write_data   (fill_record[127:64]),
    .read_data    (table_data[1])
  );

  rsd_sram_256x64 u_table_a2 (
    .clk          (core_clk),
    .enable       (table_enable[2]),
    .write_enable (fill_active),
    .address      (table_address[2]),
    .write_data   (fill_record[191:128]),
    .read_data    (table_data[2])
  );

  rsd_sram_256x64 u_table_a3 (
    .clk          (core_clk),
    .enable       (table_enable[3]),
    .write_enable (fill_active),
    .address      (table_address[3]),
    .write_data   (fill_record[255:192]),
    .read_data    (table_data[3])
  );

  // Table copy B
  rsd_sram_256x64 u_table_b0 (
    .clk          (core_clk),
    .enable       (table_enable[4]),
    .write_enable (fill_active),
    .address      (table_address[4]),
    .write_data   (fill_record[63:0]),
    .read_data    (table_data[4])
  );

  rsd_sram_256x64 u_table_b1 (
    .clk          (core_clk),
    .enable       (table_enable[5]),
    .write_enable (fill_active),
    .address      (table_address[5]),
    .write_data   (fill_record[127:64]),
    .read_data    (table_data[5])
  );

  rsd_sram_256x64 u_table_b2 (
    .clk          (core_clk),
    .enable       (table_enable[6]),
    .write_enable (fill_active),
    .address      (table_address[6]),
    .write_data   (fill_record[191:128]),
    .read_data    (table_data[6])
  );

  rsd_sram_256x64 u_table_b3 (
    .clk          (core_clk),
    .enable       (table_enable[7]),
    .write_enable (fill_active),
    .address      (table_address[7]),
    .write_data   (fill_record[255:192]),
    .read_data    (table_data[7])
  );

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
