// Exuma-RSD top-level testbench

module exuma_rsd_tb;

  import rsd_tb_pkg::*;

  // Bench limits
  localparam int  RESET_CLOSE_CYCLES     = 8;
  // The port handshake registers fall at E2 after core_rst_n falls, so E3 is the first edge that sees them low
  localparam int  RESET_PORTS_LOW_EDGE   = 3;
  localparam int  RESET_OPEN_CYCLES      = 16;
  localparam int  RESET_READY_EDGE       = 6;
  localparam int  BIN_STAGE_CYCLE        = 11;
  // Bank stalls (chunk waits and reads that win a macro) from the plan's throughput budget
  localparam real BANK_STALL_SHARE       = 0.03;
  localparam int  AHB_REFUSED_EDGES      = 3;
  localparam int  AHB_PERFORMED_EDGE     = 7;
  localparam int  COUNTER_LAG            = 16;
  localparam int  HISTORY                = 256;
  localparam real FABRIC_PERIOD_NS       = 2.0;
  localparam real FABRIC_PHASE_NS        = 0.317;
  localparam real EDGE_GUARD_NS          = 0.02;
  localparam real AHB_SEES_CORE_RESET_NS = 25.0;
  localparam real AHB_CORE_SETTLE_NS     = 40.0;
  localparam real MIN_RESET_NS           = 33.0;
  localparam int  READY_MEMORY           = 16;
  localparam int  BANK_BINS              = 24;
  localparam int  BANK_CHUNKS            = 128;
  // A bank that serves its lanes in turn grants each of four lanes once in four openings, every
  // 32 cycles when it opens one cycle in eight. The bound allows two such rounds.
  localparam int  FAIR_WAIT_LIMIT        = 64;
  // A lane's hits lead its entries at the bank by at most its eight slots and six pipeline stages,
  // 14 of the 500 entries that a bank open one cycle in eight takes in a 4,000-cycle window
  localparam real FAIR_SHARE_TOLERANCE   = 0.03;
  // Bank 1 of the shared-bank case opens one cycle in four, and a slot that has waited 16 cycles is
  // granted within four openings, so ports 0 to 2 send one hit in 32 there to keep their full rate.
  // Their own banks spread the entries over 24 programs and fill no bin within a phase, so nothing but
  // bank 1 launches.
  localparam int  SHARED_WARM_CYCLES     = 150;
  localparam int  SHARED_WINDOW_CYCLES   = 500;
  localparam int  SHARED_HIT_SPACING     = 32;
  // The same case with one hit in 16 to bank 1. A slot that has waited 16 cycles is granted within
  // four openings of bank 1, 16 cycles when it opens one cycle in four, and the wait limit allows two
  // openings more. The lanes must not stop their ports for bank 1.
  localparam int  TURN_HIT_SPACING       = 16;
  localparam int  TURN_WAIT_LIMIT        = 40;
  localparam real TURN_PORT_RATE         = 0.95;

  // Hit sources
  localparam int HITS_QUEUED   = 0;
  localparam int HITS_UNIFORM  = 1;
  localparam int HITS_LISTED   = 2;
  localparam int HITS_ROWS     = 3;
  localparam int HITS_STRIDE   = 4;

  // launch_ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_LOW    = 4;
  localparam int READY_BEAT   = 7;
  localparam int READY_EVERY  = 8;

  // AHB outcomes
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  // Clocks, resets and ports
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic [3:0]   hit_valid = '0;
  logic [639:0] hit_data = '0;
  logic [3:0]   hit_ready;
  logic         launch_valid;
  logic [63:0]  launch_header;
  logic [511:0] launch_data;
  logic         launch_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [7:0]   fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic         fill_ready;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = HSIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // Run control
  string       test_name = "workload";
  int          seed = 1;
  int          fail_count = 0;
  int          ahb_protocol_errors;
  real         core_period_ns = 1.176;
  real         core_half_ns = 0.588;
  real         min_reset_ns = 32.94;
  real         watchdog_ns = 60000.0;
  logic [63:0] random_state = 64'h243F_6A88_85A3_08D3;

  // Reset state seen by the bench
  bit          core_armed = 1'b0;
  bit          core_judged = 1'b0;
  bit          fabric_armed = 1'b0;
  longint      core_cycle = 0;
  int          core_reset_edges = 0;
  int          core_open_edges = 0;
  longint      first_open_hit_cycle = -1;
  real         core_fall_times[$];
  real         core_rise_times[$];
  real         core_pin_fall_ns = 0.0;
  real         fabric_pin_fall_ns = 0.0;
  real         fabric_rise_time = 0.0;

  // Shader table as written through the fill port
  typedef struct {
    longint      cycle;
    logic [63:0] value;
    bit          certain;
  } table_write_t;

  typedef struct {
    longint cycle;
    int     record;
    int     position;
  } recent_fill_t;

  table_write_t table_history[TABLE_RECORDS][$];
  logic [63:0]  table_now[TABLE_RECORDS];
  logic [63:0]  table_file[TABLE_RECORDS];
  recent_fill_t recent_fills[$];
  int           program_records[int][$];
  int           workload_programs[$];
  int           bank_programs[4][$];

  // Configuration registers and the aging settings over time
  typedef struct {
    longint      cycle;
    bit          enable;
    logic [14:0] limit;
  } age_setting_t;

  logic [31:0]  config_value[4];
  bit           config_ambiguous[4];
  logic [31:0]  config_alternative[4];
  age_setting_t age_log[$];

  // Events counted at the ports, and what each counter may read
  longint       event_total[COUNTERS];
  longint       event_ring[COUNTERS][HISTORY];
  bit           counter_known[COUNTERS];
  logic [31:0]  counter_written[COUNTERS];
  longint       counter_origin_min[COUNTERS];
  longint       counter_origin_max[COUNTERS];
  bit           free_counters_quiet = 1'b0;
  bit           status_known = 1'b1;
  longint       status_clear_start = 0;
  longint       status_clear_end = 0;

  // Rays in flight
  typedef struct {
    logic [159:0] hit;
    int           port;
    longint       order;
    longint       accept_cycle;
    logic [9:0]   index;
    bit           out_of_range;
  } ray_t;

  ray_t         pending_rays[logic [31:0]];
  ray_t         dropped_rays[logic [31:0]];
  bit           launched_ids[logic [31:0]];
  bit           programs_seen[4][int];
  longint       hit_order[4];
  longint       ray_serial = 0;

  // Wave being launched
  bit           wave_open = 1'b0;
  logic [63:0]  wave_fields;
  logic [15:0]  wave_program;
  int           wave_ray_count;
  logic [1:0]   wave_reason;
  logic [1:0]   wave_bank;
  int           wave_age;
  int           wave_beats;
  int           wave_next_beat;
  longint       wave_first_cycle;
  longint       wave_earliest_accept;
  bit           wave_ready_dropped;
  longint       ready_low_cycle = -1000;
  longint       wave_last_order[4];
  int           expected_wave_number[4];
  bit           launch_was_stalled = 1'b0;
  logic [63:0]  stalled_header;
  logic [511:0] stalled_data;
  bit           previous_edge_in_reset = 1'b0;

  // Waves in launch order
  typedef struct {
    logic [1:0]  bank;
    logic [15:0] program_index;
    int          rays;
    logic [1:0]  reason;
  } wave_record_t;

  wave_record_t wave_log[$];

  // Entries and waves of each bank in arrival and launch order, for a replay against the bin rules
  typedef struct {
    logic [15:0] program_index;
    logic [1:0]  reason;
    int          rays;
  } replay_wave_t;

  bit           replay_on = 1'b0;
  logic [31:0]  replay_ids[4][$];
  logic [15:0]  replay_programs[4][$];
  int           replay_ports[4][$];
  replay_wave_t replay_waves[4][$];
  int           replay_wave_of[logic [31:0]];
  string        replay_step;
  int           replay_bank;
  int           replay_entry_wave[$];
  int           replay_first[$];
  int           replay_last[$];
  int           replay_size[$];
  int           replay_count[$];
  int           replay_entries[int];
  int           replay_live[$];
  int           replay_binned;
  int           replay_head;
  int           replay_ceiling;

  // Statistics
  longint       stat_hits = 0;
  longint       stat_rays = 0;
  longint       stat_beats_taken = 0;
  longint       stat_waves = 0;
  longint       stat_reason[4];
  longint       stat_bank_waves[4];
  longint       stat_short_waves[4];
  int           last_wave_age;
  logic [1:0]   last_wave_reason;

  // Throughput window
  bit           window_open = 1'b0;
  longint       window_cycles = 0;
  longint       window_rays = 0;
  longint       window_hits = 0;
  longint       window_launch_idle = 0;
  longint       window_port_stall[4];
  longint       window_port_hits[4];
  int           window_port_wait[4];
  int           window_port_longest[4];

  // Rays in launch order, kept while launch_log_on is set
  typedef struct {
    int     bank;
    int     port;
    longint accept_cycle;
    int     rays;
  } launched_ray_t;

  bit            launch_log_on = 1'b0;
  launched_ray_t launch_log[$];

  // Port sources
  typedef struct {
    logic [7:0]   row;
    logic [255:0] data;
  } fill_beat_t;

  logic [159:0] hit_queue[4][$];
  int           hit_source[4];
  int           hit_rate[4];
  int           lane_records[4][$];
  int           hit_rows[$];
  int           hit_stride[4];
  bit           hit_taken[4];
  int           hit_stall[4];
  int           hit_stall_limit = 3000;
  fill_beat_t   fill_queue[$];
  int           fill_rate = 100;
  bit           fill_taken = 1'b0;
  int           ready_pattern = READY_HIGH;
  int           ready_percent = 50;
  int           ready_low_left = 0;
  int           drop_beat = 0;
  int           drop_length = 1;
  logic [63:0]  drop_wave = '1;
  int           drop_count = 0;
  int           ready_period = 2;
  int           ready_phase = 0;

  // AHB-Lite transfers
  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          idle_before;
    int          other_waits;
  } ahb_op_t;

  typedef struct {
    int          status;
    logic [31:0] rdata;
    real         start_ns;
    real         end_ns;
    longint      start_cycle;
    longint      end_cycle;
  } ahb_result_t;

  ahb_op_t      ahb_ops[$];
  ahb_result_t  ahb_results[$];
  bit           ahb_request = 1'b0;
  bit           ahb_owned = 1'b0;
  bit           background_ahb = 1'b0;
  bit           ahb_random_pins = 1'b0;
  bit           other_owner = 1'b0;
  int           other_wait = 0;
  int           other_waits_next = 0;

  // Bench steps, kept out of line so that Verilator does not copy them into every caller
  class bench_steps;

    static function void fail(input string message);
      fail_count++;
      if (fail_count <= 40) begin
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
      end
    endfunction

    static function void note(input string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // Draw from the bench's own generator, so that a seed repeats a run exactly
    static function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    static function int random_below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(64'(random32()) % 64'(limit));
    endfunction

    static function int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    static function bit chance(input int percent);
      return random_below(100) < percent;
    endfunction

    static function bit near_edge(input real time_ns);
      real phase;
      phase = time_ns - core_half_ns * $floor(time_ns / core_half_ns);
      if (phase < EDGE_GUARD_NS || phase > core_half_ns - EDGE_GUARD_NS) begin
        return 1'b1;
      end
      phase = (time_ns - FABRIC_PHASE_NS) - (FABRIC_PERIOD_NS / 2.0) * $floor((time_ns - FABRIC_PHASE_NS) / (FABRIC_PERIOD_NS / 2.0));
      return phase < EDGE_GUARD_NS || phase > FABRIC_PERIOD_NS / 2.0 - EDGE_GUARD_NS;
    endfunction

    // Move a reset edge off every clock edge, so that no edge meets a clock in one time step
    static task step_off_edges();
      while (near_edge($realtime)) begin
        #0.011;
      end
    endtask

    // Drive a reset pin and note when it fell, before any process woken by the edge has run
    static function void core_reset_pin(input logic level);
      if (!level && core_rst_n) begin
        core_pin_fall_ns = $realtime;
      end
      core_rst_n = level;
    endfunction

    // The master resets with the slave, so it drives IDLE from the moment the reset is asserted
    static function void fabric_reset_pin(input logic level);
      if (!level && fabric_rst_n) begin
        fabric_pin_fall_ns = $realtime;
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      fabric_rst_n = level;
    endfunction

    static task wait_until(input real time_ns);
      if (time_ns > $realtime) begin
        #(time_ns - $realtime);
      end
      step_off_edges();
    endtask

    static task wait_core(input int cycles);
      repeat (cycles) begin
        @(posedge core_clk);
      end
    endtask

    static task wait_fabric(input int cycles);
      repeat (cycles) begin
        @(posedge fabric_clk);
      end
    endtask

    // True where a core reset lies anywhere within [from, to]
    static function bit core_reset_between(input real from_ns, input real to_ns);
      for (int i = 0; i < core_fall_times.size(); i++) begin
        real rise;
        rise = i < core_rise_times.size() ? core_rise_times[i] : 1.0e12;
        if (core_fall_times[i] <= to_ns && rise >= from_ns) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Fabric edge of an address phase counted from the core reset release before it, 0 if none
    static function int edge_after_core_rise(input real start_ns, input real end_ns);
      int last;
      last = core_rise_times.size() - 1;
      while (last >= 0 && core_rise_times[last] >= start_ns) begin
        last--;
      end
      if (last < 0 || core_fall_times.size() > last + 1 && core_fall_times[last + 1] <= end_ns) begin
        return 0;
      end
      return int'($floor((start_ns - core_rise_times[last]) / FABRIC_PERIOD_NS)) + 1;
    endfunction

    // True where an access had to be refused because of a core reset
    static function bit core_reset_refuses(input real start_ns, input real end_ns);
      for (int i = 0; i < core_fall_times.size(); i++) begin
        real fall;
        real rise;
        fall = core_fall_times[i];
        rise = i < core_rise_times.size() ? core_rise_times[i] : 1.0e12;
        if (start_ns >= fall + AHB_SEES_CORE_RESET_NS && start_ns <= rise) begin
          return 1'b1;
        end
        if (start_ns < fall && end_ns > fall + AHB_SEES_CORE_RESET_NS + 4.0 && rise > fall + AHB_SEES_CORE_RESET_NS) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Rebuild the records of each program from the table as written
    static function void index_programs();
      program_records.delete();
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        program_records[int'(table_now[i][15:0])].push_back(i);
      end
    endfunction

    static function void log_age_setting(input longint cycle, input logic [31:0] ctrl, input logic [31:0] limit);
      age_setting_t setting;
      setting.cycle = cycle;
      setting.enable = ctrl[0];
      setting.limit = limit[14:0];
      age_log.push_back(setting);
    endfunction

    static function void reset_config();
      for (int i = 0; i < 4; i++) begin
        config_value[i] = register_reset(12'(4 * i));
        config_ambiguous[i] = 1'b0;
      end
      log_age_setting(core_cycle, config_value[0], config_value[2]);
    endfunction

    // Settings that may have been in effect within [from, to], with the span of an access added
    static function int least_age_limit(input longint from, input longint to);
      int least;
      least = 32767;
      for (int i = 0; i < age_log.size(); i++) begin
        bit later_exists;
        later_exists = i + 1 < age_log.size();
        if (age_log[i].cycle <= to && (!later_exists || age_log[i + 1].cycle + 64 >= from)) begin
          if (int'(age_log[i].limit) < least) begin
            least = int'(age_log[i].limit);
          end
        end
      end
      return least;
    endfunction

    static function bit aging_was_enabled(input longint from, input longint to);
      for (int i = 0; i < age_log.size(); i++) begin
        bit later_exists;
        later_exists = i + 1 < age_log.size();
        if (age_log[i].cycle <= to && (!later_exists || age_log[i + 1].cycle + 64 >= from) && age_log[i].enable) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function void count_event(input int counter, input int amount);
      event_total[counter] += amount;
    endfunction

    static function longint events_at(input int counter, input longint cycle);
      if (cycle > core_cycle) begin
        cycle = core_cycle;
      end
      if (cycle <= core_cycle - HISTORY) begin
        cycle = core_cycle - HISTORY + 1;
      end
      if (cycle < 0) begin
        return 0;
      end
      return event_ring[counter][int'(cycle % HISTORY)];
    endfunction

    static function void restart_counters();
      for (int k = 0; k < COUNTERS; k++) begin
        counter_known[k] = 1'b1;
        counter_written[k] = '0;
        counter_origin_min[k] = event_total[k];
        counter_origin_max[k] = event_total[k];
      end
      status_known = 1'b1;
      status_clear_start = event_total[CNT_RANGE];
      status_clear_end = event_total[CNT_RANGE];
    endfunction

    // Make a ray identifier that no other hit of the run has
    static function logic [31:0] next_ray_id();
      ray_serial++;
      return (32'(ray_serial) * 32'h9E37_79B1) ^ 32'h5bd1_e995;
    endfunction

    static function logic [63:0] table_base();
      return 64'(config_value[1]);
    endfunction

    // Build a hit whose index sum, less the base, is a given value below 2^24
    static function logic [159:0] hit_for_sum(input logic [63:0] sum);
      logic [7:0]  multiplier;
      logic [31:0] geometry;
      logic [63:0] rest;
      logic [7:0]  contribution;
      multiplier = 8'(random32());
      if (multiplier == 0) begin
        geometry = random32();
      end else begin
        geometry = 32'(random_below(int'(sum / 64'(multiplier)) + 1));
      end
      rest = sum - 64'(geometry) * 64'(multiplier);
      contribution = 8'(random_below(rest > 255 ? 256 : int'(rest) + 1));
      return hit_record(next_ray_id(), random32(), 24'(random32()), geometry, 24'(rest - 64'(contribution)),
                        multiplier, contribution);
    endfunction

    static function logic [159:0] hit_for_index(input int index);
      logic [63:0] base;
      base = table_base();
      if (64'(index) < base) begin
        fail($sformatf("bench: index %0d lies below TABLE_BASE %0d", index, base));
        return hit_for_sum(0);
      end
      return hit_for_sum(64'(index) - base);
    endfunction

    // Accept a hit into the scoreboard
    static function void accept_hit(input int port, input logic [159:0] hit, input bit droppable);
      ray_t        ray;
      logic [63:0] index;
      logic [31:0] id;
      id = hit_ray_id(hit);
      index = hit_full_index(hit, config_value[1]);
      ray.hit = hit;
      ray.port = port;
      ray.order = hit_order[port];
      ray.accept_cycle = core_cycle;
      ray.index = index[9:0];
      ray.out_of_range = index >= 64'(TABLE_RECORDS);
      hit_order[port]++;
      if (pending_rays.exists(id) || dropped_rays.exists(id) || launched_ids.exists(id)) begin
        fail($sformatf("bench: ray %08h offered twice", id));
      end
      if (droppable) begin
        dropped_rays[id] = ray;
        return;
      end
      pending_rays[id] = ray;
      programs_seen[program_bank(table_now[ray.index][15:0])][int'(table_now[ray.index][15:0])] = 1'b1;
      if (replay_on) begin
        replay_entry(port, id, table_now[ray.index][15:0]);
      end
      stat_hits++;
      count_event(CNT_HITS, 1);
      if (ray.out_of_range) begin
        count_event(CNT_RANGE, 1);
      end
      if (window_open) begin
        window_hits++;
      end
    endfunction

    // Accept a fill beat into the table history
    static function void accept_fill(input logic [7:0] row, input logic [255:0] data, input bit certain);
      for (int k = 0; k < 4; k++) begin
        table_write_t write;
        recent_fill_t recent;
        int           record;
        record = 4 * int'(row) + k;
        write.cycle = core_cycle;
        write.value = data[64 * k +: 64];
        write.certain = certain;
        table_history[record].push_back(write);
        table_now[record] = write.value;
        recent.cycle = core_cycle;
        recent.record = record;
        recent.position = table_history[record].size() - 1;
        recent_fills.push_back(recent);
      end
      while (recent_fills.size() > 0 && recent_fills[0].cycle < core_cycle - RESET_CLOSE_CYCLES) begin
        void'(recent_fills.pop_front());
      end
      if (certain) begin
        count_event(CNT_FILLS, 1);
      end
    endfunction

    // The record that a ray may have read: the one written last at or before its acceptance, or any later one
    static function bit record_fits(input ray_t ray, input logic [127:0] entry, input logic [15:0] program_index,
                                       output logic [63:0] expected);
      int first;
      int size;
      size = table_history[ray.index].size();
      expected = '0;
      if (size == 0) begin
        return 1'b0;
      end
      first = 0;
      for (int i = size - 1; i >= 0; i--) begin
        if (table_history[ray.index][i].certain && table_history[ray.index][i].cycle <= ray.accept_cycle) begin
          first = i;
          break;
        end
      end
      expected = table_history[ray.index][first].value;
      for (int i = first; i < size; i++) begin
        logic [63:0] record;
        record = table_history[ray.index][i].value;
        if (ray_entry(ray.hit, record) == entry && record[15:0] == program_index) begin
          expected = record;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function void check_ray(input logic [127:0] entry);
      logic [31:0] id;
      ray_t        ray;
      logic [63:0] record;
      id = entry[31:0];
      if (pending_rays.exists(id)) begin
        ray = pending_rays[id];
        pending_rays.delete(id);
      end else if (dropped_rays.exists(id)) begin
        ray = dropped_rays[id];
        dropped_rays.delete(id);
      end else if (launched_ids.exists(id)) begin
        fail($sformatf("ray %08h launched twice (program %04h)", id, wave_program));
        return;
      end else begin
        fail($sformatf("launched entry %032h matches no accepted hit (program %04h)", entry, wave_program));
        return;
      end
      launched_ids[id] = 1'b1;
      if (launch_log_on) begin
        launch_log.push_back('{int'(wave_bank), ray.port, ray.accept_cycle, wave_ray_count});
      end
      if (replay_on) begin
        replay_wave_of[id] = replay_waves[wave_bank].size() - 1;
      end
      if (!record_fits(ray, entry, wave_program, record)) begin
        fail($sformatf("ray %08h from port %0d, index %0d, accepted in cycle %0d: entry %032h under program %04h, expected %032h under program %04h",
                       id, ray.port, ray.index, ray.accept_cycle, entry, wave_program, ray_entry(ray.hit, record), record[15:0]));
      end
      if (ray.order <= wave_last_order[ray.port]) begin
        fail($sformatf("ray %08h of port %0d leaves before an earlier hit of that port in wave %0d of bank %0d",
                       id, ray.port, header_wave_number(wave_fields), wave_bank));
      end
      wave_last_order[ray.port] = ray.order;
      if (ray.accept_cycle < wave_earliest_accept) begin
        wave_earliest_accept = ray.accept_cycle;
      end
    endfunction

    static function void open_wave(input logic [63:0] header);
      int number;
      wave_open = 1'b1;
      wave_fields = header_wave_fields(header);
      wave_program = header_program(header);
      wave_ray_count = header_ray_count(header);
      wave_reason = header_reason(header);
      wave_bank = header_bank(header);
      wave_age = header_age(header);
      wave_beats = (wave_ray_count + 3) / 4;
      wave_next_beat = 0;
      wave_first_cycle = core_cycle;
      wave_earliest_accept = core_cycle;

      // A drop of launch_ready while the wave's first beats waited in the FIFO also allows a gap
      wave_ready_dropped = core_cycle - ready_low_cycle <= READY_MEMORY;
      for (int p = 0; p < 4; p++) begin
        wave_last_order[p] = -1;
      end
      number = header_wave_number(header);
      if (wave_ray_count < 1 || wave_ray_count > 32) begin
        fail($sformatf("wave header %016h has ray_count %0d", header, wave_ray_count));
        wave_beats = 8;
      end
      if (wave_bank != program_bank(wave_program)) begin
        fail($sformatf("wave of program %04h carries bank %0d, its fold is %0d", wave_program, wave_bank, program_bank(wave_program)));
      end
      if (number != expected_wave_number[wave_bank]) begin
        fail($sformatf("bank %0d launched wave_number %0d, expected %0d", wave_bank, number, expected_wave_number[wave_bank]));
      end
      expected_wave_number[wave_bank] = (number + 1) % 65536;
      if (wave_reason == REASON_FULL && wave_ray_count != 32) begin
        fail($sformatf("wave %0d of bank %0d has reason full with %0d rays", number, wave_bank, wave_ray_count));
      end
      // A bank has at least 24 bins, so a miss eviction needs more programs than that
      if (wave_reason == REASON_MISS && programs_seen[wave_bank].num() <= 24) begin
        fail($sformatf("wave %0d of bank %0d was evicted on a bin miss, but the bank has seen only %0d programs since reset",
                       number, wave_bank, programs_seen[wave_bank].num()));
      end
      if (replay_on) begin
        replay_waves[wave_bank].push_back('{wave_program, wave_reason, wave_ray_count});
      end
    endfunction

    static function void close_wave();
      longint span;
      span = wave_first_cycle - wave_earliest_accept;
      if (span < 32767 && longint'(wave_age) > span) begin
        fail($sformatf("wave %0d of bank %0d has age %0d, but its first ray was accepted %0d cycles before its first beat",
                       header_wave_number(wave_fields), wave_bank, wave_age, span));
      end
      if (wave_reason == REASON_AGED) begin
        int least;
        least = least_age_limit(wave_earliest_accept, wave_first_cycle);
        if (!aging_was_enabled(wave_earliest_accept, wave_first_cycle)) begin
          fail($sformatf("wave %0d of bank %0d aged out while CTRL.age_enable was 0", header_wave_number(wave_fields), wave_bank));
        end
        if (wave_age + 1 < least) begin
          fail($sformatf("wave %0d of bank %0d aged out at age %0d, AGE_LIMIT %0d",
                         header_wave_number(wave_fields), wave_bank, wave_age, least));
        end
      end
      if (core_rst_n) begin
        count_event(CNT_WAVES, 1);
        count_event(CNT_WAVES_FULL + int'(wave_reason), 1);
      end
      wave_log.push_back('{wave_bank, wave_program, wave_ray_count, wave_reason});
      last_wave_age = wave_age;
      last_wave_reason = wave_reason;
      stat_waves++;
      stat_reason[wave_reason]++;
      stat_bank_waves[wave_bank]++;
      if (wave_ray_count <= 4 || (wave_ray_count >= 17 && wave_ray_count <= 20)) begin
        stat_short_waves[wave_bank]++;
      end
      wave_open = 1'b0;
    endfunction

    // Check one beat taken at the launch port
    static function void take_beat(input logic [63:0] header, input logic [511:0] data);
      int         beat;
      logic [3:0] mask;
      logic [3:0] expected_mask;
      int         rays;
      beat = header_beat(header);
      mask = header_entry_mask(header);
      if (!wave_open) begin
        if (beat != 0) begin
          fail($sformatf("a wave starts with beat %0d (header %016h)", beat, header));
        end
        open_wave(header);
      end else if (header_wave_fields(header) != wave_fields) begin
        fail($sformatf("beat %0d header %016h differs from the wave's first beat %016h in its wave fields",
                       beat, header, wave_fields));
      end
      if (beat != wave_next_beat) begin
        fail($sformatf("beat %0d of wave %0d (bank %0d) arrives where beat %0d is due",
                       beat, header_wave_number(wave_fields), wave_bank, wave_next_beat));
      end
      expected_mask = beat_mask(wave_ray_count, wave_next_beat);
      if (mask != expected_mask) begin
        fail($sformatf("beat %0d of a %0d-ray wave has entry_mask %04b, expected %04b", wave_next_beat, wave_ray_count, mask, expected_mask));
      end
      rays = 0;
      for (int k = 0; k < 4; k++) begin
        logic [127:0] entry;
        entry = data[128 * k +: 128];
        if (mask[k]) begin
          check_ray(entry);
          rays++;
        end else if (entry != '0) begin
          fail($sformatf("entry %0d of beat %0d lies outside entry_mask %04b and is not zero", k, beat, mask));
        end
      end
      if (core_rst_n) begin
        count_event(CNT_RAYS, rays);
      end
      stat_rays += rays;
      stat_beats_taken++;
      if (window_open) begin
        window_rays += rays;
      end
      wave_next_beat++;
      if (wave_next_beat >= wave_beats) begin
        close_wave();
      end
    endfunction

    static function logic [159:0] next_hit(input int port);
      int index;
      case (hit_source[port])
        HITS_UNIFORM: begin
          index = random_range(int'(table_base() > 1023 ? 1023 : table_base()), 1023);
        end
        HITS_LISTED: begin
          index = lane_records[port][random_below(lane_records[port].size())];
        end
        HITS_ROWS: begin
          index = 4 * hit_rows[random_below(hit_rows.size())] + random_below(4);
        end
        HITS_STRIDE: begin
          index = (4 * hit_stride[port] + port) % TABLE_RECORDS;
          hit_stride[port]++;
          return hit_record(next_ray_id(), random32(), 24'(random32()), 32'd0, 24'(index), 8'd0, 8'd0);
        end
        default: begin
          index = 0;
        end
      endcase
      return hit_for_index(index);
    endfunction

    // Scramble the pins that an idle bus does not use
    static task drive_idle();
      ahb_hsel = chance(50);
      ahb_htrans = chance(80) || !fabric_rst_n ? HTRANS_IDLE : HTRANS_BUSY;
      ahb_haddr = 12'(random32());
      ahb_hwrite = chance(50);
      ahb_hsize = chance(80) ? HSIZE_WORD : 3'(random32());
      other_waits_next = 0;
    endtask

    static task drive_address(input ahb_op_t op);
      ahb_hsel = op.select;
      ahb_htrans = op.trans;
      ahb_haddr = op.address;
      ahb_hwrite = op.write;
      ahb_hsize = op.size;
      other_waits_next = op.select ? 0 : op.other_waits;
    endtask

    static function ahb_op_t plain_op(input bit write, input logic [11:0] address, input logic [31:0] data);
      ahb_op_t op;
      op.select = 1'b1;
      op.trans = HTRANS_NONSEQ;
      op.write = write;
      op.address = address;
      op.size = HSIZE_WORD;
      op.data = data;
      op.idle_before = 0;
      op.other_waits = 0;
      return op;
    endfunction

    // Take an aging setting into account from the start of its write, since it may act before the answer
    static function void write_seen(input ahb_op_t op);
      if (!op.write || !access_legal(op.address, op.size)) begin
        return;
      end
      if (op.address == REG_CTRL) begin
        log_age_setting(core_cycle, op.data, config_value[2]);
      end
      if (op.address == REG_AGE_LIMIT) begin
        log_age_setting(core_cycle, config_value[0], op.data);
      end
    endfunction

    // A write whose outcome was cut off by a fabric reset may or may not have been performed
    static function void write_cut_off(input ahb_op_t op, input longint cycle);
      if (!op.write || !access_legal(op.address, op.size)) begin
        return;
      end
      if (op.address <= REG_WATERMARK) begin
        int number;
        number = config_number(op.address);
        config_ambiguous[number] = 1'b1;
        config_alternative[number] = op.data & register_mask(op.address);
        if (number == 0) begin
          log_age_setting(cycle, config_alternative[0], config_value[2]);
        end
        if (number == 2) begin
          log_age_setting(cycle, config_value[0], config_alternative[2]);
        end
      end else if (op.address == REG_STATUS) begin
        if (op.data[0]) begin
          status_known = 1'b0;
        end
      end else begin
        counter_known[counter_number(op.address)] = 1'b0;
      end
    endfunction

    static function void apply_write(input ahb_op_t op, input ahb_result_t result);
      if (op.address <= REG_WATERMARK) begin
        int number;
        number = config_number(op.address);
        config_value[number] = op.data & register_mask(op.address);
        config_ambiguous[number] = 1'b0;
        if (number == 0 || number == 2) begin
          log_age_setting(core_cycle, config_value[0], config_value[2]);
        end
      end else if (op.address == REG_STATUS) begin
        if (op.data[0]) begin
          status_known = 1'b1;
          status_clear_start = events_at(CNT_RANGE, result.start_cycle - COUNTER_LAG);
          status_clear_end = events_at(CNT_RANGE, result.end_cycle);
        end
      end else begin
        int k;
        k = counter_number(op.address);
        counter_known[k] = 1'b1;
        counter_written[k] = op.data;
        counter_origin_min[k] = events_at(k, result.start_cycle - COUNTER_LAG);
        counter_origin_max[k] = events_at(k, result.end_cycle);
      end
    endfunction

    static function void check_read(input ahb_op_t op, input ahb_result_t result);
      logic [31:0] value;
      value = result.rdata;
      if (op.address <= REG_WATERMARK) begin
        int number;
        number = config_number(op.address);
        if (value == config_value[number]) begin
          config_ambiguous[number] = 1'b0;
        end else if (config_ambiguous[number] && value == config_alternative[number]) begin
          config_value[number] = value;
          config_ambiguous[number] = 1'b0;
        end else begin
          fail($sformatf("%s read %08h, expected %08h%s", register_name(op.address), value, config_value[number],
                         config_ambiguous[number] ? $sformatf(" or %08h", config_alternative[number]) : ""));
        end
      end else if (op.address == REG_STATUS) begin
        longint surely;
        longint possibly;
        if (value[31:1] != '0) begin
          fail($sformatf("STATUS read %08h: unnamed bits are not zero", value));
        end
        if (status_known) begin
          surely = events_at(CNT_RANGE, result.start_cycle - COUNTER_LAG) - status_clear_end;
          possibly = events_at(CNT_RANGE, result.end_cycle) - status_clear_start;
          if (surely > 0 && !value[0]) begin
            fail($sformatf("STATUS.range_error reads 0 after %0d out-of-range hits since it was cleared", surely));
          end
          if (possibly <= 0 && value[0]) begin
            fail("STATUS.range_error reads 1 with no out-of-range hit since it was cleared");
          end
        end
      end else begin
        int     k;
        longint low;
        longint high;
        longint delta;
        k = counter_number(op.address);
        if (!counter_known[k]) begin
          return;
        end
        if (k == CNT_CONFLICTS || k == CNT_CHUNK_WAIT) begin
          if (free_counters_quiet && value != counter_written[k]) begin
            fail($sformatf("%s read %0d with no traffic, expected %0d", register_name(op.address), value, counter_written[k]));
          end
          return;
        end
        low = events_at(k, result.start_cycle - COUNTER_LAG) - counter_origin_max[k];
        high = events_at(k, result.end_cycle) - counter_origin_min[k];
        if (low < 0) begin
          low = 0;
        end
        delta = longint'(value - counter_written[k]);
        if (delta < low || delta > high) begin
          if (low == high) begin
            fail($sformatf("%s read %0d, expected %0d", register_name(op.address), value, 32'(low) + counter_written[k]));
          end else begin
            fail($sformatf("%s read %0d, expected %0d to %0d", register_name(op.address), value,
                           32'(low) + counter_written[k], 32'(high) + counter_written[k]));
          end
        end
      end
    endfunction

    // Judge one completed transfer against the register model and the reset rules
    static function void judge_access(input ahb_op_t op, input ahb_result_t result);
      bit overlap;
      bit refuse;
      bit settled;
      int rise_edge;
      string what;
      if (op.write) begin
        what = $sformatf("write of %s (size %0d)", register_name(op.address), op.size);
      end else begin
        what = $sformatf("read of %s (size %0d)", register_name(op.address), op.size);
      end
      if (!op.select || !op.trans[1]) begin
        if (result.status != AHB_OKAY) begin
          fail($sformatf("transfer with hsel %0b htrans %02b answered ERROR", op.select, op.trans));
        end
        return;
      end
      if (!access_legal(op.address, op.size)) begin
        if (result.status != AHB_ERROR) begin
          fail($sformatf("illegal %s answered OKAY", what));
        end
        return;
      end
      overlap = core_reset_between(result.start_ns, result.end_ns);
      refuse = core_reset_refuses(result.start_ns, result.end_ns);
      settled = !core_reset_between(result.start_ns - AHB_CORE_SETTLE_NS, result.end_ns);
      if (refuse && result.status == AHB_OKAY) begin
        fail($sformatf("%s during a core reset answered OKAY", what));
      end
      if (settled && result.status != AHB_OKAY) begin
        fail($sformatf("%s with the core domain out of reset answered ERROR", what));
      end
      // Hold accesses at E1 to E3 after a core reset release to ERROR and from E7 on to OKAY. The
      // interface asks for ERROR up to E6, but the RTL performs some accesses from E4 on.
      rise_edge = edge_after_core_rise(result.start_ns, result.end_ns);
      if (rise_edge > 0 && rise_edge <= AHB_REFUSED_EDGES && result.status == AHB_OKAY) begin
        fail($sformatf("%s at E%0d of fabric_clk after core_rst_n rose answered OKAY", what, rise_edge));
      end
      if (rise_edge >= AHB_PERFORMED_EDGE && result.status != AHB_OKAY) begin
        fail($sformatf("%s at E%0d of fabric_clk after core_rst_n rose answered ERROR", what, rise_edge));
      end
      if (result.status != AHB_OKAY || overlap) begin
        return;
      end
      if (op.write) begin
        apply_write(op, result);
      end else begin
        check_read(op, result);
      end
    endfunction

    static task ahb_run();
      ahb_request = 1'b1;
      wait (!ahb_request);
    endtask

    static task ahb_transfers();
      int  count;
      int  next;
      int  done;
      int  idle_left;
      bit  phase_valid;
      int  phase_index;
      bit  presented;
      count = ahb_ops.size();
      ahb_results.delete();
      for (int i = 0; i < count; i++) begin
        ahb_result_t blank;
        blank.status = AHB_ABORTED;
        blank.rdata = '0;
        blank.start_ns = 0.0;
        blank.end_ns = 0.0;
        blank.start_cycle = 0;
        blank.end_cycle = 0;
        ahb_results.push_back(blank);
      end
      next = 0;
      done = 0;
      phase_valid = 1'b0;
      phase_index = 0;
      idle_left = count > 0 ? ahb_ops[0].idle_before : 0;
      while (done < count) begin
        @(negedge fabric_clk);
        if (phase_valid && ahb_ops[phase_index].write) begin
          ahb_hwdata = ahb_ops[phase_index].data;
        end else begin
          ahb_hwdata = random32();
        end
        presented = next < count && idle_left == 0 && fabric_rst_n;
        if (presented) begin
          drive_address(ahb_ops[next]);
        end else begin
          drive_idle();
        end
        @(posedge fabric_clk);
        if (!fabric_rst_n) begin
          if (phase_valid) begin
            write_cut_off(ahb_ops[phase_index], core_cycle);
          end
          return;
        end
        if (ahb_hready) begin
          if (phase_valid) begin
            ahb_results[phase_index].status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
            ahb_results[phase_index].rdata = ahb_hrdata;
            ahb_results[phase_index].end_ns = $realtime;
            ahb_results[phase_index].end_cycle = core_cycle;
            judge_access(ahb_ops[phase_index], ahb_results[phase_index]);
            done++;
          end
          if (presented) begin
            write_seen(ahb_ops[next]);
            phase_valid = 1'b1;
            phase_index = next;
            ahb_results[next].start_ns = $realtime;
            ahb_results[next].start_cycle = core_cycle;
            next++;
            idle_left = next < count ? ahb_ops[next].idle_before : 0;
          end else begin
            phase_valid = 1'b0;
            if (idle_left > 0) begin
              idle_left--;
            end
          end
        end
      end
      @(negedge fabric_clk);
      drive_idle();
    endtask

    // Take the bus from the background traffic
    static task ahb_claim();
      while (ahb_owned) begin
        @(posedge fabric_clk);
      end
      ahb_owned = 1'b1;
    endtask

    static task ahb_release();
      ahb_owned = 1'b0;
    endtask

    static task ahb_single(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output int status, output logic [31:0] rdata);
      ahb_ops.delete();
      ahb_ops.push_back(plain_op(write, address, data));
      ahb_run();
      status = ahb_results[0].status;
      rdata = ahb_results[0].rdata;
    endtask

    static task reg_write(input logic [11:0] address, input logic [31:0] data);
      int          status;
      logic [31:0] rdata;
      ahb_claim();
      ahb_single(1'b1, address, data, status, rdata);
      ahb_release();
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] data);
      int status;
      ahb_claim();
      ahb_single(1'b0, address, '0, status, data);
      ahb_release();
    endtask

    // Read every named register; the model judges each value
    static task read_all_registers();
      ahb_claim();
      ahb_ops.delete();
      for (int a = 0; a <= int'(REG_STATUS); a += 4) begin
        ahb_ops.push_back(plain_op(1'b0, 12'(a), '0));
      end
      for (int a = int'(REG_CNT_HITS); a <= int'(REG_CNT_CHUNK_WAIT); a += 4) begin
        ahb_ops.push_back(plain_op(1'b0, 12'(a), '0));
      end
      ahb_run();
      for (int i = 0; i < ahb_ops.size(); i++) begin
        if (ahb_results[i].status == AHB_OKAY) begin
          string name;
          name = register_name(ahb_ops[i].address);
          while (name.len() < 16) begin
            name = {name, " "};
          end
          $display("  %s %h %0d", name, ahb_results[i].rdata, ahb_results[i].rdata);
        end
      end
      ahb_release();
    endtask

    static task initial_reset();
      #0.1;
      step_off_edges();
      core_reset_pin(1'b0);
      fabric_reset_pin(1'b0);
      #(min_reset_ns + 6.0);
      step_off_edges();
      fabric_reset_pin(1'b1);
      #1.3;
      step_off_edges();
      core_reset_pin(1'b1);
      wait_core(RESET_OPEN_CYCLES + 4);
      wait_fabric(20);
    endtask

    static task queue_fill(input int row, input logic [255:0] data);
      fill_beat_t beat;
      beat.row = 8'(row);
      beat.data = data;
      fill_queue.push_back(beat);
    endtask

    static task wait_fills_done(input int limit);
      int waited;
      waited = 0;
      while ((fill_queue.size() > 0 || fill_valid) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("fill port took no beat for %0d cycles (%0d beats left)", limit, fill_queue.size()));
      end
      wait_core(2);
    endtask

    static task load_table(input logic [63:0] records[TABLE_RECORDS]);
      for (int row = 0; row < TABLE_RECORDS / 4; row++) begin
        queue_fill(row, {records[4 * row + 3], records[4 * row + 2], records[4 * row + 1], records[4 * row]});
      end
      wait_fills_done(4000);
      index_programs();
    endtask

    static task load_table_file();
      logic [63:0] records[TABLE_RECORDS];
      workload_programs.delete();
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        records[i] = table_file[i];
      end
      note("filling the shader table");
      load_table(records);
      for (int b = 0; b < 4; b++) begin
        bank_programs[b].delete();
      end
      foreach (program_records[program_index]) begin
        workload_programs.push_back(program_index);
        bank_programs[program_bank(16'(program_index))].push_back(program_index);
      end
    endtask

    // Load a table in which each bank has its own set of programs
    static task load_table_banks(input int programs_per_bank, input int first_number);
      logic [63:0] records[TABLE_RECORDS];
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        int bank;
        int number;
        bank = i % 4;
        number = first_number + (i / 4) % programs_per_bank;
        records[i] = {16'(random32()), random32(), program_of_bank(2'(bank), number)};
      end
      note($sformatf("filling the shader table with %0d programs per bank", programs_per_bank));
      load_table(records);
    endtask

    // Load a table whose records cycle through a number of programs of one bank
    static task load_table_one_bank(input int bank, input int programs, input int first_number);
      logic [63:0] records[TABLE_RECORDS];
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        records[i] = {16'(random32()), random32(), program_of_bank(2'(bank), first_number + i % programs)};
      end
      note($sformatf("filling the shader table with %0d programs of bank %0d, record i holding program i mod %0d", programs,
                     bank, programs));
      load_table(records);
    endtask

    static function int bank_program(input int bank, input int number);
      return int'(program_of_bank(2'(bank), number));
    endfunction

    // List the records of a table group and a bank for a port, group -1 meaning every group
    static function void list_records(input int port, input int group, input int bank);
      lane_records[port].delete();
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        if ((group < 0 || i % 4 == group) && int'(program_bank(table_now[i][15:0])) == bank) begin
          lane_records[port].push_back(i);
        end
      end
      if (lane_records[port].size() == 0) begin
        fail($sformatf("bench: the table has no record of group %0d and bank %0d", group, bank));
        lane_records[port].push_back(0);
      end
    endfunction

    // Queue a number of hits of one program, spread over the ports
    static function void queue_program_hits(input int program_index, input int count, inout int port);
      for (int n = 0; n < count; n++) begin
        int index;
        index = program_records[program_index][random_below(program_records[program_index].size())];
        hit_queue[port].push_back(hit_for_index(index));
        port = (port + 1) % 4;
      end
    endfunction

    static task set_sources(input int source, input int rate);
      for (int p = 0; p < 4; p++) begin
        hit_source[p] = source;
        hit_rate[p] = rate;
      end
    endtask

    // Stop new hits and wait until every offered one is taken
    static task stop_hits(input int limit);
      int waited;
      set_sources(HITS_QUEUED, 100);
      waited = 0;
      while ((hit_queue[0].size() + hit_queue[1].size() + hit_queue[2].size() + hit_queue[3].size() > 0 || hit_valid != 0)
             && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("hit ports still hold hits after %0d cycles", limit));
        for (int p = 0; p < 4; p++) begin
          hit_queue[p].delete();
        end
        @(negedge core_clk);
        hit_valid = '0;
      end
    endtask

    static task wait_launched(input int limit);
      int waited;
      waited = 0;
      while (pending_rays.num() > 0 && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (pending_rays.num() > 0) begin
        int shown;
        fail($sformatf("%0d accepted rays not launched within %0d cycles", pending_rays.num(), limit));
        shown = 0;
        foreach (pending_rays[id]) begin
          if (shown < 5) begin
            $display("  missing ray %08h: port %0d, index %0d, accepted in cycle %0d, program %04h", id, pending_rays[id].port,
                     pending_rays[id].index, pending_rays[id].accept_cycle, table_now[pending_rays[id].index][15:0]);
          end
          shown++;
        end
        pending_rays.delete();
      end
    endtask

    // Launch everything that is left, by a short age limit
    static task drain();
      note("draining the banks");
      stop_hits(20000);
      ready_pattern = READY_HIGH;
      reg_write(REG_AGE_LIMIT, 32'd24);
      reg_write(REG_CTRL, 32'd1);
      wait_launched(20000);
      wait_core(40);
    endtask

    static task check_counters();
      note("reading the registers");
      wait_core(COUNTER_LAG + 8);
      read_all_registers();
    endtask

    static task print_statistics();
      note($sformatf("hits %0d, rays %0d, waves %0d (full %0d, aged %0d, evicted %0d, miss %0d), waves per bank %0d %0d %0d %0d",
                     stat_hits, stat_rays, stat_waves, stat_reason[0], stat_reason[1], stat_reason[2], stat_reason[3],
                     stat_bank_waves[0], stat_bank_waves[1], stat_bank_waves[2], stat_bank_waves[3]));
    endtask

    static task open_window();
      window_cycles = 0;
      window_rays = 0;
      window_hits = 0;
      window_launch_idle = 0;
      for (int p = 0; p < 4; p++) begin
        window_port_stall[p] = 0;
        window_port_hits[p] = 0;
        window_port_wait[p] = 0;
        window_port_longest[p] = 0;
      end
      window_open = 1'b1;
    endtask

    static task close_window();
      window_open = 1'b0;
      note($sformatf("window of %0d cycles: %0.3f hits and %0.3f rays per cycle, launch port idle %0.1f%%, hit ports stalled %0.1f%% %0.1f%% %0.1f%% %0.1f%%",
                     window_cycles, real'(window_hits) / real'(window_cycles), real'(window_rays) / real'(window_cycles),
                     100.0 * real'(window_launch_idle) / real'(window_cycles), 100.0 * real'(window_port_stall[0]) / real'(window_cycles),
                     100.0 * real'(window_port_stall[1]) / real'(window_cycles), 100.0 * real'(window_port_stall[2]) / real'(window_cycles),
                     100.0 * real'(window_port_stall[3]) / real'(window_cycles)));
    endtask

    // Sustained workload: 32 programs, 1,024 records, four ports at full rate
    static task test_workload();
      real         rays_per_cycle;
      real         start_ns;
      logic [31:0] value;
      load_table_file();
      note("four ports at full rate, uniform indices");
      set_sources(HITS_UNIFORM, 100);
      ready_pattern = READY_HIGH;
      wait_core(1500);
      open_window();
      start_ns = $realtime;
      for (int i = 0; i < 4; i++) begin
        wait_core(1000);
        reg_read(REG_CNT_RAYS, value);
      end
      close_window();
      rays_per_cycle = real'(window_rays) / real'(window_cycles);
      note($sformatf("steady window: %0d cycles, %0d hits taken, %0d rays launched", window_cycles, window_hits, window_rays));
      $display("FIGURE launch_rays_per_cycle %0.3f", rays_per_cycle);
      $display("FIGURE steady_start_ns %0.1f", start_ns);
      $display("FIGURE steady_end_ns %0.1f", $realtime);
      if (rays_per_cycle < 3.0) begin
        fail($sformatf("sustained workload launches %0.3f rays per cycle, below 3.0", rays_per_cycle));
      end
      drain();
      check_counters();
    endtask

    // Every port at full rate, first each to its own bank, then all to one
    static task test_full_rate();
      real rate;
      load_table_file();
      reg_write(REG_CNT_CONFLICTS, 32'd0);
      note("each port to its own table group and bank");
      for (int p = 0; p < 4; p++) begin
        list_records(p, p, p);
      end
      set_sources(HITS_LISTED, 100);
      ready_pattern = READY_HIGH;
      wait_core(600);
      open_window();
      wait_core(2000);
      close_window();
      rate = real'(window_hits) / real'(window_cycles);
      note($sformatf("%0.3f hits taken per cycle, %0.3f rays launched per cycle", rate, real'(window_rays) / real'(window_cycles)));
      if (rate < 3.95) begin
        fail($sformatf("four ports to four banks take %0.3f hits per cycle, expected 4", rate));
      end
      stop_hits(2000);
      free_counters_quiet = 1'b1;
      wait_core(COUNTER_LAG + 8);
      note("CNT_CONFLICTS must be zero with one port per table group");
      read_all_registers();
      free_counters_quiet = 1'b0;
      drain();
      check_counters();

      // Any one-to-one choice of banks takes four hits a cycle, whatever order the scheduler tries.
      // Each port keeps to one program, so that waves are full and the launch port keeps up.
      for (int shift = 1; shift < 4; shift++) begin
        note($sformatf("port p to one program of table group p and bank p + %0d", shift));
        for (int p = 0; p < 4; p++) begin
          logic [15:0] chosen;
          list_records(p, p, (p + shift) % 4);
          chosen = table_now[lane_records[p][0]][15:0];
          for (int i = lane_records[p].size() - 1; i >= 0; i--) begin
            if (table_now[lane_records[p][i]][15:0] != chosen) begin
              lane_records[p].delete(i);
            end
          end
        end
        set_sources(HITS_LISTED, 100);
        wait_core(300);
        open_window();
        wait_core(1000);
        close_window();
        rate = real'(window_hits) / real'(window_cycles);
        if (rate < 3.95) begin
          fail($sformatf("four ports to four banks, shifted by %0d, take %0.3f hits per cycle, expected 4", shift, rate));
        end
        stop_hits(2000);
      end
      drain();

      for (int bank = 0; bank < 4; bank += 3) begin
        logic [31:0] conflicts;
        note($sformatf("every port to bank %0d, all in table group 2", bank));
        for (int p = 0; p < 4; p++) begin
          list_records(p, 2, bank);
        end
        set_sources(HITS_LISTED, 100);
        wait_core(300);
        open_window();
        wait_core(1000);
        close_window();
        note($sformatf("%0.3f hits taken per cycle into one bank", real'(window_hits) / real'(window_cycles)));
        stop_hits(4000);
        reg_read(REG_CNT_CONFLICTS, conflicts);
        if (conflicts == 0) begin
          fail("four ports reading one table group counted no conflict");
        end
        drain();
      end
      check_counters();
    endtask

    // Rewrite rows while hits read them
    static task test_fill_during();
      load_table_file();
      note("hits over the whole table while random rows are rewritten");
      set_sources(HITS_UNIFORM, 80);
      fill_rate = 60;
      for (int i = 0; i < 300; i++) begin
        int row;
        row = random_below(256);
        queue_fill(row, {table_file[random_below(1024)][63:16] ^ 48'(random32()), 16'(workload_programs[random_below(32)]),
                         table_file[random_below(1024)][63:16] ^ 48'(random32()), 16'(workload_programs[random_below(32)]),
                         table_file[random_below(1024)][63:16] ^ 48'(random32()), 16'(workload_programs[random_below(32)]),
                         table_file[random_below(1024)][63:16] ^ 48'(random32()), 16'(workload_programs[random_below(32)])});
      end
      wait_fills_done(4000);
      index_programs();

      note("hits on eight rows while those rows are rewritten");
      hit_rows.delete();
      for (int i = 0; i < 8; i++) begin
        hit_rows.push_back(random_below(256));
      end
      set_sources(HITS_ROWS, 100);
      fill_rate = 40;
      for (int i = 0; i < 600; i++) begin
        queue_fill(hit_rows[random_below(8)], {48'(random32()) << 8, 16'(workload_programs[random_below(32)]),
                                               48'(random32()) << 8, 16'(workload_programs[random_below(32)]),
                                               48'(random32()) << 8, 16'(workload_programs[random_below(32)]),
                                               48'(random32()) << 8, 16'(workload_programs[random_below(32)])});
      end
      wait_fills_done(6000);

      note("fill beats in every cycle for 200 cycles");
      fill_rate = 100;
      for (int i = 0; i < 200; i++) begin
        queue_fill(hit_rows[random_below(8)], {64'(random32()) << 16 | 64'(workload_programs[random_below(32)]),
                                               64'(random32()) << 16 | 64'(workload_programs[random_below(32)]),
                                               64'(random32()) << 16 | 64'(workload_programs[random_below(32)]),
                                               64'(random32()) << 16 | 64'(workload_programs[random_below(32)])});
      end
      wait_fills_done(2000);
      index_programs();
      drain();
      check_counters();
    endtask

    // Random launch_ready in several patterns
    static task test_launch_stall();
      longint beats_before;
      load_table_file();
      set_sources(HITS_UNIFORM, 100);
      note("launch_ready random, 50%");
      ready_pattern = READY_RANDOM;
      ready_percent = 50;
      wait_core(1500);
      note("launch_ready low in bursts of up to 40 cycles");
      ready_pattern = READY_BURSTS;
      wait_core(1500);
      note("launch_ready toggling every cycle");
      ready_pattern = READY_TOGGLE;
      wait_core(500);
      note("launch_ready low for 400 cycles");
      ready_pattern = READY_LOW;
      wait_core(400);
      note("launch_ready random, 90%");
      ready_pattern = READY_RANDOM;
      ready_percent = 90;
      wait_core(800);
      note("launch_ready random, 10%");
      ready_percent = 10;
      wait_core(600);

      // A full FIFO empties at one beat a cycle once launch_ready rises
      note("launch_ready low for 200 cycles, then four beats in the first four cycles");
      ready_pattern = READY_LOW;
      wait_core(200);
      @(negedge core_clk);
      ready_pattern = READY_HIGH;
      launch_ready = 1'b1;
      beats_before = stat_beats_taken;
      wait_core(4);
      #0.1;
      if (stat_beats_taken - beats_before != 4) begin
        fail($sformatf("%0d beats in the first four cycles after a long stall, expected the FIFO's four", stat_beats_taken - beats_before));
      end
      wait_core(200);

      note("launch_ready dropped once in every wave, at each beat in turn, for 1 to 6 cycles");
      drop_count = 0;
      ready_pattern = READY_BEAT;
      wait_core(2500);
      note($sformatf("%0d waves had launch_ready dropped", drop_count));
      if (drop_count < 48) begin
        fail($sformatf("launch_ready was dropped in only %0d waves", drop_count));
      end
      drain();
      check_counters();
    endtask

    // One bank written in every cycle
    static task test_stream();
      load_table_file();
      ready_pattern = READY_HIGH;
      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("all ports to bank %0d", bank));
        for (int p = 0; p < 4; p++) begin
          list_records(p, -1, bank);
        end
        set_sources(HITS_LISTED, 100);
        wait_core(200);
        open_window();
        wait_core(1000);
        close_window();
        note($sformatf("bank %0d takes %0.3f entries per cycle and launches %0.3f rays per cycle", bank,
                       real'(window_hits) / real'(window_cycles), real'(window_rays) / real'(window_cycles)));
        if (real'(window_hits) / real'(window_cycles) < 1.0 - BANK_STALL_SHARE) begin
          fail($sformatf("bank %0d written in every cycle takes %0.3f entries per cycle, below %0.2f", bank,
                         real'(window_hits) / real'(window_cycles), 1.0 - BANK_STALL_SHARE));
        end
        stop_hits(4000);
      end

      // A lane then never holds an entry for the bank of its own number
      note("each port to the three banks other than its own number");
      for (int p = 0; p < 4; p++) begin
        lane_records[p].delete();
        for (int i = 0; i < TABLE_RECORDS; i++) begin
          if (int'(program_bank(table_now[i][15:0])) != p) begin
            lane_records[p].push_back(i);
          end
        end
      end
      set_sources(HITS_LISTED, 100);
      wait_core(200);
      open_window();
      wait_core(1000);
      close_window();
      stop_hits(4000);
      drain();
      check_counters();
    endtask

    // Judge each port's share of one bank's entries over the window, and its longest wait
    static function void judge_fairness(input string step);
      longint total;
      real    share[4];
      total = 0;
      for (int p = 0; p < 4; p++) begin
        total += window_port_hits[p];
      end
      if (total == 0) begin
        fail($sformatf("%s: no hit taken in a window of %0d cycles", step, window_cycles));
        return;
      end
      for (int p = 0; p < 4; p++) begin
        share[p] = real'(window_port_hits[p]) / real'(total);
      end
      note($sformatf("%s: %0d entries in %0d cycles, shares %0.3f %0.3f %0.3f %0.3f, longest waits %0d %0d %0d %0d cycles", step,
                     total, window_cycles, share[0], share[1], share[2], share[3], window_port_longest[0], window_port_longest[1],
                     window_port_longest[2], window_port_longest[3]));
      for (int p = 0; p < 4; p++) begin
        if (share[p] < 0.25 - FAIR_SHARE_TOLERANCE || share[p] > 0.25 + FAIR_SHARE_TOLERANCE) begin
          fail($sformatf("%s: port %0d won %0d of %0d entries of bank 0 (share %0.3f), expected 0.25 +- %0.2f", step, p,
                         window_port_hits[p], total, share[p], FAIR_SHARE_TOLERANCE));
        end
      end
      judge_stalls(step);
    endfunction

    // Fail each port that waited longer than the limit with hit_valid high and hit_ready low
    static function void judge_stalls(input string step);
      for (int p = 0; p < 4; p++) begin
        if (window_port_longest[p] > FAIR_WAIT_LIMIT) begin
          fail($sformatf("%s: port %0d waited %0d cycles with hit_valid high and hit_ready low, limit %0d", step, p,
                         window_port_longest[p], FAIR_WAIT_LIMIT));
        end
      end
    endfunction

    // Four ports that all want bank 0 share it equally, whatever the rhythm in which it opens
    static task test_fairness();
      int periods[3];
      periods = '{1, 6, 8};
      load_table_one_bank(0, 33, 600);
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_TABLE_BASE, 32'd0);
      for (int p = 0; p < 4; p++) begin
        hit_stride[p] = 0;
      end
      note("port p sends indices 4k + p at full rate, every hit to bank 0, aging off");
      set_sources(HITS_STRIDE, 100);

      // Set the rhythm of bank 0 from the launch port. With the ports served in turn every entry misses
      // and leaves as a one-ray wave, so a launch port slower than the bank lets in one entry a beat.
      // Six and eight cycles share a factor with any priority that repeats every two, four or eight.
      foreach (periods[i]) begin
        string step;
        if (periods[i] == 1) begin
          step = "launch_ready high";
          ready_pattern = READY_HIGH;
        end else begin
          step = $sformatf("launch_ready high one cycle in %0d", periods[i]);
          ready_pattern = READY_EVERY;
          ready_period = periods[i];
        end
        note(step);
        wait_core(1000);
        open_window();
        wait_core(4000);
        close_window();
        judge_fairness(step);
      end
      stop_hits(4000);
      drain();
      check_counters();
      test_fairness_shared();
      test_fairness_turns();

      // Leave AGE_LIMIT at its reset value for the tests that follow
      reg_write(REG_AGE_LIMIT, register_reset(REG_AGE_LIMIT));
    endtask

    // Judge the waits of one bank's rays from ports 0 to 2 accepted within [first, last] against a
    // limit. The bank launches one-ray waves in the order in which it took the entries, and no entry
    // is in its lane buffer before cycle 6 after its hit was accepted. A ray that leaves after a ray
    // accepted n cycles later has therefore waited at least n cycles in its lane.
    static function void judge_shared_waits(input string step, input int bank, input longint first, input longint last,
                                            input int limit);
      longint latest;
      int     longest[3];
      int     rays[3];
      latest = -1;
      for (int p = 0; p < 3; p++) begin
        longest[p] = 0;
        rays[p] = 0;
      end

      // Walk the launches in order, keeping the latest acceptance seen so far
      foreach (launch_log[i]) begin
        if (launch_log[i].bank != bank) begin
          fail($sformatf("%s: bank %0d launched a ray, so the launch port did not pace bank %0d alone", step,
                         launch_log[i].bank, bank));
        end else begin
          if (launch_log[i].rays != 1) begin
            fail($sformatf("%s: bank %0d launched a wave of %0d rays, the case needs one-ray waves", step, bank,
                           launch_log[i].rays));
          end
          if (launch_log[i].port < 3 && launch_log[i].accept_cycle >= first && launch_log[i].accept_cycle <= last) begin
            rays[launch_log[i].port]++;
            if (latest - launch_log[i].accept_cycle > longest[launch_log[i].port]) begin
              longest[launch_log[i].port] = int'(latest - launch_log[i].accept_cycle);
            end
          end
          if (launch_log[i].accept_cycle > latest) begin
            latest = launch_log[i].accept_cycle;
          end
        end
      end

      // Count every launched ray as passing the rays still in the block
      foreach (pending_rays[id]) begin
        if (int'(program_bank(table_now[pending_rays[id].index][15:0])) == bank && pending_rays[id].port < 3
            && pending_rays[id].accept_cycle >= first && pending_rays[id].accept_cycle <= last) begin
          rays[pending_rays[id].port]++;
          if (latest - pending_rays[id].accept_cycle > longest[pending_rays[id].port]) begin
            longest[pending_rays[id].port] = int'(latest - pending_rays[id].accept_cycle);
          end
        end
      end

      note($sformatf("%s: rays of bank %0d from ports 0 to 2: %0d %0d %0d, waited at least %0d %0d %0d cycles", step, bank,
                     rays[0], rays[1], rays[2], longest[0], longest[1], longest[2]));
      for (int p = 0; p < 3; p++) begin
        if (rays[p] == 0) begin
          fail($sformatf("%s: port %0d sent no ray to bank %0d in the window", step, p, bank));
        end
        if (longest[p] > limit) begin
          fail($sformatf("%s: a ray of port %0d for bank %0d waited at least %0d cycles in its lane, limit %0d", step, p,
                         bank, longest[p], limit));
        end
      end
    endfunction

    // Fill the table of the shared-bank cases. Ports 0, 1 and 2 keep banks 2, 3 and 0 busy and send one
    // hit in a spacing to bank 1, and port 3 sends every hit to bank 1. A bank that chooses before
    // bank 1 could then take ports 0 to 2 in every cycle in which bank 1 opens. Port p reads only
    // records 4k + p, so no two lanes meet in a table group.
    static task load_shared_table(input int spacing);
      logic [63:0] records[TABLE_RECORDS];
      int          own_bank[3];
      own_bank = '{2, 3, 0};
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        int          port;
        int          number;
        logic [15:0] program_index;
        port = i % 4;
        number = i / 4;
        if (port == 3) begin
          program_index = program_of_bank(2'd1, 3000 + number);
        end else if (number % spacing == 5) begin
          program_index = program_of_bank(2'd1, 1000 + 16 * port + number / spacing);
        end else begin
          program_index = program_of_bank(2'(own_bank[port]), 2000 + 24 * port + number % 24);
        end
        records[i] = {16'(random32()), random32(), program_index};
      end
      note($sformatf("ports 0 to 2 to banks 2, 3 and 0 and one hit in %0d to bank 1, port 3 to bank 1, aging off",
                     spacing));
      load_table(records);
      reg_write(REG_CTRL, 32'd0);
    endtask

    // Set the rhythm of bank 1 alone from the launch port. Every entry of bank 1 misses and leaves as a
    // one-ray wave, so once its launch queue is full it takes one entry a beat, and its credit comes back
    // at a fixed phase of four cycles. The other banks launch nothing in a phase, so the launch port does
    // not hold them back.
    static task run_shared_phase(input int phase, output longint first, output longint last);
      for (int p = 0; p < 4; p++) begin
        hit_stride[p] = 0;
      end
      ready_pattern = READY_EVERY;
      ready_period = 4;
      ready_phase = phase;
      launch_log.delete();
      launch_log_on = 1'b1;
      set_sources(HITS_STRIDE, 100);
      wait_core(SHARED_WARM_CYCLES);
      open_window();
      first = core_cycle;
      wait_core(SHARED_WINDOW_CYCLES);
      close_window();
      last = core_cycle;
      stop_hits(4000);
      launch_log_on = 1'b0;
    endtask

    // Judge bank 1's lane waits of a phase, then drain the block
    static task finish_shared_phase(input string step, input longint first, input longint last, input int limit);
      judge_shared_waits(step, 1, first, last, limit);
      drain();
      reg_write(REG_CTRL, 32'd0);
    endtask

    // Leave the launch port's phase at 0 and check the counters
    static task finish_shared_case();
      ready_phase = 0;
      check_counters();
    endtask

    // Ports 0 to 2 share bank 1 with port 3 at one hit in SHARED_HIT_SPACING
    static task test_fairness_shared();
      load_shared_table(SHARED_HIT_SPACING);
      for (int phase = 0; phase < 4; phase++) begin
        string  step;
        longint first;
        longint last;
        longint total;
        step = $sformatf("bank 1 shared, launch_ready high in cycle %0d of every four", phase);
        note(step);
        run_shared_phase(phase, first, last);

        // Check equal shares for ports 0 to 2, which send alike
        total = window_port_hits[0] + window_port_hits[1] + window_port_hits[2];
        note($sformatf("%s: hits taken %0d %0d %0d %0d in %0d cycles, longest stalls %0d %0d %0d %0d cycles", step,
                       window_port_hits[0], window_port_hits[1], window_port_hits[2], window_port_hits[3], window_cycles,
                       window_port_longest[0], window_port_longest[1], window_port_longest[2], window_port_longest[3]));
        for (int p = 0; p < 4; p++) begin
          if (p < 3 && total > 0 && (real'(window_port_hits[p]) / real'(total) < 1.0 / 3.0 - FAIR_SHARE_TOLERANCE
                                     || real'(window_port_hits[p]) / real'(total) > 1.0 / 3.0 + FAIR_SHARE_TOLERANCE)) begin
            fail($sformatf("%s: port %0d took %0d of the %0d hits of ports 0 to 2, expected a third +- %0.2f", step, p,
                           window_port_hits[p], total, FAIR_SHARE_TOLERANCE));
          end
        end
        judge_stalls(step);
        finish_shared_phase(step, first, last, FAIR_WAIT_LIMIT);
      end
      finish_shared_case();
    endtask

    // Ports 0 to 2 send one hit in TURN_HIT_SPACING to bank 1. Each lane must win bank 1 in turn and
    // keep its port at full rate, since a lane whose slots wait for a bank stops its port once its
    // buffer is full.
    static task test_fairness_turns();
      // Start from reset, so that the scheduler's turn and lead lanes do not depend on the steps before
      note("resetting both domains");
      initial_reset();
      reg_write(REG_TABLE_BASE, 32'd0);
      load_shared_table(TURN_HIT_SPACING);
      for (int phase = 0; phase < 4; phase++) begin
        string  step;
        longint first;
        longint last;
        real    rate[4];
        step = $sformatf("bank 1 in turn, one hit in %0d, launch_ready high in cycle %0d of every four", TURN_HIT_SPACING,
                         phase);
        note(step);
        run_shared_phase(phase, first, last);

        // Check the rate of ports 0 to 2
        for (int p = 0; p < 4; p++) begin
          rate[p] = real'(window_port_hits[p]) / real'(window_cycles);
        end
        note($sformatf("%s: hits per cycle %0.3f %0.3f %0.3f %0.3f over %0d cycles, longest stalls %0d %0d %0d %0d cycles",
                       step, rate[0], rate[1], rate[2], rate[3], window_cycles, window_port_longest[0],
                       window_port_longest[1], window_port_longest[2], window_port_longest[3]));
        for (int p = 0; p < 3; p++) begin
          if (rate[p] < TURN_PORT_RATE) begin
            fail($sformatf("%s: port %0d took %0.3f hits per cycle (%0d in %0d cycles), expected at least %0.2f", step, p,
                           rate[p], window_port_hits[p], window_cycles, TURN_PORT_RATE));
          end
        end
        finish_shared_phase(step, first, last, TURN_WAIT_LIMIT);
      end
      finish_shared_case();
    endtask

    // Indices out of range
    static task test_range();
      logic [31:0] status;
      int          port;
      load_table_file();

      note("in-range indices, including 0 and 1023");
      port = 0;
      for (int i = 0; i < 200; i++) begin
        hit_queue[port].push_back(hit_for_index(i < 8 ? 0 : i < 16 ? 1023 : random_below(1024)));
        port = (port + 1) % 4;
      end
      stop_hits(4000);
      wait_core(COUNTER_LAG + 8);
      reg_read(REG_STATUS, status);
      reg_read(REG_CNT_RANGE, status);

      // Keep the low parts of every operand small, so that only geom_index[31:10] puts the sum out of range
      note("geometry indices of 1024 and more whose low parts sum below 1024");
      for (int i = 0; i < 48; i++) begin
        logic [31:0] geometry;
        geometry = (32'(random_range(1, 32'h3F_FFFF)) << 10) | 32'(random_below(4));
        hit_queue[i % 4].push_back(hit_record(next_ray_id(), random32(), 24'(random32()), geometry, 24'(random_below(100)),
                                              8'(random_range(1, 255)), 8'(random_below(100))));
      end
      stop_hits(4000);
      wait_core(COUNTER_LAG + 8);
      reg_read(REG_STATUS, status);
      reg_read(REG_CNT_RANGE, status);
      reg_write(REG_STATUS, 32'h0000_0001);

      note("index sums of 1024 and more, and product overflow");
      for (int i = 0; i < 200; i++) begin
        logic [31:0] geometry;
        logic [23:0] offset;
        logic [7:0]  multiplier;
        logic [7:0]  contribution;
        int          below;
        geometry = random32();
        offset = 24'(random32());
        multiplier = 8'(random32());
        contribution = 8'(random32());
        case (i % 5)
          0: begin
            below = random_below(200);
            geometry = '0;
            offset = 24'(1024 - below);
            contribution = 8'(below + random_below(8));
          end
          1: begin
            geometry = 32'hFFFF_FFFF;
            multiplier = 8'hFF;
          end
          2: begin
            multiplier = 8'(random_range(1, 255));
          end
          3: begin
            geometry = 32'(random_range(4, 200));
            offset = 24'(random_below(1024));
            multiplier = 8'(random_range(6, 255));
          end
          default: begin
            geometry = '0;
            offset = 24'hFF_FFFF - 24'(random_below(4));
            contribution = 8'hFF;
          end
        endcase
        hit_queue[i % 4].push_back(hit_record(next_ray_id(), random32(), 24'(random32()), geometry, offset, multiplier, contribution));
      end
      stop_hits(4000);
      wait_core(COUNTER_LAG + 8);
      reg_read(REG_STATUS, status);
      reg_read(REG_CNT_RANGE, status);
      note("STATUS: a zero write leaves range_error set, a one clears it");
      reg_write(REG_STATUS, 32'hFFFF_FFFE);
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        fail("writing 0 to STATUS.range_error cleared it");
      end
      reg_write(REG_STATUS, 32'h0000_0001);
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        fail("writing 1 to STATUS.range_error left it set");
      end

      note("TABLE_BASE near 2^32, so that the sum overflows 32 bits");
      drain();
      reg_write(REG_TABLE_BASE, 32'hFFFF_FFF0);
      wait_core(8);
      for (int i = 0; i < 120; i++) begin
        hit_queue[i % 4].push_back(hit_record(next_ray_id(), random32(), 24'(random32()), 32'(random_below(4)),
                                              24'(random_range(0, 2000)), 8'(random_below(3)), 8'(random32())));
      end
      stop_hits(4000);
      wait_core(COUNTER_LAG + 8);
      reg_read(REG_STATUS, status);
      drain();

      note("TABLE_BASE 100, sums of 0 to 924");
      reg_write(REG_STATUS, 32'h0000_0001);
      reg_write(REG_TABLE_BASE, 32'd100);
      wait_core(8);
      port = 0;
      for (int i = 0; i < 200; i++) begin
        hit_queue[port].push_back(hit_for_sum(i < 10 ? 64'd923 : i < 20 ? 64'd924 : 64'(random_below(925))));
        port = (port + 1) % 4;
      end
      stop_hits(4000);
      drain();
      reg_write(REG_TABLE_BASE, 32'd0);
      check_counters();
    endtask

    // AHB-Lite protocol and registers
    static task test_ahb();
      logic [31:0] value;
      logic [11:0] unmapped[10];
      note("register reset values");
      free_counters_quiet = 1'b1;
      read_all_registers();

      note("write and read back every register");
      ahb_claim();
      for (int round = 0; round < 3; round++) begin
        ahb_ops.delete();
        for (int a = 0; a <= int'(REG_CNT_CHUNK_WAIT); a += 4) begin
          logic [31:0] data;
          if (a == 'h14 || a == 'h18 || a == 'h1C) begin
            continue;
          end
          data = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0000_0000 : random32();
          ahb_ops.push_back(plain_op(1'b1, 12'(a), data));
          ahb_ops.push_back(plain_op(1'b0, 12'(a), '0));
        end
        ahb_run();
      end

      note("illegal sizes, unaligned and unmapped addresses");
      for (int size = 0; size < 8; size++) begin
        if (size == int'(HSIZE_WORD)) begin
          continue;
        end
        ahb_ops.delete();
        for (int a = 0; a <= int'(REG_CNT_CHUNK_WAIT); a += 12) begin
          ahb_op_t op;
          op = plain_op(chance(50), 12'(a), random32());
          op.size = 3'(size);
          ahb_ops.push_back(op);
          ahb_ops.push_back(plain_op(1'b0, 12'(a), '0));
        end
        ahb_run();
      end
      ahb_ops.delete();
      for (int a = 0; a < 24; a++) begin
        logic [11:0] address;
        address = 12'(4 * random_below(19) + random_range(1, 3));
        ahb_ops.push_back(plain_op(chance(50), address, random32()));
        ahb_ops.push_back(plain_op(1'b0, address & 12'hFFC, '0));
      end
      foreach (ahb_ops[i]) begin
        ahb_ops[i].idle_before = random_below(2);
      end
      ahb_run();
      ahb_ops.delete();
      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
      for (int i = 0; i < 10; i++) begin
        ahb_ops.push_back(plain_op(chance(50), unmapped[i], random32()));
      end
      ahb_run();

      note("IDLE and BUSY transfers, unselected transfers, and waits from another slave");
      ahb_ops.delete();
      for (int i = 0; i < 40; i++) begin
        ahb_op_t op;
        int      kind;
        kind = random_below(5);
        op = plain_op(chance(50), 12'(4 * random_below(5)), random32());
        case (kind)
          0: op.trans = HTRANS_IDLE;
          1: op.trans = HTRANS_BUSY;
          2: begin
            op.select = 1'b0;
            op.other_waits = random_range(0, 4);
          end
          default: begin
          end
        endcase
        op.idle_before = random_below(2);
        ahb_ops.push_back(op);
      end
      ahb_run();

      note("random legal and illegal accesses, back to back");
      for (int round = 0; round < 6; round++) begin
        ahb_ops.delete();
        for (int i = 0; i < 30; i++) begin
          ahb_op_t op;
          op = plain_op(chance(50), 12'(4 * random_below(19)), random32());
          if (chance(15)) begin
            op.size = 3'(random32());
          end
          if (chance(10)) begin
            op.address = 12'(random32());
          end
          op.idle_before = chance(70) ? 0 : random_range(1, 3);
          ahb_ops.push_back(op);
        end
        ahb_run();
      end
      ahb_release();
      free_counters_quiet = 1'b0;
      read_all_registers();

      note("counters against traffic, written while it runs");
      reg_write(REG_TABLE_BASE, 32'd0);
      reg_write(REG_CTRL, 32'd1);
      reg_write(REG_AGE_LIMIT, 32'd1024);
      reg_write(REG_WATERMARK, 32'd8);
      load_table_file();
      set_sources(HITS_UNIFORM, 70);
      ready_pattern = READY_RANDOM;
      ready_percent = 70;
      for (int i = 0; i < 12; i++) begin
        wait_core(random_range(50, 150));
        if (chance(50)) begin
          reg_write(12'(int'(REG_CNT_HITS) + 4 * random_below(9)), random32());
        end else begin
          reg_read(12'(int'(REG_CNT_HITS) + 4 * random_below(9)), value);
        end
      end
      drain();
      check_counters();
    endtask

    // Short aged waves, evictions under the watermark, and a full bank
    static task test_waves();
      int     port;
      int     sizes[8];
      longint evicted_before;
      longint missed_before;
      sizes = '{1, 2, 3, 4, 17, 18, 19, 20};
      load_table_file();
      reg_write(REG_AGE_LIMIT, 32'd48);
      ready_pattern = READY_HIGH;

      // Time one aged ray alone in the block, where nothing can delay its launch
      note("one ray alone in each bank ages out at AGE_LIMIT 48");
      for (int b = 0; b < 4; b++) begin
        port = b;
        queue_program_hits(bank_programs[b][0], 1, port);
        stop_hits(1000);
        wait_launched(1000);
        if (last_wave_reason != REASON_AGED || last_wave_age < 47 || last_wave_age > 50) begin
          fail($sformatf("a lone ray in bank %0d left with reason %0d at age %0d, expected aged at 48", b, last_wave_reason,
                         last_wave_age));
        end
      end

      note("200 short aged waves per bank of 1 to 4 and 17 to 20 rays");
      for (int b = 0; b < 4; b++) begin
        stat_short_waves[b] = 0;
        stat_bank_waves[b] = 0;
      end
      for (int round = 0; round < 25; round++) begin
        port = random_below(4);
        for (int n = 0; n < 8; n++) begin
          for (int b = 0; b < 4; b++) begin
            queue_program_hits(bank_programs[b][n], sizes[random_below(8)], port);
          end
        end
        stop_hits(4000);
        wait_launched(2000);
      end
      note($sformatf("short waves per bank: %0d %0d %0d %0d", stat_short_waves[0], stat_short_waves[1], stat_short_waves[2],
                     stat_short_waves[3]));
      for (int b = 0; b < 4; b++) begin
        if (stat_bank_waves[b] < 200) begin
          fail($sformatf("bank %0d launched %0d waves in the short-wave phase, expected 200", b, stat_bank_waves[b]));
        end
      end
      if (stat_reason[REASON_AGED] == 0) begin
        fail("no wave aged out with AGE_LIMIT 48");
      end

      note("evictions under WATERMARK 100 with aging off");
      load_table_banks(33, 200);
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_WATERMARK, 32'd100);
      port = 0;
      for (int n = 0; n < 24; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 200 + n), 20, port);
        end
      end
      stop_hits(8000);
      wait_core(200);
      if (stat_reason[REASON_EVICT] == 0) begin
        fail("no wave was evicted for lack of chunks with WATERMARK 100");
      end
      drain();

      note("a full bank: 31 bins of 25 to 31 rays and one of 20, WATERMARK 1, aging off");
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_WATERMARK, 32'd1);
      evicted_before = stat_reason[REASON_EVICT];
      missed_before = stat_reason[REASON_MISS];
      port = 0;
      for (int n = 0; n < 32; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 200 + n), n == 31 ? 20 : random_range(25, 31), port);
        end
      end
      stop_hits(8000);
      wait_core(100);
      note("more hits into the full banks must still be taken");
      for (int n = 0; n < 8; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 200 + n), 9, port);
        end
      end
      stop_hits(8000);
      wait_core(100);
      // With fewer bins than the 32 of the case, the bins cannot hold 127 chunks and misses evict
      // instead, so either kind of eviction shows that the bank made room.
      if (stat_reason[REASON_EVICT] == evicted_before && stat_reason[REASON_MISS] == missed_before) begin
        fail("no bin was evicted while 32 programs filled each bank");
      end
      reg_write(REG_WATERMARK, 32'd8);
      drain();
      check_counters();
    endtask

    // Run every bank down to its last free chunk with the launch port held, so that bank_in_ready
    // must fall. Four one-beat waves fill the launch FIFO and four more each bank's output buffer,
    // so the next wave of a bank stays unread with all its chunks: eight full waves then hold 32
    // chunks and 24 bins of 24 rays 72 more, which leaves 24 free.
    static task test_chunks_exhaust();
      int          port;
      logic [31:0] chunk_waits_before;
      logic [31:0] chunk_waits_after;
      load_table_banks(40, 800);
      reg_write(REG_WATERMARK, 32'd0);
      reg_write(REG_AGE_LIMIT, 32'd48);
      reg_write(REG_CTRL, 32'd1);
      set_sources(HITS_QUEUED, 100);
      ready_pattern = READY_LOW;
      hit_stall_limit = 8000;

      note("four one-ray waves of bank 0 fill the launch FIFO, then four in each bank's output buffer");
      port = 0;
      for (int n = 0; n < 4; n++) begin
        queue_program_hits(bank_program(0, 800 + n), 1, port);
      end
      stop_hits(2000);
      wait_core(150);
      for (int n = 0; n < 4; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 804 + n), 1, port);
        end
      end
      stop_hits(2000);
      wait_core(150);
      reg_write(REG_CTRL, 32'd0);

      note("eight full waves and 24 bins of 24 rays in each bank");
      for (int n = 0; n < 8; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 808 + n), 32, port);
        end
      end
      for (int n = 0; n < 24; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 816 + n), 24, port);
        end
      end
      stop_hits(20000);
      wait_core(200);

      // A bank's 25th ray of a bin takes a chunk. After 23 of them one chunk is left and
      // bank_in_ready is low, so the last bin's 25th ray and a miss must wait in the lookup and
      // no entry may wait for a chunk in the bank.
      note("a 25th ray for one bin of each bank every 12 cycles, then a miss: none may wait for a chunk");
      reg_read(REG_CNT_CHUNK_WAIT, chunk_waits_before);
      for (int n = 0; n <= 24; n++) begin
        for (int b = 0; b < 4; b++) begin
          int bank_port;
          bank_port = b;
          queue_program_hits(bank_program(b, n < 24 ? 816 + n : 807), 1, bank_port);
        end
        wait_core(12);
      end
      wait_core(COUNTER_LAG + 40);
      reg_read(REG_CNT_CHUNK_WAIT, chunk_waits_after);
      note($sformatf("CNT_CHUNK_WAIT %0d before the trickle and %0d after it", chunk_waits_before, chunk_waits_after));
      if (chunk_waits_after != chunk_waits_before) begin
        fail($sformatf("%0d bank cycles waited for a chunk with one chunk left and bank_in_ready due low",
                       chunk_waits_after - chunk_waits_before));
      end

      note("launch_ready random lets the held waves go");
      ready_pattern = READY_RANDOM;
      ready_percent = 50;
      stop_hits(20000);
      hit_stall_limit = 3000;
      drain();
      reg_write(REG_WATERMARK, 32'd8);
      check_counters();
    endtask

    // Collect each bank's entries and waves from here on for a replay against the bin rules. A bank
    // must take entries from one port alone, so that they reach its bin stage in the order taken.
    static function void replay_start();
      for (int b = 0; b < 4; b++) begin
        replay_ids[b].delete();
        replay_programs[b].delete();
        replay_ports[b].delete();
        replay_waves[b].delete();
      end
      replay_wave_of.delete();
      replay_on = 1'b1;
    endfunction

    static function void replay_entry(input int port, input logic [31:0] id, input logic [15:0] program_index);
      int bank;
      bank = int'(program_bank(program_index));
      replay_ids[bank].push_back(id);
      replay_programs[bank].push_back(program_index);
      replay_ports[bank].push_back(port);
    endfunction

    // Rays of a wave that reached the bin stage before a position in the replay
    static function int replay_rays_before(input int wave, input int position);
      int rays;
      rays = 0;
      for (int r = 0; r < replay_size[wave]; r++) begin
        if (replay_entries[32 * wave + r] < position) begin
          rays++;
        end
      end
      return rays;
    endfunction

    // The fullest search sees counts three cycles old and leaves out bins allocated in the last few
    // cycles, so an evicted bin must have been the fullest of the older bins at one of the last
    // entries before its decision. Counts only grow, so a later position cannot do better.
    static function bit replay_fullest(input int wave, output int rival);
      int start;
      rival = -1;
      start = replay_last[wave] - 3 > replay_first[wave] + 1 ? replay_last[wave] - 3 : replay_first[wave] + 1;
      for (int position = start; position <= replay_last[wave] + 1; position++) begin
        int  own;
        bit  fullest;
        own = replay_rays_before(wave, position);
        fullest = 1'b1;
        foreach (replay_live[j]) begin
          int other;
          int rays;
          other = replay_live[j];
          rays = replay_rays_before(other, position);
          if (other != wave && replay_first[other] + 4 < position && rays < 32 && rays > own) begin
            fullest = 1'b0;
            rival = other;
          end
        end
        if (fullest) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Take the next wave in launch order as decided before the entry at a position, or in its cycle
    // when that entry is a miss that finds every bin taken
    static function bit replay_place(input int position, input bit on_miss);
      int           wave;
      int           place;
      int           rival;
      replay_wave_t record;
      wave = replay_head;
      if (wave >= replay_waves[replay_bank].size()) begin
        fail($sformatf("%s: bank %0d launched fewer waves than its entries need", replay_step, replay_bank));
        return 1'b0;
      end
      record = replay_waves[replay_bank][wave];
      place = -1;
      foreach (replay_live[j]) begin
        if (replay_live[j] == wave) begin
          place = j;
        end
      end
      if (place < 0 || replay_last[wave] >= position) begin
        fail($sformatf("%s: bank %0d launched program %04h (%0d rays, reason %0d) before its last ray reached the bin stage",
                       replay_step, replay_bank, record.program_index, record.rays, record.reason));
        return 1'b0;
      end
      case (record.reason)
        REASON_FULL: begin
          if (replay_count[wave] != 32) begin
            fail($sformatf("%s: bank %0d launched program %04h as full with %0d rays in its bin",
                           replay_step, replay_bank, record.program_index, replay_count[wave]));
          end
        end
        REASON_MISS: begin
          if (!on_miss) begin
            fail($sformatf("%s: bank %0d evicted program %04h (%0d rays) on a bin miss where no miss found every bin taken",
                           replay_step, replay_bank, record.program_index, record.rays));
          end else if (place != 0) begin
            fail($sformatf("%s: a miss with every bin of bank %0d taken evicted program %04h (%0d rays), but program %04h (%0d rays) was allocated before it",
                           replay_step, replay_bank, record.program_index, record.rays,
                           replay_waves[replay_bank][replay_live[0]].program_index, replay_count[replay_live[0]]));
          end
        end
        REASON_EVICT: begin
          if (replay_binned <= replay_ceiling) begin
            fail($sformatf("%s: bank %0d evicted program %04h (%0d rays) for chunks while its bins held %0d chunks, not above 128 - WATERMARK = %0d",
                           replay_step, replay_bank, record.program_index, record.rays, replay_binned, replay_ceiling));
          end else if (!replay_fullest(wave, rival)) begin
            fail($sformatf("%s: bank %0d evicted program %04h (%0d rays) for chunks, but program %04h held more rays three cycles before",
                           replay_step, replay_bank, record.program_index, record.rays,
                           replay_waves[replay_bank][rival].program_index));
          end
        end
        default: begin
        end
      endcase
      replay_binned -= (replay_count[wave] + 7) / 8;
      replay_live.delete(place);
      replay_head++;
      return 1'b1;
    endfunction

    static function bit replay_place_until(input int wave, input int position);
      while (replay_head <= wave) begin
        if (!replay_place(position, 1'b0)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Walk one bank's entries in order. A full bin launches before the next entry, a miss that
    // finds every bin taken meets the next launch, and an aged or chunk launch is placed as late
    // as the entries allow, which leaves the bins no emptier than they were at its decision.
    static function void replay_one_bank(input int bank, input int watermark);
      int n;
      int waves;
      int full_due;
      replay_bank = bank;
      replay_ceiling = BANK_CHUNKS - watermark;
      replay_entry_wave.delete();
      replay_first.delete();
      replay_last.delete();
      replay_size.delete();
      replay_count.delete();
      replay_entries.delete();
      replay_live.delete();
      replay_binned = 0;
      replay_head = 0;
      n = replay_ids[bank].size();
      waves = replay_waves[bank].size();

      // Map each entry to its wave
      for (int w = 0; w < waves; w++) begin
        replay_first.push_back(-1);
        replay_last.push_back(-1);
        replay_size.push_back(0);
        replay_count.push_back(0);
      end
      for (int i = 0; i < n; i++) begin
        int w;
        if (replay_ports[bank][i] != replay_ports[bank][0]) begin
          fail($sformatf("bench: %s: bank %0d took entries from ports %0d and %0d", replay_step, bank,
                         replay_ports[bank][0], replay_ports[bank][i]));
          return;
        end
        if (!replay_wave_of.exists(replay_ids[bank][i])) begin
          fail($sformatf("%s: ray %08h of bank %0d was not launched", replay_step, replay_ids[bank][i], bank));
          return;
        end
        w = replay_wave_of[replay_ids[bank][i]];
        if (replay_size[w] >= 32) begin
          fail($sformatf("%s: bank %0d launched a wave of more than 32 rays", replay_step, bank));
          return;
        end
        if (replay_first[w] < 0) begin
          replay_first[w] = i;
        end
        replay_last[w] = i;
        replay_entries[32 * w + replay_size[w]] = i;
        replay_size[w]++;
        replay_entry_wave.push_back(w);
      end
      for (int w = 0; w < waves; w++) begin
        if (replay_size[w] != replay_waves[bank][w].rays) begin
          fail($sformatf("bench: %s: wave %0d of bank %0d holds rays taken before the replay started", replay_step, w, bank));
          return;
        end
      end

      full_due = -1;
      for (int i = 0; i <= n; i++) begin
        int w;
        int open_bin;
        if (full_due >= 0) begin
          if (!replay_place_until(full_due, i)) begin
            return;
          end
          full_due = -1;
        end
        if (i == n) begin
          break;
        end
        w = replay_entry_wave[i];

        // An open bin of the same program that the entry does not join has launched before it
        open_bin = -1;
        foreach (replay_live[j]) begin
          if (replay_live[j] != w && replay_waves[bank][replay_live[j]].program_index == replay_programs[bank][i]) begin
            open_bin = replay_live[j];
          end
        end
        if (open_bin >= 0 && !replay_place_until(open_bin, i)) begin
          return;
        end
        if (w < replay_head) begin
          fail($sformatf("%s: ray %08h reached bank %0d after its wave of program %04h had launched", replay_step,
                         replay_ids[bank][i], bank, replay_programs[bank][i]));
          return;
        end
        if (replay_count[w] == 0) begin
          if (replay_live.size() >= BANK_BINS && !replay_place(i, 1'b1)) begin
            return;
          end
          replay_live.push_back(w);
        end
        replay_count[w]++;
        if (replay_count[w] % 8 == 1) begin
          replay_binned++;
        end
        if (replay_count[w] == 32) begin
          full_due = w;
        end
      end
      if (waves > 0) begin
        void'(replay_place_until(waves - 1, n));
      end
    endfunction

    static function void replay_finish(input string step, input int watermark);
      replay_on = 1'b0;
      replay_step = step;
      for (int b = 0; b < 4; b++) begin
        int reasons[4];
        reasons = '{0, 0, 0, 0};
        foreach (replay_waves[b][w]) begin
          reasons[replay_waves[b][w].reason]++;
        end
        note($sformatf("%s: bank %0d replayed %0d entries and %0d waves (full %0d, aged %0d, evicted %0d, miss %0d)", step, b,
                       replay_ids[b].size(), replay_waves[b].size(), reasons[0], reasons[1], reasons[2], reasons[3]));
        replay_one_bank(b, watermark);
      end
    endfunction

    // Queue hits of one of a bank's programs on the port of the bank's own number
    static function void bank_hits(input int bank, input int number, input int count);
      int program_index;
      program_index = bank_program(bank, number);
      for (int n = 0; n < count; n++) begin
        hit_queue[bank].push_back(hit_for_index(program_records[program_index][random_below(program_records[program_index].size())]));
      end
    endfunction

    // A bin freed by a full wave is taken again after younger bins, so the allocation order stops
    // following the bin numbers. Misses with every bin taken then evict in allocation order, in a
    // burst and one at a time after quiet cycles.
    static task test_miss_order();
      int since;
      load_table_banks(48, 600);
      reg_write(REG_CTRL, 32'd0);
      set_sources(HITS_QUEUED, 100);
      ready_pattern = READY_HIGH;
      hit_stall_limit = 300;
      replay_start();

      note("17 bins of one ray per bank, then the sixth filled to 32 rays, which launches full");
      for (int n = 0; n < 17; n++) begin
        for (int b = 0; b < 4; b++) begin
          bank_hits(b, 600 + n, 1);
        end
      end
      stop_hits(1000);
      wait_core(20);
      for (int b = 0; b < 4; b++) begin
        bank_hits(b, 605, 31);
      end
      stop_hits(1000);
      wait_core(60);

      note("a new program, then one into the freed bin, then six more: the bank's 24 bins are taken");
      for (int n = 617; n < 625; n++) begin
        for (int b = 0; b < 4; b++) begin
          bank_hits(b, n, 1);
        end
        stop_hits(1000);
        wait_core(8);
      end
      wait_core(40);

      note("16 new programs back to back per bank, then four one at a time after quiet cycles");
      since = wave_log.size();
      for (int n = 625; n < 641; n++) begin
        for (int b = 0; b < 4; b++) begin
          bank_hits(b, n, 1);
        end
      end
      stop_hits(1000);
      wait_core(60);
      for (int n = 641; n < 645; n++) begin
        for (int b = 0; b < 4; b++) begin
          bank_hits(b, n, 1);
        end
        stop_hits(1000);
        wait_core(40);
      end
      if (wave_log.size() - since != 80) begin
        fail($sformatf("20 misses per bank with every bin taken launched %0d waves, expected 80", wave_log.size() - since));
      end
      drain();
      replay_finish("misses in allocation order", 8);
      hit_stall_limit = 3000;
    endtask

    // With WATERMARK above 32 the bins can pass the limit. A miss that evicts the oldest bin can
    // take them back under it in the cycle after the entry that took them over, so the chunk
    // eviction chosen for that cycle is no longer due and a miss right behind must evict the next
    // oldest bin.
    static task test_evictions_meet_misses();
      int     sizes[24];
      int     since;
      int     count[4];
      longint evicted_before;
      longint missed_before;
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_WATERMARK, 32'd48);
      set_sources(HITS_QUEUED, 100);
      ready_pattern = READY_HIGH;
      hit_stall_limit = 300;
      replay_start();

      // Sixteen bins of four chunks with one fullest bin, and eight of two chunks, the last with 16 rays
      note("24 bins per bank hold 80 chunks, which is 128 - WATERMARK 48, so none is evicted");
      since = wave_log.size();
      sizes = '{25, 25, 26, 27, 28, 29, 30, 31, 25, 26, 27, 28, 29, 30, 26, 27, 9, 10, 11, 12, 13, 14, 15, 16};
      for (int n = 0; n < 24; n++) begin
        for (int b = 0; b < 4; b++) begin
          bank_hits(b, 600 + n, sizes[n]);
        end
      end
      stop_hits(2000);
      wait_core(60);
      expect_no_waves(since, "80 chunks in bins with WATERMARK 48");

      note("a ray that takes an 81st chunk and two misses right behind it: each miss evicts the oldest bin");
      for (int b = 0; b < 4; b++) begin
        bank_hits(b, 623, 1);
        bank_hits(b, 624, 1);
        bank_hits(b, 625, 1);
      end
      stop_hits(1000);
      wait_core(150);
      count = '{0, 0, 0, 0};
      for (int i = since; i < wave_log.size(); i++) begin
        int b;
        int expected;
        b = wave_log[i].bank;
        expected = bank_program(b, 600 + count[b]);
        if (int'(wave_log[i].program_index) != expected || wave_log[i].reason != REASON_MISS) begin
          fail($sformatf("over the limit by one chunk: bank %0d launched program %04h (%0d rays) with reason %0d, expected program %04h, its next oldest bin, evicted on a miss",
                         b, wave_log[i].program_index, wave_log[i].rays, wave_log[i].reason, expected));
        end
        count[b]++;
      end
      for (int b = 0; b < 4; b++) begin
        if (count[b] != 2) begin
          fail($sformatf("two misses with every bin of bank %0d taken launched %0d waves, expected 2", b, count[b]));
        end
      end

      drain();
      replay_finish("a chunk eviction no longer due", 48);

      note("random bursts into 21 programs per bank and now and then eight others, WATERMARK 100, aging off: chunk evictions meet misses");
      evicted_before = stat_reason[REASON_EVICT];
      missed_before = stat_reason[REASON_MISS];
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_WATERMARK, 32'd100);
      replay_start();
      for (int burst = 0; burst < 60; burst++) begin
        for (int b = 0; b < 4; b++) begin
          int length;
          length = random_range(1, 12);
          for (int k = 0; k < length; k++) begin
            bank_hits(b, chance(96) ? random_range(600, 620) : random_range(621, 628), 1);
          end
        end
        stop_hits(1000);
        wait_core(random_range(0, 16));
      end
      stop_hits(1000);
      drain();
      replay_finish("chunk evictions meet misses", 100);
      note($sformatf("%0d waves evicted for chunks and %0d on a miss", stat_reason[REASON_EVICT] - evicted_before,
                     stat_reason[REASON_MISS] - missed_before));
      if (stat_reason[REASON_EVICT] == evicted_before || stat_reason[REASON_MISS] == missed_before) begin
        fail("random bursts with WATERMARK 100 evicted no bin for chunks or none on a miss");
      end
      reg_write(REG_WATERMARK, 32'd8);
      hit_stall_limit = 3000;
    endtask

    // One program more than a bank has bins, with aging off. Each bank takes its entries from the
    // port of its own number, so that every wave can be replayed against the bin rules.
    static task test_bins();
      longint missed_before;
      missed_before = stat_reason[REASON_MISS];
      load_table_banks(33, 500);
      reg_write(REG_CTRL, 32'd0);
      note("33 programs per bank in turn, aging off");
      hit_stall_limit = 300;
      ready_pattern = READY_HIGH;
      replay_start();
      for (int round = 0; round < 6; round++) begin
        for (int n = 0; n < 33; n++) begin
          for (int b = 0; b < 4; b++) begin
            bank_hits(b, 500 + n, random_range(1, 3));
          end
        end
      end
      stop_hits(8000);
      wait_core(100);
      if (stat_reason[REASON_MISS] == missed_before) begin
        fail("no wave was evicted on a bin miss with 33 programs per bank");
      end
      note("the same with launch_ready random");
      ready_pattern = READY_RANDOM;
      ready_percent = 40;
      for (int round = 0; round < 4; round++) begin
        for (int n = 0; n < 33; n++) begin
          for (int b = 0; b < 4; b++) begin
            bank_hits(b, 500 + (n + 7 * round) % 33, random_range(1, 6));
          end
        end
      end
      stop_hits(8000);
      hit_stall_limit = 3000;
      drain();
      replay_finish("33 programs per bank", 8);
      check_counters();
    endtask

    // Read CNT_CONFLICTS once the ports are quiet
    static task expect_conflicts(input logic [31:0] expected, input string step);
      logic [31:0] conflicts;
      stop_hits(2000);
      wait_core(COUNTER_LAG + 8);
      reg_read(REG_CNT_CONFLICTS, conflicts);
      note($sformatf("%s: CNT_CONFLICTS %0d, expected %0d", step, conflicts, expected));
      if (conflicts != expected) begin
        fail($sformatf("%s: CNT_CONFLICTS reads %0d, expected %0d", step, conflicts, expected));
      end
    endtask

    // Queue hits of one table group on the listed ports, all offered in the same cycles
    static function void queue_group_hits(input int ports[$], input int count, input int group = 0);
      for (int n = 0; n < count; n++) begin
        foreach (ports[k]) begin
          hit_queue[ports[k]].push_back(hit_for_index(4 * random_below(TABLE_RECORDS / 4) + group));
        end
      end
    endfunction

    // Group conflicts in cases with a known count, from the reset state of the round-robin pointers
    static task test_conflicts();
      load_table_file();
      set_sources(HITS_QUEUED, 100);
      ready_pattern = READY_HIGH;
      reg_write(REG_CNT_CONFLICTS, 32'd0);

      // Two lanes on a group leave its priority at lane 0. Then lanes 0, 2 and 3 collide, and lane 3
      // loses and retries beside lane 0's second hit only, so one conflict is counted. Had the two
      // lanes moved the priority to lane 3, lane 2 would lose and collide again with both. Two more
      // collisions bring the priority of groups 1 to 3 back to lane 0 for the cases below.
      for (int group = 0; group < 4; group++) begin
        note($sformatf("ports 1 and 2 on table group %0d, then ports 0, 2 and 3, with a second hit on ports 0 and 3", group));
        reg_write(REG_CNT_CONFLICTS, 32'd0);
        queue_group_hits('{1, 2}, 1, group);
        expect_conflicts(32'd0, $sformatf("ports 1 and 2 on group %0d", group));
        queue_group_hits('{0, 2, 3}, 1, group);
        queue_group_hits('{0, 3}, 1, group);
        expect_conflicts(32'd1, $sformatf("ports 0, 2 and 3 on group %0d after ports 1 and 2", group));
        if (group > 0) begin
          queue_group_hits('{1, 2, 3}, 1, group);
          expect_conflicts(32'd2, $sformatf("ports 1, 2 and 3 on group %0d", group));
          queue_group_hits('{0, 2, 3}, 1, group);
          expect_conflicts(32'd3, $sformatf("ports 0, 2 and 3 on group %0d", group));
        end
      end
      reg_write(REG_CNT_CONFLICTS, 32'd0);

      note("each port alone on table group 0");
      for (int p = 0; p < 4; p++) begin
        queue_group_hits('{p}, 24);
        expect_conflicts(32'd0, $sformatf("port %0d alone", p));
      end

      // Ports 0 and 1 win the group and port 2 retries, which leaves the group's pointer at port 2
      note("ports 0, 1 and 2 on table group 0 in one cycle");
      queue_group_hits('{0, 1, 2}, 1);
      expect_conflicts(32'd1, "three ports in one cycle");

      note("two ports at a time on table group 0 while port 1 is idle");
      queue_group_hits('{2, 3}, 32);
      expect_conflicts(32'd1, "ports 2 and 3");
      queue_group_hits('{0, 3}, 32);
      expect_conflicts(32'd1, "ports 0 and 3");
      queue_group_hits('{0, 2}, 32);
      expect_conflicts(32'd1, "ports 0 and 2");
      queue_group_hits('{0, 1}, 32);
      expect_conflicts(32'd1, "ports 0 and 1");
      queue_group_hits('{1, 2}, 32);
      expect_conflicts(32'd1, "ports 1 and 2");
      queue_group_hits('{2, 3}, 32);
      expect_conflicts(32'd1, "ports 2 and 3 again");

      // The two losers of a cycle lead in the next, so the two winners lose there, whatever the pointers
      // held. Every cycle in which all four lanes request counts two conflicts: 2 * (2 * 24 - 1). The
      // three-port collisions before each stream leave the group's priority at lane 3 without lane 0 as a
      // second winner, so that the stream's first cycles have to move the priority past lane 0.
      for (int group = 0; group < 4; group++) begin
        int expected;
        note($sformatf("three-port collisions, then all four ports for 24 hits each, on table group %0d", group));
        reg_write(REG_CNT_CONFLICTS, 32'd0);
        expected = 0;
        if (group == 0) begin
          queue_group_hits('{1, 2, 3}, 1, group);
          expected++;
          expect_conflicts(32'(expected), "group 0, ports 1, 2 and 3");
        end
        queue_group_hits('{0, 2, 3}, 1, group);
        expected++;
        expect_conflicts(32'(expected), $sformatf("group %0d, ports 0, 2 and 3", group));
        queue_group_hits('{0, 1, 2, 3}, 24, group);
        expected += 94;
        expect_conflicts(32'(expected), $sformatf("group %0d, four ports streaming", group));
      end

      drain();
      reg_write(REG_AGE_LIMIT, 32'h0000_0400);
    endtask

    // Programs that set every bit of the program index, 16 for each bank
    static task test_programs();
      logic [15:0] programs[64];
      logic [63:0] records[TABLE_RECORDS];
      bit          used[int];
      programs[0] = 16'hFFFF;
      programs[1] = 16'hFFFE;
      used[int'(16'hFFFF)] = 1'b1;
      used[int'(16'hFFFE)] = 1'b1;
      for (int k = 2; k < 64; k++) begin
        do begin
          programs[k] = program_of_bank(2'(k % 4), random_below(16384) | (1 << ((k / 4) % 14)));
        end while (used.exists(int'(programs[k])));
        used[int'(programs[k])] = 1'b1;
      end
      for (int i = 0; i < TABLE_RECORDS; i++) begin
        records[i] = {48'({random32(), random32()}), programs[(5 * i) % 64]};
      end
      note("filling the shader table with 64 programs spread over all 16 bits");
      load_table(records);
      set_sources(HITS_UNIFORM, 100);
      ready_pattern = READY_HIGH;
      wait_core(1200);
      drain();
      check_counters();
    endtask

    // Check the waves launched since a point in the log
    static function void expect_no_waves(input int since, input string step);
      if (wave_log.size() != since) begin
        fail($sformatf("%s: %0d waves launched, expected none (first: bank %0d, program %04h, %0d rays, reason %0d)", step,
                       wave_log.size() - since, wave_log[since].bank, wave_log[since].program_index, wave_log[since].rays,
                       wave_log[since].reason));
      end
    endfunction

    // Fill the banks to a known number of free chunks and move WATERMARK across it
    static task test_chunks();
      int port;
      int since;
      int sizes[4][$];
      int last_rays[4];
      int evicted[4];
      logic [31:0] chunk_waits_before;
      logic [31:0] chunk_waits_after;
      test_chunks_exhaust();
      load_table_banks(32, 700);
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_WATERMARK, 32'd8);
      set_sources(HITS_QUEUED, 100);
      ready_pattern = READY_HIGH;
      hit_stall_limit = 3000;

      // Give each bank 24 bins of 8 to 31 rays in a random order, 69 chunks in all
      note("24 bins per bank of 8 to 31 rays hold 69 chunks, 59 are free, aging off");
      since = wave_log.size();
      for (int b = 0; b < 4; b++) begin
        for (int rays = 8; rays <= 31; rays++) begin
          sizes[b].insert(random_below(sizes[b].size() + 1), rays);
        end
      end
      port = 0;
      for (int n = 0; n < 24; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 700 + n), sizes[b][n], port);
        end
      end
      stop_hits(8000);
      wait_core(300);
      expect_no_waves(since, "WATERMARK 8 with 59 free chunks");

      note("WATERMARK 59 with 59 free chunks evicts nothing");
      reg_write(REG_WATERMARK, 32'd59);
      wait_core(300);
      expect_no_waves(since, "WATERMARK 59 with 59 free chunks");

      note("WATERMARK 60 evicts the 31-ray bin of each bank and nothing more");
      reg_write(REG_WATERMARK, 32'd60);
      wait_core(400);
      for (int b = 0; b < 4; b++) begin
        evicted[b] = 0;
      end
      for (int i = since; i < wave_log.size(); i++) begin
        evicted[wave_log[i].bank]++;
        if (wave_log[i].reason != REASON_EVICT || wave_log[i].rays != 31) begin
          fail($sformatf("WATERMARK 60: bank %0d launched %0d rays with reason %0d, expected its 31-ray bin evicted",
                         wave_log[i].bank, wave_log[i].rays, wave_log[i].reason));
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (evicted[b] != 1) begin
          fail($sformatf("WATERMARK 60 with 59 free chunks: bank %0d launched %0d waves, expected 1", b, evicted[b]));
        end
      end

      // Each eviction returns its chunks, so the banks stay under 127 free until only the 8-ray bin is left
      note("WATERMARK 127 evicts every bin but the last one-chunk bin, fullest first");
      since = wave_log.size();
      reg_write(REG_WATERMARK, 32'd127);
      wait_core(2500);
      for (int b = 0; b < 4; b++) begin
        last_rays[b] = 31;
        evicted[b] = 0;
      end
      for (int i = since; i < wave_log.size(); i++) begin
        int b;
        b = wave_log[i].bank;
        evicted[b]++;
        if (wave_log[i].reason != REASON_EVICT || wave_log[i].rays != last_rays[b] - 1) begin
          fail($sformatf("WATERMARK 127: bank %0d launched %0d rays with reason %0d, expected its fullest bin of %0d evicted",
                         b, wave_log[i].rays, wave_log[i].reason, last_rays[b] - 1));
        end
        last_rays[b] = wave_log[i].rays;
      end
      for (int b = 0; b < 4; b++) begin
        if (evicted[b] != 22) begin
          fail($sformatf("WATERMARK 127: bank %0d evicted %0d bins, expected 22", b, evicted[b]));
        end
      end
      drain();
      reg_write(REG_CTRL, 32'd0);

      // Hold launch_ready low so that full waves keep their chunks, then run the banks out of chunks
      note("24 bins per bank of 31 rays, 9 of them then full and waiting at the launch port, launch_ready low");
      reg_write(REG_WATERMARK, 32'd0);
      ready_pattern = READY_LOW;
      hit_stall_limit = 8000;
      since = wave_log.size();
      port = 0;
      for (int n = 0; n < 24; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 700 + n), 31, port);
        end
      end
      stop_hits(20000);
      wait_core(300);
      expect_no_waves(since, "96 chunks in open bins with WATERMARK 0");
      for (int n = 0; n < 9; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 700 + n), 25, port);
        end
      end
      wait_core(800);

      // The waiting waves and bins now hold all but about 10 chunks of a bank. With one hit every 12
      // cycles per bank, bank_in_ready has settled before the next entry is sent, so the one chunk
      // kept back always serves the entry in flight and no entry waits. A bank whose launch queue
      // is full stops taking entries as well, so every port ends up held.
      note("one hit every 12 cycles per bank until the banks stop taking entries, none may wait for a chunk");
      reg_read(REG_CNT_CHUNK_WAIT, chunk_waits_before);
      for (int n = 0; n < 63; n++) begin
        for (int b = 0; b < 4; b++) begin
          int bank_port;
          bank_port = b;
          queue_program_hits(bank_program(b, 700 + n % 9), 1, bank_port);
        end
        wait_core(12);
      end
      wait_core(COUNTER_LAG + 8);
      reg_read(REG_CNT_CHUNK_WAIT, chunk_waits_after);
      note($sformatf("CNT_CHUNK_WAIT %0d before the trickle and %0d after it", chunk_waits_before, chunk_waits_after));
      if (chunk_waits_after != chunk_waits_before) begin
        fail($sformatf("%0d bank cycles waited for a chunk while hits came one every 12 cycles a bank",
                       chunk_waits_after - chunk_waits_before));
      end
      for (int b = 0; b < 4; b++) begin
        if (hit_ready[b] || hit_queue[b].size() == 0) begin
          fail($sformatf("port %0d is not held up, so bank %0d never stopped taking entries", b, b));
        end
      end

      note("launch_ready random lets the waiting waves go and the banks take the rest");
      ready_pattern = READY_RANDOM;
      ready_percent = 40;
      for (int n = 9; n < 24; n++) begin
        for (int b = 0; b < 4; b++) begin
          queue_program_hits(bank_program(b, 700 + n), 1, port);
        end
      end
      stop_hits(20000);
      hit_stall_limit = 3000;
      drain();
      reg_write(REG_WATERMARK, 32'd8);
      check_counters();
    endtask

    // Hold one or both resets low, the later one starting skew_ns after the other, with an access at the end of a fabric reset
    static task pulse_resets(input bit core, input bit fabric, input real core_ns, input real fabric_ns, input real skew_ns);
      step_off_edges();
      if (core && (!fabric || skew_ns >= 0.0)) begin
        core_reset_pin(1'b0);
        if (fabric) begin
          #(skew_ns);
          step_off_edges();
          fabric_reset_pin(1'b0);
        end
      end else if (fabric) begin
        fabric_reset_pin(1'b0);
        if (core) begin
          #(-skew_ns);
          step_off_edges();
          core_reset_pin(1'b0);
        end
      end
      fork
        if (core) begin
          wait_until(core_pin_fall_ns + core_ns);
          core_reset_pin(1'b1);
        end
        if (fabric) begin
          fabric_reset_with_first_access(fabric_pin_fall_ns + fabric_ns - $realtime, first_access_op());
        end
      join
    endtask

    // A read of a configuration register or a write of WATERMARK
    static function ahb_op_t first_access_op();
      if (chance(50)) begin
        return plain_op(1'b1, REG_WATERMARK, 32'(random_range(4, 16)));
      end
      return plain_op(1'b0, 12'(4 * random_below(4)), '0);
    endfunction

    // Release the fabric reset and start an access in the first full cycle after it, as a master leaving reset would
    static task fabric_reset_with_first_access(input real length_ns, input ahb_op_t op);
      ahb_claim();
      if (fabric_rst_n) begin
        step_off_edges();
        fabric_reset_pin(1'b0);
      end
      ahb_ops.delete();
      ahb_ops.push_back(op);
      #(length_ns > 0.0 ? length_ns : 0.0);
      @(negedge fabric_clk);
      #(0.05 + 0.001 * real'(random_below(1900)));
      step_off_edges();
      fabric_reset_pin(1'b1);
      @(posedge fabric_clk);
      ahb_run();
      if (ahb_results[0].status == AHB_ABORTED) begin
        fail("the first access after the fabric reset did not complete");
      end else if (ahb_results[0].start_ns - fabric_rise_time > 2.0 * FABRIC_PERIOD_NS) begin
        fail("the first access after the fabric reset was not taken in the first cycle (hready low)");
      end
      ahb_release();
    endtask

    // Read the configuration until the core domain answers OKAY
    static task access_until_okay(input int limit);
      for (int i = 0; i < limit; i++) begin
        ahb_claim();
        ahb_ops.delete();
        ahb_ops.push_back(plain_op(1'b0, 12'(4 * random_below(4)), '0));
        ahb_run();
        ahb_release();
        if (ahb_results[0].status == AHB_OKAY) begin
          return;
        end
      end
      fail($sformatf("no AHB access answered OKAY within %0d tries after a reset", limit));
    endtask

    static task start_traffic();
      set_sources(HITS_UNIFORM, 90);
      hit_rate[random_below(4)] = 100;
      ready_pattern = READY_RANDOM;
      ready_percent = 80;
      fill_rate = 20;
      for (int i = 0; i < 200; i++) begin
        queue_fill(random_below(256), {table_file[random_below(1024)], table_file[random_below(1024)],
                                       table_file[random_below(1024)], table_file[random_below(1024)]});
      end
      background_ahb = 1'b1;
    endtask

    static task stop_traffic();
      background_ahb = 1'b0;
      fill_queue.delete();
      wait_fills_done(1000);
      ahb_claim();
      ahb_release();
    endtask

    static task test_resets();
      int order;
      note("random start: traffic on every port before any reset");
      ahb_random_pins = 1'b1;
      set_sources(HITS_UNIFORM, 70);
      ready_pattern = READY_RANDOM;
      fill_rate = 50;
      for (int i = 0; i < 40; i++) begin
        queue_fill(random_below(256), {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()});
      end
      #(40.0 + 0.001 * real'(random_below(160000)));
      note("both resets at their minimum length, in random order");
      order = random_below(3);
      ahb_random_pins = 1'b0;
      step_off_edges();
      if (order == 0) begin
        core_reset_pin(1'b0);
        #(0.001 * real'(random_below(9000)));
        step_off_edges();
        fabric_reset_pin(1'b0);
      end else begin
        fabric_reset_pin(1'b0);
        #(0.001 * real'(random_below(9000)));
        step_off_edges();
        core_reset_pin(1'b0);
      end
      @(negedge fabric_clk);
      drive_idle();
      fill_queue.delete();
      set_sources(HITS_QUEUED, 100);

      // Withdraw the hits of the random start, which would read a table that is not loaded yet
      @(negedge core_clk);
      hit_valid = '0;
      fill_valid = 1'b0;
      ready_pattern = READY_HIGH;
      #(min_reset_ns);
      step_off_edges();
      if (chance(50)) begin
        core_reset_pin(1'b1);
        #(0.001 * real'(random_below(5000)));
        step_off_edges();
        fabric_reset_pin(1'b1);
      end else begin
        fabric_reset_pin(1'b1);
        #(0.001 * real'(random_below(5000)));
        step_off_edges();
        core_reset_pin(1'b1);
      end
      wait_core(RESET_OPEN_CYCLES + 4);
      wait_fabric(30);
      free_counters_quiet = 1'b1;
      read_all_registers();
      free_counters_quiet = 1'b0;

      load_table_file();
      note("traffic on every port with register accesses");
      start_traffic();
      wait_core(400);

      // The valid flags clear at E2, so the beats on the port at E1 and E2 are taken and no later
      // beat of the wave follows
      note("core reset in the second beat of a full wave, launch_ready high: two beats taken, none after");
      ready_pattern = READY_HIGH;
      wait_core(100);
      begin
        longint beats_before;
        int     waited;
        waited = 0;
        @(negedge core_clk);
        while (!(launch_valid && wave_open && !wave_ready_dropped && header_beat(launch_header) == 1
                 && header_ray_count(launch_header) == 32) && waited < 4000) begin
          @(negedge core_clk);
          waited++;
        end
        if (waited >= 4000) begin
          fail("no full wave streamed with launch_ready high for the reset in mid-wave");
        end
        beats_before = stat_beats_taken;
        pulse_resets(1'b1, 1'b0, min_reset_ns, 0.0, 0.0);
        note($sformatf("%0d beats taken during the reset", stat_beats_taken - beats_before));
        if (stat_beats_taken - beats_before != 2) begin
          fail($sformatf("%0d beats taken between the core reset's fall and rise, expected those at E1 and E2",
                         stat_beats_taken - beats_before));
        end
      end
      access_until_okay(40);
      ready_pattern = READY_RANDOM;
      wait_core(300);

      note("core reset alone, 150 ns, in mid-traffic");
      pulse_resets(1'b1, 1'b0, 150.0, 0.0, 0.0);
      access_until_okay(40);
      wait_core(400);

      note("fabric reset alone, 60 ns, in mid-traffic, access in its first cycle");
      pulse_resets(1'b0, 1'b1, 0.0, 60.0, 0.0);
      wait_core(300);

      note("core reset alone at its minimum length");
      pulse_resets(1'b1, 1'b0, min_reset_ns, 0.0, 0.0);
      access_until_okay(40);
      wait_core(300);

      note("fabric reset alone at its minimum length, access in its first cycle");
      pulse_resets(1'b0, 1'b1, 0.0, min_reset_ns, 0.0);
      wait_core(300);

      note("both resets together at their minimum length");
      pulse_resets(1'b1, 1'b1, min_reset_ns, min_reset_ns, 0.0);
      access_until_okay(40);
      wait_core(300);

      for (int i = 0; i < 8; i++) begin
        real skew;
        real core_length;
        real fabric_length;
        skew = 0.001 * real'(random_range(-20000, 20000));
        core_length = min_reset_ns + 0.001 * real'(random_below(i < 4 ? 1000 : 80000));
        fabric_length = min_reset_ns + 0.001 * real'(random_below(i < 4 ? 1000 : 80000));
        case (random_below(3))
          0: begin
            note($sformatf("core reset of %0.1f ns in mid-traffic", core_length));
            pulse_resets(1'b1, 1'b0, core_length, 0.0, 0.0);
          end
          1: begin
            note($sformatf("fabric reset of %0.1f ns in mid-traffic", fabric_length));
            pulse_resets(1'b0, 1'b1, 0.0, fabric_length, 0.0);
          end
          default: begin
            note($sformatf("core reset of %0.1f ns and fabric reset of %0.1f ns, %0.1f ns apart", core_length, fabric_length, skew));
            pulse_resets(1'b1, 1'b1, core_length, fabric_length, skew);
          end
        endcase
        access_until_okay(40);
        wait_core(random_range(100, 400));
      end

      note("end of traffic");
      stop_traffic();
      drain();
      check_counters();
    endtask

    // A reset in each cycle of a register transfer between the clocks
    static task test_reset_sweep();
      ahb_op_t     op;
      int          span;
      real         start;
      logic [31:0] value;
      note("length of a write in core cycles");
      ahb_claim();
      start = $realtime;
      ahb_ops.delete();
      ahb_ops.push_back(plain_op(1'b1, REG_AGE_LIMIT, 32'd777));
      ahb_run();
      span = int'((ahb_results[0].end_ns - ahb_results[0].start_ns) / core_period_ns) + 1;
      ahb_release();
      note($sformatf("a write takes %0d core cycles", span));

      for (int kind = 0; kind < 3; kind++) begin
        for (int write = 0; write < 2; write++) begin
          string which;
          string access;
          which = kind == 0 ? "core" : "fabric";
          if (kind == 2) begin
            which = "core and fabric";
          end
          access = write ? "write" : "read";
          note($sformatf("%s reset in each cycle of a %s", which, access));
          for (int offset = -3; offset <= span + 3; offset++) begin
            logic [11:0] address;
            logic [31:0] data;
            real         delay;
            address = 12'(4 * random_below(4));
            data = random32() & register_mask(address);
            if (address == REG_AGE_LIMIT && data < 32'd64) begin
              data = 32'd64;
            end
            op = plain_op(write[0], address, data);
            delay = FABRIC_PERIOD_NS * 1.5 + core_period_ns * (real'(offset) + 0.001 * real'(random_below(1000)));
            ahb_claim();
            ahb_ops.delete();
            ahb_ops.push_back(op);
            fork
              ahb_run();
              begin
                @(negedge fabric_clk);
                #(delay > 0.0 ? delay : 0.01);
                step_off_edges();
                if (kind != 1) begin
                  core_reset_pin(1'b0);
                end
                if (kind != 0) begin
                  if (kind == 2) begin
                    #(0.001 * real'(random_below(3000)));
                    step_off_edges();
                  end
                  fabric_reset_pin(1'b0);
                end
              end
            join
            ahb_release();

            // Release at the minimum length or a little later, in either order, with an access in the first cycle
            if (kind == 0) begin
              wait_until(core_pin_fall_ns + min_reset_ns + 0.001 * real'(random_below(2000)));
              core_reset_pin(1'b1);
              access_until_okay(40);
            end else if (kind == 1) begin
              fabric_reset_with_first_access(fabric_pin_fall_ns + min_reset_ns - $realtime, plain_op(1'b0, address, '0));
            end else if (chance(50)) begin
              wait_until(core_pin_fall_ns + min_reset_ns + 0.001 * real'(random_below(4000)));
              core_reset_pin(1'b1);
              fabric_reset_with_first_access(fabric_pin_fall_ns + min_reset_ns - $realtime, plain_op(1'b0, address, '0));
              access_until_okay(40);
            end else begin
              fabric_reset_with_first_access(fabric_pin_fall_ns + min_reset_ns - $realtime, plain_op(1'b0, address, '0));
              wait_until(core_pin_fall_ns + min_reset_ns + 0.001 * real'(random_below(4000)));
              core_reset_pin(1'b1);
              access_until_okay(40);
            end

            // Overwrite the register and read everything back: an ERROR write or a replay would show here
            ahb_claim();
            ahb_ops.delete();
            ahb_ops.push_back(plain_op(1'b0, address, '0));
            data = (data ^ 32'h0000_0F0F) & register_mask(address);
            if (address == REG_AGE_LIMIT && data < 32'd64) begin
              data = data | 32'd64;
            end
            ahb_ops.push_back(plain_op(1'b1, address, data));
            for (int a = 0; a < 4; a++) begin
              ahb_ops.push_back(plain_op(1'b0, 12'(4 * a), '0));
            end
            ahb_ops.push_back(plain_op(1'b0, REG_CNT_HITS, '0));
            ahb_run();
            ahb_release();
            wait_fabric(random_below(4));
          end
        end
      end
      reg_read(REG_CTRL, value);
    endtask

    static task finish_run();
      int failures;
      failures = fail_count + ahb_protocol_errors;
      print_statistics();
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
      end
      $finish;
    endtask

  endclass

  exuma_rsd dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .launch_valid  (launch_valid),
    .launch_header (launch_header),
    .launch_data   (launch_data),
    .launch_ready  (launch_ready),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core clock from +period_ns
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    core_half_ns = core_period_ns / 2.0;
    forever begin
      #(core_half_ns);
      core_clk = ~core_clk;
    end
  end

  // Start the fabric clock at an odd phase so that the two clocks never line up
  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Bench state at time zero
  initial begin
    for (int p = 0; p < 4; p++) begin
      hit_source[p] = HITS_QUEUED;
      hit_rate[p] = 100;
      hit_taken[p] = 1'b0;
      hit_stall[p] = 0;
      hit_order[p] = 0;
      expected_wave_number[p] = 0;
      stat_reason[p] = 0;
      stat_bank_waves[p] = 0;
      stat_short_waves[p] = 0;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      event_total[k] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        event_ring[k][i] = 0;
      end
    end
    bench_steps::reset_config();
    bench_steps::restart_counters();
  end

  // Drive sources on the falling edge, away from every register's sampling edge
  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (hit_taken[p]) begin
        hit_valid[p] = 1'b0;
        hit_taken[p] = 1'b0;
      end
      if (!hit_valid[p] && bench_steps::chance(hit_rate[p])) begin
        if (hit_queue[p].size() > 0) begin
          hit_data[160 * p +: 160] = hit_queue[p].pop_front();
          hit_valid[p] = 1'b1;
        end else if (hit_source[p] != HITS_QUEUED) begin
          hit_data[160 * p +: 160] = bench_steps::next_hit(p);
          hit_valid[p] = 1'b1;
        end
      end
    end

    if (fill_taken) begin
      fill_valid = 1'b0;
      fill_taken = 1'b0;
    end
    if (!fill_valid && fill_queue.size() > 0 && bench_steps::chance(fill_rate)) begin
      fill_beat_t beat;
      beat = fill_queue.pop_front();
      fill_addr = beat.row;
      fill_data = beat.data;
      fill_valid = 1'b1;
    end

    case (ready_pattern)
      READY_HIGH: begin
        launch_ready = 1'b1;
      end
      READY_RANDOM: begin
        launch_ready = bench_steps::chance(ready_percent);
      end
      READY_BURSTS: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          launch_ready = 1'b0;
        end else if (bench_steps::chance(6)) begin
          ready_low_left = bench_steps::random_range(0, 40);
          launch_ready = 1'b0;
        end else begin
          launch_ready = 1'b1;
        end
      end
      READY_BEAT: begin
        // Drop launch_ready once in each wave, at the beat that is due, for a length that grows
        if (ready_low_left > 0) begin
          ready_low_left--;
          launch_ready = 1'b0;
        end else if (launch_valid && header_wave_fields(launch_header) != drop_wave
                     && header_beat(launch_header) == drop_beat % ((header_ray_count(launch_header) + 3) / 4)) begin
          drop_wave = header_wave_fields(launch_header);
          ready_low_left = drop_length - 1;
          launch_ready = 1'b0;
          drop_count++;
          drop_beat = (drop_beat + 1) % 8;
          if (drop_beat == 0) begin
            drop_length = drop_length % 6 + 1;
          end
        end else begin
          launch_ready = 1'b1;
        end
      end
      READY_TOGGLE: begin
        launch_ready = ~launch_ready;
      end
      READY_EVERY: begin
        launch_ready = core_cycle % ready_period == ready_phase;
      end
      default: begin
        launch_ready = 1'b0;
      end
    endcase
  end

  // Core-domain monitor
  always @(posedge core_clk) begin
    bit closed;
    bit in_reset;
    core_cycle++;
    in_reset = !core_rst_n;
    if (in_reset) begin
      core_reset_edges++;
    end else begin
      core_open_edges++;
    end
    closed = in_reset && core_reset_edges >= RESET_PORTS_LOW_EDGE;

    // Hit ports
    for (int p = 0; p < 4; p++) begin
      if (hit_valid[p] && hit_ready[p]) begin
        hit_taken[p] = 1'b1;
        hit_stall[p] = 0;
        if (core_judged) begin
          if (closed) begin
            bench_steps::fail($sformatf("hit port %0d took a hit %0d cycles into a core reset", p, core_reset_edges));
          end
          bench_steps::accept_hit(p, hit_data[160 * p +: 160], in_reset);
          if (!in_reset && first_open_hit_cycle < 0) begin
            first_open_hit_cycle = core_cycle;
          end
        end
      end else if (hit_valid[p] && core_judged && !in_reset && core_open_edges > RESET_OPEN_CYCLES) begin
        hit_stall[p]++;
        if (hit_stall[p] == hit_stall_limit) begin
          bench_steps::fail($sformatf("hit port %0d has waited %0d cycles for hit_ready", p, hit_stall_limit));
        end
      end
      if (core_armed && closed && hit_ready[p]) begin
        bench_steps::fail($sformatf("hit_ready[%0d] high %0d cycles into a core reset", p, core_reset_edges));
      end
    end

    // Fill port
    if (fill_valid && fill_ready) begin
      fill_taken = 1'b1;
      if (core_judged) begin
        if (closed) begin
          bench_steps::fail($sformatf("fill port took a beat %0d cycles into a core reset", core_reset_edges));
        end
        bench_steps::accept_fill(fill_addr, fill_data, !in_reset);
      end
    end
    if (core_armed && closed && fill_ready) begin
      bench_steps::fail($sformatf("fill_ready high %0d cycles into a core reset", core_reset_edges));
    end
    if (core_judged && !in_reset && core_open_edges < RESET_READY_EDGE) begin
      if (fill_ready || hit_ready != 4'h0) begin
        bench_steps::fail($sformatf("at E%0d after core_rst_n rose fill_ready is %0b and hit_ready %04b, expected low through E%0d",
                                    core_open_edges, fill_ready, hit_ready, RESET_READY_EDGE - 1));
      end
    end
    if (core_judged && !in_reset && core_open_edges == RESET_READY_EDGE) begin
      if (!fill_ready || hit_ready != 4'hF) begin
        bench_steps::fail($sformatf("at E%0d after core_rst_n rose fill_ready is %0b and hit_ready %04b, expected high",
                                    RESET_READY_EDGE, fill_ready, hit_ready));
      end
    end
    if (core_judged && !in_reset && core_open_edges > RESET_READY_EDGE && !fill_ready) begin
      bench_steps::fail($sformatf("fill_ready low at E%0d after core_rst_n rose", core_open_edges));
    end

    // Launch port. After a core reset nothing is launched before a hit taken since could reach its bin.
    if (core_armed && closed && launch_valid) begin
      bench_steps::fail($sformatf("launch_valid high %0d cycles into a core reset", core_reset_edges));
    end
    if (core_judged && !in_reset && launch_valid && (first_open_hit_cycle < 0 || core_cycle - first_open_hit_cycle < BIN_STAGE_CYCLE)) begin
      bench_steps::fail($sformatf("launch_valid high at E%0d after core_rst_n rose, before any hit taken since could reach its bin",
                                  core_open_edges));
    end
    if (core_judged) begin
      if (launch_was_stalled && !in_reset && !previous_edge_in_reset) begin
        if (!launch_valid) begin
          bench_steps::fail("launch_valid fell before its beat was taken");
        end else if (launch_header != stalled_header || launch_data != stalled_data) begin
          bench_steps::fail($sformatf("launch beat changed while launch_ready was low: header %016h became %016h", stalled_header, launch_header));
        end
      end
      if (!launch_ready) begin
        ready_low_cycle = core_cycle;
        wave_ready_dropped = wave_ready_dropped || wave_open;
      end
      if (wave_open && !launch_valid && !wave_ready_dropped && !in_reset) begin
        bench_steps::fail($sformatf("idle cycle inside wave %0d of bank %0d after beat %0d, with launch_ready high throughout",
                       header_wave_number(wave_fields), wave_bank, wave_next_beat - 1));
        wave_ready_dropped = 1'b1;
      end
      if (launch_valid && launch_ready) begin
        if (!in_reset || !closed) begin
          bench_steps::take_beat(launch_header, launch_data);
        end
      end
      launch_was_stalled = launch_valid && !launch_ready;
      stalled_header = launch_header;
      stalled_data = launch_data;
    end
    previous_edge_in_reset = in_reset;

    if (window_open) begin
      window_cycles++;
      if (!launch_valid && launch_ready) begin
        window_launch_idle++;
      end
      for (int p = 0; p < 4; p++) begin
        if (hit_valid[p] && hit_ready[p]) begin
          window_port_hits[p]++;
        end
        if (hit_valid[p] && !hit_ready[p]) begin
          window_port_stall[p]++;
          window_port_wait[p]++;
          if (window_port_wait[p] > window_port_longest[p]) begin
            window_port_longest[p] = window_port_wait[p];
          end
        end else begin
          window_port_wait[p] = 0;
        end
      end
    end
    for (int k = 0; k < COUNTERS; k++) begin
      event_ring[k][int'(core_cycle % HISTORY)] = event_total[k];
    end
  end

  // Start of a core reset
  always @(negedge core_rst_n) begin
    core_armed = 1'b1;
    core_reset_edges = 0;
    core_fall_times.push_back($realtime);

    // Everything in flight may now be dropped
    foreach (pending_rays[id]) begin
      dropped_rays[id] = pending_rays[id];
    end
    pending_rays.delete();

    // Beats accepted just before the reset may not have been written
    foreach (recent_fills[i]) begin
      table_history[recent_fills[i].record][recent_fills[i].position].certain = 1'b0;
    end
    bench_steps::reset_config();
  end

  // End of a core reset: counts and wave numbers restart
  always @(posedge core_rst_n) begin
    if (core_fall_times.size() > core_rise_times.size()) begin
      core_rise_times.push_back($realtime);
    end
    core_judged = core_armed;
    core_open_edges = 0;
    first_open_hit_cycle = -1;
    dropped_rays.delete();
    wave_open = 1'b0;
    launch_was_stalled = 1'b0;
    for (int b = 0; b < 4; b++) begin
      expected_wave_number[b] = 0;
      programs_seen[b].delete();
    end
    bench_steps::restart_counters();
  end

  // Fabric reset edges
  always @(negedge fabric_rst_n) begin
    fabric_armed = 1'b1;
  end

  always @(posedge fabric_rst_n) begin
    fabric_rise_time = $realtime;
  end

  // Another slave on the bus, which can stretch its own data phases
  assign ahb_hready = other_owner ? (other_wait == 0) : ahb_hreadyout;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      other_owner <= 1'b0;
      other_wait <= 0;
    end else if (ahb_hready) begin
      other_owner <= !ahb_hsel && ahb_htrans[1] && other_waits_next > 0;
      other_wait <= other_waits_next;
    end else if (other_owner && other_wait > 0) begin
      other_wait <= other_wait - 1;
    end
  end

  rsd_tb_ahb_checker u_ahb_checker (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .armed     (fabric_armed),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .errors    (ahb_protocol_errors)
  );

  // Run the queued transfers back to back, each address phase in the previous data phase
  initial begin
    forever begin
      wait (ahb_request);
      bench_steps::ahb_transfers();
      ahb_request = 1'b0;
    end
  end

  // Random register traffic beside the test's own accesses
  initial begin
    int count;
    forever begin
      wait (background_ahb && !ahb_owned && fabric_rst_n);
      ahb_owned = 1'b1;
      ahb_ops.delete();
      count = bench_steps::random_range(1, 4);
      for (int i = 0; i < count; i++) begin
        ahb_op_t op;
        int      pick;
        pick = bench_steps::random_below(10);
        if (pick < 5) begin
          op = bench_steps::plain_op(1'b0, 12'(4 * bench_steps::random_below(5)), '0);
          if (bench_steps::chance(60)) begin
            op.address = 12'(int'(REG_CNT_HITS) + 4 * bench_steps::random_below(COUNTERS));
          end
        end else if (pick < 7) begin
          op = bench_steps::plain_op(1'b1, REG_AGE_LIMIT, 32'(bench_steps::random_range(300, 2000)));
        end else if (pick < 9) begin
          op = bench_steps::plain_op(1'b1, REG_WATERMARK, 32'(bench_steps::random_range(4, 16)));
        end else begin
          op = bench_steps::plain_op(bench_steps::chance(50), 12'h100 + 12'(4 * bench_steps::random_below(16)), bench_steps::random32());
        end
        op.idle_before = bench_steps::random_below(3);
        ahb_ops.push_back(op);
      end
      bench_steps::ahb_run();
      ahb_owned = 1'b0;
      bench_steps::wait_fabric(bench_steps::random_range(1, 12));
    end
  end

  // Random pins before the first reset, for a random start state
  initial begin
    forever begin
      @(negedge fabric_clk);
      if (ahb_random_pins) begin
        ahb_hsel = bench_steps::chance(50);
        ahb_htrans = 2'(bench_steps::random32());
        ahb_haddr = 12'(bench_steps::random32());
        ahb_hwrite = bench_steps::chance(50);
        ahb_hsize = 3'(bench_steps::random32());
        ahb_hwdata = bench_steps::random32();
      end
    end
  end

  // Stop a run that hangs
  always @(posedge core_clk) begin
    if ($realtime > watchdog_ns) begin
      bench_steps::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      bench_steps::finish_run();
    end
    if (fail_count + ahb_protocol_errors > 200) begin
      bench_steps::finish_run();
    end
  end

  // Main sequence
  initial begin
    $readmemh("tests/cases/rsd_table.hex", table_file);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    foreach (test_name[i]) begin
      random_state = random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    end
    void'(bench_steps::random32());
    #0;
    min_reset_ns = MIN_RESET_NS;
    if (28.0 * core_period_ns > min_reset_ns) begin
      min_reset_ns = 28.0 * core_period_ns;
    end
    if (16.0 * FABRIC_PERIOD_NS > min_reset_ns) begin
      min_reset_ns = 16.0 * FABRIC_PERIOD_NS;
    end
    min_reset_ns += 0.01;
    bench_steps::note($sformatf("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns, minimum reset %0.3f ns",
                   test_name, seed, core_period_ns, FABRIC_PERIOD_NS, min_reset_ns));

    if (test_name != "resets") begin
      bench_steps::initial_reset();
    end
    case (test_name)
      "workload": begin
        watchdog_ns = 30000.0;
        bench_steps::test_workload();
      end
      "full_rate": begin
        watchdog_ns = 40000.0;
        bench_steps::test_conflicts();
        bench_steps::test_full_rate();
      end
      "fill_during": begin
        watchdog_ns = 30000.0;
        bench_steps::test_fill_during();
        bench_steps::test_programs();
      end
      "launch_stall": begin
        watchdog_ns = 30000.0;
        bench_steps::test_launch_stall();
      end
      "stream": begin
        watchdog_ns = 50000.0;
        bench_steps::test_fairness();
        bench_steps::test_stream();
      end
      "fairness": begin
        watchdog_ns = 40000.0;
        bench_steps::test_fairness();
      end
      "range": begin
        watchdog_ns = 30000.0;
        bench_steps::test_range();
      end
      "ahb": begin
        watchdog_ns = 30000.0;
        bench_steps::test_ahb();
      end
      "waves": begin
        watchdog_ns = 40000.0;
        bench_steps::test_waves();
      end
      "bins": begin
        watchdog_ns = 80000.0;
        bench_steps::test_miss_order();
        bench_steps::test_evictions_meet_misses();
        bench_steps::test_bins();
        bench_steps::test_chunks();
      end
      "resets": begin
        watchdog_ns = 40000.0;
        bench_steps::test_resets();
      end
      "reset_sweep": begin
        watchdog_ns = 60000.0;
        bench_steps::test_reset_sweep();
      end
      default: begin
        bench_steps::fail($sformatf("unknown test %s", test_name));
      end
    endcase
    bench_steps::wait_core(10);
    bench_steps::finish_run();
  end

endmodule
