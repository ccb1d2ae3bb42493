// Sort bank testbench

module rsd_bank_tb;

  import rsd_tb_pkg::*;

  // Bank sizes from the design plan
  localparam int BINS          = 24;
  localparam int CREDITS       = 8;
  localparam int CHUNKS        = 128;
  localparam int AGE_SATURATED = 32767;
  localparam int RESET_CYCLES  = 4;
  localparam int QUIET_CYCLES  = 40;
  // The launch decision follows a registered age compare and a registered candidate
  localparam int AGE_DECISION_CYCLES = 2;
  // Cycles that a miss with no free bin stays in the bin stage after the cycle of its eviction
  localparam int MISS_HOLD_CYCLES = 0;

  // Take patterns of the launch side
  localparam int TAKE_HOLD   = 0;
  localparam int TAKE_STREAM = 1;
  localparam int TAKE_RANDOM = 2;

  // Bank ports
  logic         core_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic [1:0]   bank_id = 2'd1;
  logic         bank_in_valid = 1'b0;
  logic [15:0]  bank_in_program = '0;
  logic [127:0] bank_in_entry = '0;
  logic         bank_in_credit;
  logic         bank_in_ready;
  logic         chain_out_valid;
  logic [63:0]  chain_out_header;
  logic [511:0] chain_out_data;
  logic         wave_request;
  logic [3:0]   wave_ready_count;
  logic         take = 1'b0;
  logic         cfg_age_enable = 1'b0;
  logic [14:0]  cfg_age_limit = 15'h0400;
  logic [6:0]   cfg_watermark = 7'd0;
  logic         evt_chunk_wait;
  logic [3:0]   scan_out;

  // Run control
  string       test_name = "hazard";
  int          seed = 1;
  int          fail_count = 0;
  real         period_ns = 1.176;
  longint      watchdog_cycles = 400000;
  logic [63:0] random_state = 64'h1359_7BDF_2468_ACE1;
  longint      cycle = 0;

  // Entries sent to the bank, waiting to be launched, by program
  typedef struct {
    logic [15:0]  program_index;
    logic [127:0] entry;
    bit           late;
  } send_t;

  typedef struct {
    logic [127:0] entry;
    longint       cycle;
  } sent_t;

  send_t        send_queue[$];
  sent_t        waiting_rays[int][$];
  int           credits = CREDITS;
  longint       entry_serial = 0;
  longint       last_accept_cycle = 0;

  // Launch side
  int           take_mode = TAKE_STREAM;
  int           take_percent = 50;
  int           beats_left = 0;
  longint       first_take_cycle = -100;
  bit           take_before = 1'b0;
  int           wave_beats_granted = 0;
  logic         request_seen = 1'b0;
  logic [1:0]   reset_before = '0;
  logic [2:0]   ready_history = '0;
  logic [3:0]   request_beats = '0;

  // Wave being received
  bit           wave_open = 1'b0;
  logic [63:0]  wave_fields;
  int           wave_rays;
  int           wave_beats;
  int           wave_next_beat;
  longint       wave_first_sent;
  int           expected_wave_number = 0;

  typedef struct {
    logic [15:0] program_index;
    int          rays;
    logic [1:0]  reason;
    int          age;
    longint      cycle;
  } wave_t;

  wave_t        wave_log[$];
  wave_t        expected_waves[$];
  bit           order_known = 1'b0;
  longint       chunk_wait_cycles = 0;
  longint       stat_beats = 0;

  // Bins of the exact model, in allocation order, used where the test makes every launch predictable
  int           model_programs[$];
  int           model_counts[int];

  // Entries and credits since the last reset, and the bins in age order, for the timed eviction checks
  typedef struct {
    int     program_index;
    longint cycle;
  } arrival_t;

  typedef struct {
    int     program_index;
    int     rays;
    longint allocated;
  } bin_record_t;

  arrival_t     entry_log[$];
  longint       credit_log[$];
  bin_record_t  bins_by_age[$];
  wave_t        predicted_waves[$];
  int           tracked_entries = 0;
  int           tracked_waves = 0;
  longint       last_leave = -1;

  rsd_bank dut (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .bank_id          (bank_id),
    .bank_in_valid    (bank_in_valid),
    .bank_in_program  (bank_in_program),
    .bank_in_entry    (bank_in_entry),
    .bank_in_credit   (bank_in_credit),
    .bank_in_ready    (bank_in_ready),
    .chain_w_valid    (1'b0),
    .chain_w_header   (64'd0),
    .chain_w_data     (512'd0),
    .chain_out_valid  (chain_out_valid),
    .chain_out_header (chain_out_header),
    .chain_out_data   (chain_out_data),
    .wave_request     (wave_request),
    .wave_ready_count (wave_ready_count),
    .take             (take),
    .cfg_age_enable   (cfg_age_enable),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_watermark    (cfg_watermark),
    .evt_chunk_wait   (evt_chunk_wait),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // Bench steps, kept out of line so that Verilator does not copy them into every caller
  class bench_steps;

    // Report and draw
    static function void fail(input string message);
      fail_count++;
      if (fail_count <= 40) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      end
    endfunction

    static function void note(input string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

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

    // Queue entries for the bank. A late entry stands for one that the top granted before it saw
    // bank_in_ready fall, so it is sent whatever bank_in_ready shows.
    static function void send_rays(input logic [15:0] program_index, input int count, input bit late = 1'b0);
      for (int i = 0; i < count; i++) begin
        send_t item;
        entry_serial++;
        item.program_index = program_index;
        item.entry = {random32(), random32(), random32(), 32'(entry_serial)};
        item.late = late;
        send_queue.push_back(item);
      end
    endfunction

    // Follow the exact model for entries whose launches it can predict: aging off, no watermark
    static function void model_entry(input int program_index);
      if (model_counts.exists(program_index)) begin
        model_counts[program_index]++;
      end else begin
        if (model_programs.size() == BINS) begin
          int oldest;
          oldest = model_programs.pop_front();
          expected_waves.push_back('{16'(oldest), model_counts[oldest], REASON_MISS, 0, 0});
          model_counts.delete(oldest);
        end
        model_programs.push_back(program_index);
        model_counts[program_index] = 1;
      end
      if (model_counts[program_index] == 32) begin
        expected_waves.push_back('{16'(program_index), 32, REASON_FULL, 0, 0});
        model_counts.delete(program_index);
        foreach (model_programs[i]) begin
          if (model_programs[i] == program_index) begin
            model_programs.delete(i);
            break;
          end
        end
      end
    endfunction

    static function void model_rays(input int program_index, input int count);
      for (int i = 0; i < count; i++) begin
        model_entry(program_index);
      end
      send_rays(16'(program_index), count);
    endfunction

    static function void model_clear();
      model_programs.delete();
      model_counts.delete();
    endfunction

    static task wait_cycles(input int count);
      repeat (count) begin
        @(posedge core_clk);
      end
      #0.01;
    endtask

    // Wait until every queued entry is sent and the bank has been still for a while
    static task settle(input int limit = 20000);
      longint start;
      start = cycle;
      while (send_queue.size() > 0 || credits != CREDITS || cycle - last_accept_cycle < QUIET_CYCLES
             || beats_left > 0 || (wave_request && take_mode != TAKE_HOLD)) begin
        wait_cycles(1);
        if (cycle - start > limit) begin
          fail($sformatf("bank not settled after %0d cycles: %0d entries unsent, %0d credits out",
                         limit, send_queue.size(), CREDITS - credits));
          return;
        end
      end
    endtask

    static task wait_request(input int limit);
      for (int i = 0; i < limit; i++) begin
        if (wave_request) begin
          return;
        end
        wait_cycles(1);
      end
      fail($sformatf("no wave_request within %0d cycles", limit));
    endtask

    static function int rays_waiting();
      int total;
      total = 0;
      foreach (waiting_rays[p]) begin
        total += waiting_rays[p].size();
      end
      return total;
    endfunction

    // Launch every ray that is left and check that nothing more comes
    static task drain();
      int old_mode;
      settle();
      old_mode = take_mode;
      take_mode = TAKE_STREAM;
      order_known = 1'b0;
      cfg_watermark = 7'd127;
      cfg_age_enable = 1'b1;
      cfg_age_limit = 15'd200;
      for (int i = 0; i < 4000 && (rays_waiting() > 0 || beats_left > 0); i++) begin
        wait_cycles(1);
      end
      cfg_watermark = 7'd0;
      cfg_age_enable = 1'b0;
      wait_cycles(20);
      if (rays_waiting() > 0) begin
        fail($sformatf("%0d rays were never launched", rays_waiting()));
      end
      take_mode = old_mode;
    endtask

    static task reset_bank();
      @(negedge core_clk);
      core_rst = 1'b1;
      send_queue.delete();
      wait_cycles(RESET_CYCLES);
      @(negedge core_clk);
      waiting_rays.delete();
      expected_waves.delete();
      entry_log.delete();
      credit_log.delete();
      model_clear();
      wave_open = 1'b0;
      beats_left = 0;
      credits = CREDITS;
      expected_wave_number = 0;
      core_rst = 1'b0;
      wait_cycles(4);
      if (!bank_in_ready) begin
        fail("bank_in_ready low four cycles after core_rst fell");
      end
    endtask

    // Check one beat on the chain output against the rays sent for its program
    static function void check_beat(input logic [63:0] header, input logic [511:0] data);
      logic [15:0] program_index;
      logic [3:0]  mask;
      program_index = header_program(header);
      mask = header_entry_mask(header);
      if (!wave_open) begin
        wave_open = 1'b1;
        wave_fields = header_wave_fields(header);
        wave_rays = header_ray_count(header);
        wave_beats = (wave_rays + 3) / 4;
        wave_next_beat = 0;
        wave_first_sent = cycle;
        if (wave_rays < 1 || wave_rays > 32) begin
          fail($sformatf("wave header %016h has ray_count %0d", header, wave_rays));
          wave_beats = 8;
        end
        if (wave_beats != wave_beats_granted) begin
          fail($sformatf("wave of %0d rays had wave_ready_count %0d", wave_rays, wave_beats_granted));
        end
        if (header_bank(header) != bank_id) begin
          fail($sformatf("wave header carries bank %0d, bank_id is %0d", header_bank(header), bank_id));
        end
        if (header_wave_number(header) != expected_wave_number) begin
          fail($sformatf("wave_number %0d, expected %0d", header_wave_number(header), expected_wave_number));
        end
        expected_wave_number = (expected_wave_number + 1) % 65536;
        if ((header_reason(header) == REASON_FULL) != (wave_rays == 32)) begin
          fail($sformatf("wave of %0d rays has reason %0d", wave_rays, header_reason(header)));
        end
        if (!waiting_rays.exists(int'(program_index)) || waiting_rays[int'(program_index)].size() < wave_rays) begin
          fail($sformatf("wave of %0d rays for program %04h, which has %0d rays waiting", wave_rays, program_index,
                         waiting_rays.exists(int'(program_index)) ? waiting_rays[int'(program_index)].size() : 0));
        end else begin
          wave_first_sent = waiting_rays[int'(program_index)][0].cycle;
        end
        if (order_known) begin
          if (expected_waves.size() == 0) begin
            fail($sformatf("unexpected wave of program %04h, %0d rays, reason %0d", program_index, wave_rays,
                           header_reason(header)));
          end else begin
            wave_t expected;
            expected = expected_waves.pop_front();
            // Later predictions rest on this wave, so the order is not checked again until the next reset
            if (expected.program_index != program_index || expected.rays != wave_rays || expected.reason != header_reason(header)) begin
              fail($sformatf("wave of program %04h, %0d rays, reason %0d, age %0d, expected program %04h, %0d rays, reason %0d",
                             program_index, wave_rays, header_reason(header), header_age(header), expected.program_index,
                             expected.rays, expected.reason));
              order_known = 1'b0;
              expected_waves.delete();
            end
          end
        end
      end else if (header_wave_fields(header) != wave_fields) begin
        fail($sformatf("beat header %016h differs from the wave's first beat %016h", header, wave_fields));
      end
      if (header_beat(header) != wave_next_beat) begin
        fail($sformatf("beat %0d arrives where beat %0d is due", header_beat(header), wave_next_beat));
      end
      if (mask != beat_mask(wave_rays, wave_next_beat)) begin
        fail($sformatf("beat %0d of a %0d-ray wave has entry_mask %04b", wave_next_beat, wave_rays, mask));
      end
      for (int k = 0; k < 4; k++) begin
        logic [127:0] entry;
        entry = data[128 * k +: 128];
        if (!mask[k]) begin
          if (entry != '0) begin
            fail($sformatf("entry %0d of beat %0d lies outside entry_mask %04b and is not zero", k, wave_next_beat, mask));
          end
        end else if (waiting_rays.exists(int'(program_index)) && waiting_rays[int'(program_index)].size() > 0) begin
          sent_t expected;
          expected = waiting_rays[int'(program_index)].pop_front();
          if (entry != expected.entry) begin
            fail($sformatf("ray %0d of program %04h is %032h, expected %032h", 4 * wave_next_beat + k, program_index,
                           entry, expected.entry));
          end
        end
      end
      stat_beats++;
      wave_next_beat++;
      if (wave_next_beat == wave_beats) begin
        wave_t done;
        done.program_index = program_index;
        done.rays = wave_rays;
        done.reason = header_reason(wave_fields);
        done.age = header_age(wave_fields);
        done.cycle = cycle;
        if (longint'(done.age) > cycle - wave_first_sent) begin
          fail($sformatf("wave of program %04h has age %0d, but its first ray was sent %0d cycles before its last beat",
                         program_index, done.age, cycle - wave_first_sent));
        end
        wave_log.push_back(done);
        wave_open = 1'b0;
      end
    endfunction

    static function void finish_run();
      note($sformatf("%0d beats and %0d waves launched, %0d cycles of chunk waits", stat_beats, wave_log.size(),
                     chunk_wait_cycles));
      if (fail_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d failed checks", test_name, fail_count);
      end
      $finish;
    endfunction

    // Program numbers of a test, kept apart from each other
    static function logic [15:0] program_number(input int group, input int number);
      return 16'(group * 256 + number);
    endfunction

    // A read of the next wave meets the queued write of its own row (review DR-15). A full
    // wave waits in the output buffer and streams once the short wave's first rays are written. Rays
    // of other bins at the same position, and then the short wave's last rays, are sent as the stream
    // starts, so their writes queue behind the full wave's last reads. The short wave ages out at
    // once and is read right behind the full one.
    static task hazard_case(input int early, input int late, input int offset, input int slack, input int other,
                              input int pause);
      logic [15:0] full_program;
      logic [15:0] short_program;
      logic [15:0] other_programs[$];
      longint      first_sent;
      int          waves_before;
      reset_bank();
      full_program = program_number(1, random_below(256));
      short_program = program_number(2, random_below(256));
      for (int i = 0; i < other; i++) begin
        other_programs.push_back(program_number(3, 16 * i + random_below(16)));
      end
      cfg_age_enable = 1'b1;
      cfg_age_limit = 15'h7FFF;
      take_mode = TAKE_HOLD;
      send_rays(full_program, 32);
      wait_request(200);
      send_rays(short_program, early);
      foreach (other_programs[i]) begin
        send_rays(other_programs[i], early % 4);
      end
      wait_cycles(12 + other * (early % 4));

      // Age the short wave out just after its last ray, timed from its first ray
      take_mode = TAKE_STREAM;
      wait_cycles(offset);
      first_sent = early > 0 ? waiting_rays[int'(short_program)][0].cycle : cycle + other;
      cfg_age_limit = 15'(int'(cycle - first_sent) + other + late + slack);
      foreach (other_programs[i]) begin
        send_rays(other_programs[i], 1);
      end
      send_rays(short_program, late);
      waves_before = wave_log.size();

      // Hold the full wave's last beat for a few cycles, so that the head waits complete
      if (pause > 0) begin
        for (int i = 0; i < 20 && beats_left != 1; i++) begin
          wait_cycles(1);
        end
        take_mode = TAKE_HOLD;
        wait_cycles(pause);
        take_mode = TAKE_STREAM;
      end
      settle();
      for (int i = waves_before; i < wave_log.size(); i++) begin
        if (wave_log[i].program_index == short_program) begin
          if (wave_log[i].reason != REASON_AGED) begin
            fail($sformatf("short wave of %0d rays left with reason %0d", wave_log[i].rays, wave_log[i].reason));
          end
          break;
        end
      end
      drain();
    endtask

    static task test_hazard();
      int cases;
      cases = 0;
      note("a short wave's read meets its own queued write behind a streaming full wave");
      for (int early = 0; early < 8; early++) begin
        for (int late = 1; late <= 2; late++) begin
          for (int offset = 0; offset <= 1; offset++) begin
            for (int slack = -3; slack <= 0; slack++) begin
              for (int other = 1; other <= 3; other++) begin
                hazard_case(early, late, offset, slack, other, 0);
                cases++;
              end
            end
          end
        end
        note($sformatf("%0d cases, %0d waves checked", cases, wave_log.size()));
      end
      note("short waves of 9 to 16 rays, with the held write in their third to fifth beat");
      for (int early = 8; early < 16; early++) begin
        for (int late = 1; late <= 2; late++) begin
          for (int slack = -3; slack <= 0; slack++) begin
            for (int other = 1; other <= 3; other++) begin
              hazard_case(early, late, (early + slack) % 2, slack, other, 0);
              cases++;
            end
          end
        end
      end
      note($sformatf("%0d cases, %0d waves checked", cases, wave_log.size()));
      note("the same with the full wave's last beat held back");
      for (int early = 0; early < 8; early++) begin
        for (int pause = 1; pause <= 2; pause++) begin
          hazard_case(early, 1, 0, -2, 2, pause);
          cases++;
        end
      end
      note($sformatf("%0d cases, %0d waves checked", cases, wave_log.size()));
    endtask

    // Free chunks left with every launched wave held, for the exact bank_in_ready check
    static function int free_chunks(input int held, input int counts[$]);
      int free;
      free = CHUNKS - held;
      foreach (counts[i]) begin
        free -= (counts[i] + 7) / 8;
      end
      return free;
    endfunction

    static task expect_ready(input int free, input string step);
      if (bank_in_ready != (free > 1)) begin
        fail($sformatf("%s: bank_in_ready %0b with %0d free chunks", step, bank_in_ready, free));
      end
    endtask

    // Hold the launch side and run an empty bank out of chunks one chunk at a time
    static task chunks_exhaust(input bit from_reset);
      int          counts[$];
      int          free;
      longint      waits_before;
      logic [15:0] miss_program;

      // Four one-beat waves fill the output buffer, so the next wave is held unread with all its chunks
      note("four one-ray waves age out into the output buffer, launch side held");
      if (from_reset) begin
        reset_bank();
      end
      take_mode = TAKE_HOLD;
      cfg_age_enable = 1'b1;
      cfg_age_limit = 15'd6;
      for (int i = 0; i < 4; i++) begin
        send_rays(program_number(4, i), 1);
        wait_cycles(3);
      end
      wait_cycles(60);
      cfg_age_enable = 1'b0;

      note("eight full waves held: one in the reader, seven in the launch queue, 32 chunks");
      for (int i = 0; i < 8; i++) begin
        send_rays(program_number(5, i), 32);
      end
      settle();
      expect_ready(free_chunks(32, counts), "eight full waves held");

      note("24 bins of 24 rays, then a 25th ray for one bin at a time, ready checked after each");
      for (int bin = 0; bin < BINS; bin++) begin
        send_rays(program_number(6, bin), 24);
        counts.push_back(24);
      end
      settle();
      free = free_chunks(32, counts);
      note($sformatf("%0d chunks free", free));
      expect_ready(free, "24 bins of 24 rays");
      for (int bin = 0; bin < BINS - 1; bin++) begin
        send_rays(program_number(6, bin), 1);
        counts[bin]++;
        settle();
        free = free_chunks(32, counts);
        expect_ready(free, $sformatf("bin %0d given its fourth chunk", bin));
      end
      if (free != 1) begin
        fail($sformatf("bench: %0d chunks free where one is planned", free));
      end

      // Two entries that the top granted before it saw bank_in_ready fall: the first takes the last
      // chunk, the second is a miss that needs one and waits
      note("two late entries: one takes the last chunk, a miss waits for one");
      waits_before = chunk_wait_cycles;
      miss_program = program_number(7, 0);
      send_rays(program_number(6, BINS - 1), 1, 1'b1);
      send_rays(miss_program, 1, 1'b1);
      wait_cycles(60);
      if (bank_in_ready) begin
        fail("bank_in_ready high with no chunk free");
      end
      if (chunk_wait_cycles - waits_before < 50) begin
        fail($sformatf("a miss with no free chunk pulsed evt_chunk_wait in %0d of 60 cycles",
                       chunk_wait_cycles - waits_before));
      end
      if (credits != CREDITS - 1) begin
        fail($sformatf("%0d credits out while one entry waits for a chunk", CREDITS - credits));
      end

      note("launch side released: the waiting entry goes in and every wave drains");
      take_mode = TAKE_STREAM;
      settle();
      if (!bank_in_ready) begin
        fail("bank_in_ready still low after the held waves left");
      end
      drain();
    endtask

    // Return the chunks of one bin from the middle of the pool while bins hold both sides of them,
    // let new bins take chunks from the pool now split in two, then run the bank out of chunks,
    // where a chunk lost from the pool would make an entry wait early
    static task chunks_fragment(input int sizes[$], input int launched);
      logic [15:0] programs[$];
      note($sformatf("%0d bins filled in turn, bin %0d of %0d rays launched from among them", sizes.size(), launched,
                     sizes[launched]));
      reset_bank();
      take_mode = TAKE_HOLD;
      cfg_age_enable = 1'b0;
      foreach (sizes[i]) begin
        programs.push_back(program_number(8, i));
        send_rays(programs[i], sizes[i]);
      end
      settle();
      send_rays(programs[launched], 32 - sizes[launched]);
      settle();
      take_mode = TAKE_STREAM;
      settle();
      for (int bin = 0; bin < BINS - sizes.size() + 1; bin++) begin
        send_rays(program_number(9, bin), 1 + 8 * random_below(3));
      end
      foreach (sizes[i]) begin
        if (i != launched && sizes[i] < 31) begin
          send_rays(programs[i], 1);
        end
      end
      settle();
      drain();
      chunks_exhaust(1'b0);
    endtask

    static task test_chunks();
      int sizes[$];
      chunks_exhaust(1'b1);
      note("chunks returned from the middle of the pool, then new chunks taken");
      for (int pattern = 0; pattern < 4; pattern++) begin
        int far;
        int launched;
        far = pattern == 0 ? 16 : 9 + 5 * pattern;
        launched = pattern == 0 ? 20 : 6 * pattern - 1;
        sizes.delete();
        for (int bin = 0; bin < 20; bin++) begin
          sizes.push_back(31);
        end
        sizes.push_back(far);
        sizes.push_back(31);
        sizes.push_back(16);
        chunks_fragment(sizes, launched);
      end
    endtask

    // Fill every bin from reset, with 1 to 6 rays each, for the exact model
    static task bins_fill(input int group);
      reset_bank();
      order_known = 1'b1;
      cfg_age_enable = 1'b0;
      cfg_watermark = 7'd0;
      for (int round = 0; round < 6; round++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          if (round < 1 + (bin % 6)) begin
            model_rays(int'(program_number(group, bin)), 1);
          end
        end
      end
      settle();
    endtask

    static task bins_done();
      settle();
      if (order_known && expected_waves.size() != 0) begin
        fail($sformatf("%0d predicted waves not launched", expected_waves.size()));
      end
      order_known = 1'b0;
      drain();
    endtask

    // Misses in consecutive cycles, each evicting the oldest bin
    static task test_misses();
      int live[$];
      int counts[int];
      int misses[$];
      int since;
      int next;
      take_mode = TAKE_STREAM;
      note("bursts of misses into 24 taken bins, each evicting the oldest bin");
      bins_fill(10);
      order_known = 1'b0;
      live = model_programs;
      foreach (model_counts[p]) begin
        counts[p] = model_counts[p];
      end
      model_clear();
      since = wave_log.size();
      for (int burst = 0; burst < 12; burst++) begin
        for (int m = random_range(1, 6); m > 0; m--) begin
          misses.push_back(int'(program_number(10, BINS + misses.size())));
          send_rays(16'(misses[$]), 1);
        end
        if (burst % 3 == 2) begin
          settle();
        end
      end
      settle();

      // Follow the bins in launch order, since every launch here is the eviction of one miss
      next = 0;
      for (int i = since; i < wave_log.size() && next < misses.size(); i++) begin
        wave_t wave;
        int    index;
        wave = wave_log[i];
        index = -1;
        foreach (live[k]) begin
          if (live[k] == int'(wave.program_index)) begin
            index = k;
          end
        end
        if (wave.reason != REASON_MISS || index < 0) begin
          fail($sformatf("miss %0d: wave of program %04h, reason %0d, is no eviction of a live bin", next,
                         wave.program_index, wave.reason));
        end else begin
          if (index != 0) begin
            fail($sformatf("miss %0d evicted program %04h at age %0d, the oldest bin is program %04h", next,
                           wave.program_index, wave.age, live[0]));
          end
          if (wave.rays != counts[live[index]]) begin
            fail($sformatf("miss %0d evicted %0d rays of program %04h, which holds %0d", next, wave.rays,
                           wave.program_index, counts[live[index]]));
          end
          live.delete(index);
        end
        live.push_back(misses[next]);
        counts[misses[next]] = 1;
        next++;
      end
      if (next != misses.size()) begin
        fail($sformatf("%0d misses sent, %0d evictions launched", misses.size(), next));
      end
      note($sformatf("%0d misses, each evicting the oldest bin", misses.size()));
      bins_done();
    endtask

    // Start the timed eviction checks from an empty bank
    static function void track_start();
      bins_by_age.delete();
      predicted_waves.delete();
      tracked_entries = entry_log.size();
      tracked_waves = wave_log.size();
      last_leave = -1;
    endfunction

    // Time the entries sent since the last call. An entry reaches the bin stage in the cycle after
    // it is sent or after the entry ahead of it leaves, and its credit comes in the cycle after it
    // leaves. A miss with no free bin evicts the oldest bin on arrival and leaves MISS_HOLD_CYCLES
    // later. Each entry is timed from the cycle in which the entry ahead actually left, so a late
    // entry fails alone. The callers send no entry while a bin could launch for another reason.
    static function void track_entries(input string step);
      if (credit_log.size() != entry_log.size()) begin
        fail($sformatf("%s: %0d entries sent since reset and %0d credits returned", step, entry_log.size(),
                       credit_log.size()));
        return;
      end
      for (int i = tracked_entries; i < entry_log.size(); i++) begin
        int     found;
        longint arrival;
        longint leave;
        arrival = entry_log[i].cycle + 1;
        if (arrival <= last_leave) begin
          arrival = last_leave + 1;
        end
        leave = arrival;
        found = -1;
        foreach (bins_by_age[k]) begin
          if (bins_by_age[k].program_index == entry_log[i].program_index) begin
            found = k;
          end
        end
        if (found >= 0) begin
          bins_by_age[found].rays++;
          // A full bin launches in the cycle after its 32nd entry
          if (bins_by_age[found].rays == 32) begin
            predicted_waves.push_back('{16'(entry_log[i].program_index), 32, REASON_FULL,
                                        int'(leave + 1 - bins_by_age[found].allocated), leave + 1});
            bins_by_age.delete(found);
          end
        end else if (bins_by_age.size() == BINS) begin
          bin_record_t victim;
          victim = bins_by_age.pop_front();
          predicted_waves.push_back('{16'(victim.program_index), victim.rays, REASON_MISS,
                                      int'(arrival - victim.allocated), arrival});
          leave = arrival + MISS_HOLD_CYCLES;
        end
        if (credit_log[i] != leave + 1) begin
          fail($sformatf("%s: entry %0d (program %04h, sent in cycle %0d) returned bank_in_credit in cycle %0d, expected %0d",
                         step, i, entry_log[i].program_index, entry_log[i].cycle, credit_log[i], leave + 1));
        end
        last_leave = credit_log[i] - 1;
        if (found < 0) begin
          bins_by_age.push_back('{entry_log[i].program_index, 1, last_leave});
        end
      end
      tracked_entries = entry_log.size();
    endfunction

    // Wait for the predicted waves and compare them with the launched ones, in launch order. The
    // predictions rest on every eviction before them, so they are not compared past the first wrong
    // wave.
    static task track_waves(input string step);
      int due;
      due = tracked_waves + predicted_waves.size();
      for (int i = 0; i < 2000 && wave_log.size() < due; i++) begin
        wait_cycles(1);
      end
      settle();
      for (int i = tracked_waves; i < wave_log.size(); i++) begin
        wave_t expected;
        if (predicted_waves.size() == 0) begin
          fail($sformatf("%s: unpredicted wave of program %04h, %0d rays, reason %0d, age %0d", step,
                         wave_log[i].program_index, wave_log[i].rays, wave_log[i].reason, wave_log[i].age));
          break;
        end
        expected = predicted_waves.pop_front();
        if (wave_log[i].program_index != expected.program_index || wave_log[i].rays != expected.rays
            || wave_log[i].reason != expected.reason || wave_log[i].age != expected.age) begin
          fail($sformatf("%s: wave of program %04h, %0d rays, reason %0d, age %0d, expected program %04h, %0d rays, reason %0d, age %0d (decided in cycle %0d); %0d later waves not compared",
                         step, wave_log[i].program_index, wave_log[i].rays, wave_log[i].reason, wave_log[i].age,
                         expected.program_index, expected.rays, expected.reason, expected.age, expected.cycle,
                         wave_log.size() - 1 - i));
          predicted_waves.delete();
          break;
        end
      end
      if (predicted_waves.size() != 0) begin
        fail($sformatf("%s: %0d predicted waves not launched, the first of program %04h", step, predicted_waves.size(),
                       predicted_waves[0].program_index));
        predicted_waves.delete();
      end
      tracked_waves = wave_log.size();
    endtask

    // Start an eviction step from an empty bank, with aging and the watermark off
    static task evictions_start(output int first_wave);
      reset_bank();
      track_start();
      first_wave = wave_log.size();
      take_mode = TAKE_STREAM;
      cfg_age_enable = 1'b0;
      cfg_watermark = 7'd0;
    endtask

    // Two misses with no free bin in consecutive cycles, a miss with entries right behind it, and
    // misses one at a time until the bins of the first three are evicted in turn
    static task evictions_pair();
      int youngest;
      int first_wave;
      note("24 bins of one ray, then two new programs in consecutive cycles");
      evictions_start(first_wave);
      for (int bin = 0; bin < BINS; bin++) begin
        send_rays(program_number(13, bin), 1);
      end
      settle();
      track_entries("24 bins filled");
      wait_cycles(100);
      send_rays(program_number(14, 0), 1);
      send_rays(program_number(14, 1), 1);
      settle();
      track_entries("two misses in consecutive cycles");

      note("a miss, a second entry of its program and a hit on the next youngest bin, back to back");
      youngest = bins_by_age[$].program_index;
      send_rays(program_number(14, 2), 2);
      send_rays(16'(youngest), 1);
      settle();
      track_entries("a miss with two entries behind it");

      note("new programs one at a time until every bin is evicted once more");
      for (int n = 3; n < 3 + BINS; n++) begin
        send_rays(program_number(14, n), 1);
        settle();
      end
      track_entries("misses one at a time");
      track_waves("misses with no free bin");
      note($sformatf("%0d entries timed, %0d evictions checked", entry_log.size(), wave_log.size() - first_wave));
    endtask

    // A burst of seven misses sent back to back. A full wave waits in the reader with the launch
    // side held, so that no read takes macro 0 from the misses' writes. The launch queue then never
    // holds more than seven waves, because a full queue would stop the bin stage. The five misses
    // before the burst make the age order differ from the bin order.
    static task evictions_burst();
      int full_program;
      int first_wave;
      int waves_before;
      note("24 bins of one to three rays, five of them taken over by misses one at a time");
      evictions_start(first_wave);
      for (int bin = 0; bin < BINS; bin++) begin
        send_rays(program_number(15, bin), 1 + bin % 3);
      end
      settle();
      for (int n = 0; n < 5; n++) begin
        send_rays(program_number(16, n), 1);
        settle();
      end
      track_entries("24 bins and five misses");

      note("launch side held: the youngest bin is filled to 32 rays, and a new program takes its bin");
      take_mode = TAKE_HOLD;
      full_program = bins_by_age[$].program_index;
      send_rays(16'(full_program), 32 - bins_by_age[$].rays);
      settle();
      send_rays(program_number(16, 5), 1);
      settle();
      track_entries("a full wave held in the reader");
      wait_cycles(100);
      if (!wave_request) begin
        fail("bench: the held full wave does not request a launch");
      end

      note("seven new programs back to back");
      waves_before = wave_log.size();
      for (int n = 6; n < 13; n++) begin
        send_rays(program_number(16, n), 1);
      end
      settle();
      track_entries("a burst of seven misses");
      if (wave_log.size() != waves_before) begin
        fail("bench: a wave left with the launch side held");
      end

      note("launch side released: the full wave and the seven evictions leave");
      take_mode = TAKE_STREAM;
      track_waves("a burst of seven misses");
      note($sformatf("%0d entries timed, %0d waves checked", entry_log.size(), wave_log.size() - first_wave));
      drain();
    endtask

    static task test_evictions();
      evictions_pair();
      evictions_burst();
    endtask

    // Misses one at a time evict the oldest bin, and full bins launch at their 32nd ray
    static task test_bins();
      int next_program;
      take_mode = TAKE_STREAM;
      note("misses one at a time, with hits on the bins between them");
      bins_fill(11);
      next_program = BINS;
      for (int miss = 0; miss < 30; miss++) begin
        model_rays(int'(program_number(11, next_program)), random_range(1, 3));
        next_program++;
        for (int h = random_below(4); h > 0; h--) begin
          model_rays(model_programs[random_below(model_programs.size())], 1);
        end
        settle();
      end
      bins_done();

      note("bins filled to 32 rays between misses, launch side taking at random");
      take_mode = TAKE_RANDOM;
      take_percent = 60;
      bins_fill(12);
      next_program = BINS;
      for (int round = 0; round < 12; round++) begin
        int target;
        target = model_programs[random_below(model_programs.size())];
        model_rays(target, 32 - model_counts[target]);
        model_rays(int'(program_number(12, next_program)), 1);
        next_program++;
        settle();
        model_rays(int'(program_number(12, next_program)), 3);
        next_program++;
        settle();
      end
      bins_done();
      take_mode = TAKE_STREAM;
    endtask

    // Ages: a lone bin launches at exactly AGE_LIMIT, and a bin held past 32,767 cycles carries 32,767
    static task test_age();
      int limits[6];
      int start;
      limits = '{1, 2, 3, 17, 48, 300};
      take_mode = TAKE_STREAM;
      foreach (limits[i]) begin
        note($sformatf("one ray alone with AGE_LIMIT %0d", limits[i]));
        cfg_age_limit = 15'(limits[i]);
        cfg_age_enable = 1'b1;
        wait_cycles(4);
        start = wave_log.size();
        send_rays(program_number(11, i), 1);
        for (int wait_count = 0; wait_count < limits[i] + 100 && wave_log.size() == start; wait_count++) begin
          wait_cycles(1);
        end
        settle();
        if (wave_log.size() != start + 1) begin
          fail($sformatf("AGE_LIMIT %0d: %0d waves launched, expected one", limits[i], wave_log.size() - start));
        end else if (wave_log[start].reason != REASON_AGED || wave_log[start].age < limits[i]
                     || wave_log[start].age > limits[i] + AGE_DECISION_CYCLES) begin
          fail($sformatf("AGE_LIMIT %0d: a lone ray left with reason %0d at age %0d", limits[i], wave_log[start].reason,
                         wave_log[start].age));
        end
      end

      note("24 bins of one ray held past 32,767 cycles with aging off");
      cfg_age_enable = 1'b0;
      start = wave_log.size();
      for (int bin = 0; bin < BINS; bin++) begin
        send_rays(program_number(12, bin), 1 + bin % 3);
      end
      wait_cycles(AGE_SATURATED + 200);
      note("WATERMARK 127 evicts all but one, then aging launches the last");
      cfg_watermark = 7'd127;
      wait_cycles(400);
      cfg_watermark = 7'd0;
      cfg_age_limit = 15'd100;
      cfg_age_enable = 1'b1;
      wait_cycles(100);
      if (wave_log.size() != start + BINS) begin
        fail($sformatf("%0d of the %0d held bins launched", wave_log.size() - start, BINS));
      end
      for (int i = start; i < wave_log.size(); i++) begin
        if (wave_log[i].age != AGE_SATURATED) begin
          fail($sformatf("a bin held past saturation left at age %0d with reason %0d", wave_log[i].age, wave_log[i].reason));
        end
      end
      drain();
    endtask

  endclass

  // Clock from +period_ns
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      period_ns = period;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Send entries against the credits, on the falling edge
  always @(negedge core_clk) begin
    bank_in_valid = 1'b0;
    if (!core_rst && send_queue.size() > 0 && credits > 0 && (bank_in_ready || send_queue[0].late)) begin
      send_t item;
      sent_t sent;
      item = send_queue.pop_front();
      bank_in_valid = 1'b1;
      bank_in_program = item.program_index;
      bank_in_entry = item.entry;
      credits--;
      sent.entry = item.entry;
      sent.cycle = cycle;
      waiting_rays[int'(item.program_index)].push_back(sent);
      entry_log.push_back('{int'(item.program_index), cycle});
    end
  end

  // Raise take like the launch arbiter: one whole wave at a time from a registered request, and no
  // look at wave_request in the first two cycles of a wave
  always @(negedge core_clk) begin
    bit take_now;
    take_now = 1'b0;
    if (!core_rst) begin
      if (beats_left > 0) begin
        take_now = take_mode == TAKE_STREAM || (take_mode == TAKE_RANDOM && bench_steps::random_below(100) < take_percent);
        if (take_now) begin
          beats_left--;
        end
      end else if (take_mode != TAKE_HOLD && request_seen && cycle - first_take_cycle > 2) begin
        take_now = 1'b1;
        wave_beats_granted = int'(request_beats);
        beats_left = int'(request_beats) - 1;
        first_take_cycle = cycle;
        if (request_beats < 1 || request_beats > 8) begin
          bench_steps::fail($sformatf("wave_request with wave_ready_count %0d", request_beats));
          beats_left = 0;
        end
      end
    end
    take = take_now;
  end

  // Monitor, at the rising edge
  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (bank_in_credit) begin
        credits++;
        last_accept_cycle = cycle;
        credit_log.push_back(cycle);
        if (credits > CREDITS) begin
          bench_steps::fail("bank_in_credit returned more credits than entries were sent");
          credits = CREDITS;
        end
      end
      // bank_in_ready high means two free chunks or more, so no entry waits for one
      if (evt_chunk_wait) begin
        chunk_wait_cycles++;
        if (ready_history == 3'b111) begin
          bench_steps::fail("an entry waited for a chunk while bank_in_ready was high");
        end
      end
      if (take_before) begin
        if (!chain_out_valid) begin
          bench_steps::fail("no beat on chain_out in the cycle after take");
        end else begin
          bench_steps::check_beat(chain_out_header, chain_out_data);
        end
      end else if (chain_out_valid || chain_out_header != '0 || chain_out_data != '0) begin
        bench_steps::fail($sformatf("chain_out not zero in a cycle without take: valid %0b, header %016h", chain_out_valid, chain_out_header));
      end
    end

    // bank_in_ready clears from core_rst itself, the rest from the bank's registered reset
    if (reset_before[0] && bank_in_ready) begin
      bench_steps::fail("bank_in_ready high in a core reset");
    end
    if (reset_before == 2'b11 && (wave_request || chain_out_valid)) begin
      bench_steps::fail($sformatf("wave_request %0b, chain_out_valid %0b in a core reset", wave_request, chain_out_valid));
    end
    reset_before = {reset_before[0], core_rst};
    ready_history = {ready_history[1:0], bank_in_ready & ~core_rst};
    take_before = take;
    request_seen = wave_request;
    request_beats = wave_ready_count;
    cycle++;
    if (cycle > watchdog_cycles) begin
      bench_steps::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      bench_steps::finish_run();
    end
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    foreach (test_name[i]) begin
      random_state = random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    end
    void'(bench_steps::random32());
    bench_steps::note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns));
    bench_steps::reset_bank();
    case (test_name)
      "hazard": bench_steps::test_hazard();
      "chunks": bench_steps::test_chunks();
      "misses": bench_steps::test_misses();
      "evictions": bench_steps::test_evictions();
      "bins": bench_steps::test_bins();
      "age": bench_steps::test_age();
      default: bench_steps::fail($sformatf("unknown test %s", test_name));
    endcase
    bench_steps::wait_cycles(10);
    bench_steps::finish_run();
  end

endmodule
