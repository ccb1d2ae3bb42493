// Exuma-RSD top level

module exuma_rsd (
  input  logic          core_clk,
  input  logic          fabric_clk,
  input  logic          core_rst_n,
  input  logic          fabric_rst_n,
  input  logic [3:0]    hit_valid,
  input  logic [639:0]  hit_data,
  output logic [3:0]    hit_ready,
  output logic          launch_valid,
  output logic [63:0]   launch_header,
  output logic [511:0]  launch_data,
  input  logic          launch_ready,
  input  logic          fill_valid,
  input  logic [7:0]    fill_addr,
  input  logic [255:0]  fill_data,
  output logic          fill_ready,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  // Resets
  logic        core_sync_rst_n;
  logic [1:0]  core_reset_stage;
  logic        core_rst;
  logic        rst;
  logic        fabric_sync_rst_n;
  logic [2:0]  fabric_reset_stage;

  // Lookup to crossbar scheduler
  logic [31:0]  slot_valid;
  logic [63:0]  slot_bank;
  logic [3:0]   grant_valid;
  logic [11:0]  grant_slot;

  // Lookup to banks
  logic [3:0]   bank_in_valid;
  logic [63:0]  bank_in_program;
  logic [511:0] bank_in_entry;
  logic [3:0]   bank_in_credit;
  logic [3:0]   bank_in_ready;

  // Launch
  logic [3:0]   wave_request;
  logic [15:0]  wave_ready_count;
  logic [3:0]   take;
  logic [2:0]   fifo_held;
  logic         beat_arriving;
  logic         launched;
  logic [2:0]   launched_rays;
  logic         launched_last;
  logic [1:0]   launched_reason;

  // Launch chain, bank 0 to bank 2 and bank 1 to bank 3 across V
  logic         chain_0_valid;
  logic [63:0]  chain_0_header;
  logic [511:0] chain_0_data;
  logic         chain_1_valid;
  logic [63:0]  chain_1_header;
  logic [511:0] chain_1_data;
  logic [63:0]  chain_2_header;
  logic [511:0] chain_2_data;
  logic [63:0]  chain_3_header;
  logic [511:0] chain_3_data;
  logic [63:0]  fifo_in_header;
  logic [511:0] fifo_in_data;

  // Register bridge
  logic         request_toggle;
  logic [4:0]   request_index;
  logic         request_write;
  logic [31:0]  request_data;
  logic         acknowledge_toggle;
  logic         acknowledge_executed;
  logic [31:0]  read_data;

  // Configuration and events
  logic         cfg_age_enable;
  logic [31:0]  cfg_table_base;
  logic [14:0]  cfg_age_limit;
  logic [6:0]   cfg_watermark;
  logic [3:0]   evt_hit;
  logic [3:0]   evt_range;
  logic [3:0]   evt_conflict;
  logic         evt_fill;
  logic [3:0]   evt_chunk_wait;

  // Synchronize the core reset and pipeline it to every partition
  rsd_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  rsd_reset_pipe #(
    .DEPTH (2)
  ) u_core_reset_pipe (
    .clk        (core_clk),
    .sync_rst_n (core_sync_rst_n),
    .stage      (core_reset_stage)
  );

  assign core_rst = core_reset_stage[0];
  assign rst = core_reset_stage[1];

  // Synchronize the fabric reset. The core is told from the first stage and the request toggle clears
  // from the third, so that the core half is already held when the cleared toggle reaches it.
  rsd_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_sync_rst_n)
  );

  rsd_reset_pipe #(
    .DEPTH (3)
  ) u_fabric_reset_pipe (
    .clk        (fabric_clk),
    .sync_rst_n (fabric_sync_rst_n),
    .stage      (fabric_reset_stage)
  );

  // Lookup partition
  rsd_lookup u_lookup (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .fill_valid     (fill_valid),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .slot_valid     (slot_valid),
    .slot_bank      (slot_bank),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .bank0_valid    (bank_in_valid[0]),
    .bank0_program  (bank_in_program[15:0]),
    .bank0_entry    (bank_in_entry[127:0]),
    .bank1_valid    (bank_in_valid[1]),
    .bank1_program  (bank_in_program[31:16]),
    .bank1_entry    (bank_in_entry[255:128]),
    .bank2_valid    (bank_in_valid[2]),
    .bank2_program  (bank_in_program[47:32]),
    .bank2_entry    (bank_in_entry[383:256]),
    .bank3_valid    (bank_in_valid[3]),
    .bank3_program  (bank_in_program[63:48]),
    .bank3_entry    (bank_in_entry[511:384]),
    .cfg_table_base (cfg_table_base),
    .evt_hit        (evt_hit),
    .evt_range      (evt_range),
    .evt_conflict   (evt_conflict),
    .evt_fill       (evt_fill),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  // Crossbar scheduler
  rsd_xbar u_xbar (
    .core_clk        (core_clk),
    .rst             (rst),
    .slot_valid      (slot_valid),
    .slot_bank       (slot_bank),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .bank_in_credit  (bank_in_credit),
    .bank_in_ready   (bank_in_ready)
  );

  // Sort banks
  rsd_bank u_bank0 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .bank_id            (2'd0),
    .bank_in_valid      (bank_in_valid[0]),
    .bank_in_program    (bank_in_program[15:0]),
    .bank_in_entry      (bank_in_entry[127:0]),
    .bank_in_credit     (bank_in_credit[0]),
    .bank_in_ready      (bank_in_ready[0]),
    .chain_w_valid      (1'b0),
    .chain_w_header     (64'd0),
    .chain_w_data       (512'd0),
    .chain_out_valid    (chain_0_valid),
    .chain_out_header   (chain_0_header),
    .chain_out_data     (chain_0_data),
    .wave_request       (wave_request[0]),
    .wave_ready_count   (wave_ready_count[3:0]),
    .take               (take[0]),
    .cfg_age_enable     (cfg_age_enable),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_watermark      (cfg_watermark),
    .evt_chunk_wait     (evt_chunk_wait[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  rsd_bank u_bank1 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .bank_id            (2'd1),
    .bank_in_valid      (bank_in_valid[1]),
    .bank_in_program    (bank_in_program[31:16]),
    .bank_in_entry      (bank_in_entry[255:128]),
    .bank_in_credit     (bank_in_credit[1]),
    .bank_in_ready      (bank_in_ready[1]),
    .chain_w_valid      (1'b0),
    .chain_w_header     (64'd0),
    .chain_w_data       (512'd0),
    .chain_out_valid    (chain_1_valid),
    .chain_out_header   (chain_1_header),
    .chain_out_data     (chain_1_data),
    .wave_request       (wave_request[1]),
    .wave_ready_count   (wave_ready_count[7:4]),
    .take               (take[1]),
    .cfg_age_enable     (cfg_age_enable),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_watermark      (cfg_watermark),
    .evt_chunk_wait     (evt_chunk_wait[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  rsd_bank u_bank2 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .bank_id            (2'd2),
    .bank_in_valid      (bank_in_valid[2]),
    .bank_in_program    (bank_in_program[47:32]),
    .bank_in_entry      (bank_in_entry[383:256]),
    .bank_in_credit     (bank_in_credit[2]),
    .bank_in_ready      (bank_in_ready[2]),
    .chain_w_valid      (chain_0_valid),
    .chain_w_header     (chain_0_header),
    .chain_w_data       (chain_0_data),
    .chain_out_valid    (),
    .chain_out_header   (chain_2_header),
    .chain_out_data     (chain_2_data),
    .wave_request       (wave_request[2]),
    .wave_ready_count   (wave_ready_count[11:8]),
    .take               (take[2]),
    .cfg_age_enable     (cfg_age_enable),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_watermark      (cfg_watermark),
    .evt_chunk_wait     (evt_chunk_wait[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  rsd_bank u_bank3 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .bank_id            (2'd3),
    .bank_in_valid      (bank_in_valid[3]),
    .bank_in_program    (bank_in_program[63:48]),
    .bank_in_entry      (bank_in_entry[511:384]),
    .bank_in_credit     (bank_in_credit[3]),
    .bank_in_ready      (bank_in_ready[3]),
    .chain_w_valid      (chain_1_valid),
    .chain_w_header     (chain_1_header),
    .chain_w_data       (chain_1_data),
    .chain_out_valid    (),
    .chain_out_header   (chain_3_header),
    .chain_out_data     (chain_3_data),
    .wave_request       (wave_request[3]),
    .wave_ready_count   (wave_ready_count[15:12]),
    .take               (take[3]),
    .cfg_age_enable     (cfg_age_enable),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_watermark      (cfg_watermark),
    .evt_chunk_wait     (evt_chunk_wait[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  // Merge the two chain ends beside the FIFO. The FIFO writes on its own registered take, so the
  // chain valids of banks 2 and 3 are not read.
  assign fifo_in_header = chain_2_header | chain_3_header;
  assign fifo_in_data = chain_2_data | chain_3_data;

  // Launch arbiter and FIFO
  rsd_launch_arbiter u_launch_arbiter (
    .core_clk         (core_clk),
    .rst              (rst),
    .wave_request     (wave_request),
    .wave_ready_count (wave_ready_count),
    .fifo_held        (fifo_held),
    .take             (take),
    .beat_arriving    (beat_arriving)
  );

  rsd_launch_fifo u_launch_fifo (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .rst             (rst),
    .scan_en         (scan_en),
    .beat_arriving   (beat_arriving),
    .chain_header    (fifo_in_header),
    .chain_data      (fifo_in_data),
    .launch_ready    (launch_ready),
    .launch_valid    (launch_valid),
    .launch_header   (launch_header),
    .launch_data     (launch_data),
    .fifo_held       (fifo_held),
    .launched        (launched),
    .launched_rays   (launched_rays),
    .launched_last   (launched_last),
    .launched_reason (launched_reason)
  );

  // AHB-Lite slave and register block. The fabric side watches core_rst rather than the local reset,
  // so that it sees the end of a core reset about when hit_ready and fill_ready rise.
  rsd_ahb u_ahb (
    .fabric_clk           (fabric_clk),
    .front_reset          (~fabric_sync_rst_n),
    .front_reset_late     (fabric_reset_stage[0]),
    .bridge_reset         (fabric_reset_stage[2]),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .request_toggle       (request_toggle),
    .request_index        (request_index),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .acknowledge_executed (acknowledge_executed),
    .read_data            (read_data),
    .core_reset           (core_rst)
  );

  rsd_regs u_regs (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .rst                  (rst),
    .scan_en              (scan_en),
    .request_toggle       (request_toggle),
    .request_index        (request_index),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .acknowledge_executed (acknowledge_executed),
    .read_data            (read_data),
    .fabric_reset         (fabric_reset_stage[0]),
    .evt_hit              (evt_hit),
    .evt_range            (evt_range),
    .evt_conflict         (evt_conflict),
    .evt_fill             (evt_fill),
    .evt_chunk_wait       (evt_chunk_wait),
    .launched             (launched),
    .launched_rays        (launched_rays),
    .launched_last        (launched_last),
    .launched_reason      (launched_reason),
    .cfg_age_enable       (cfg_age_enable),
    .cfg_table_base       (cfg_table_base),
    .cfg_age_limit        (cfg_age_limit),
    .cfg_watermark        (cfg_watermark)
  );

  // The flow stitches the top's own chains, so they end low here
  assign scan_out[23:20] = '0;

endmodule
