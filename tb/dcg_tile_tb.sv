`timescale 1ns/1ps

module dcg_tile_tb;

  import dcg_model_pkg::*;

  localparam int STAGES = 15;
  localparam int LATENCY = 15;
  localparam int RESET_CYCLES = 8;

  typedef struct {
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    bit live;
    bit run;
    logic [63:0] word;
    logic [6:0] start_a;
    logic [6:0] start_b;
  } stage_t;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [15:0] iq_i = '0;
  logic [15:0] iq_q = '0;
  logic iq_live = 1'b0;
  logic iq_run = 1'b0;
  logic [7:0] tbl_addr;
  logic tbl_read;
  logic [63:0] tbl_coef = '0;
  logic [6:0] dwa_count_a;
  logic [6:0] dwa_count_b;
  logic [6:0] dwa_start_a = '0;
  logic [6:0] dwa_start_b = '0;
  logic [271:0] cell_code;

  dcg_tile dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .iq_i        (iq_i),
    .iq_q        (iq_q),
    .iq_live     (iq_live),
    .iq_run      (iq_run),
    .tbl_addr    (tbl_addr),
    .tbl_read    (tbl_read),
    .tbl_coef    (tbl_coef),
    .dwa_count_a (dwa_count_a),
    .dwa_count_b (dwa_count_b),
    .dwa_start_a (dwa_start_a),
    .dwa_start_b (dwa_start_b),
    .cell_code   (cell_code)
  );

  // CLOCK
  real period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  int edge_count = 0;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
  end

  // FAILURE AND WATCHDOG
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("time %0.3f ns, edge %0d: %s", $realtime, edge_count, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  initial begin
    int limit_us;
    limit_us = 100;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

  // RANDOM NUMBERS
  // A bench-owned generator keeps the streams identical across simulators and gate runs.
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // TABLE
  logic [63:0] nominal_table [256];
  logic [63:0] table_image [256];
  bit garbage_when_idle = 1'b0;

  function automatic logic [15:0] random_coefficient();
    if (random_below(4) == 0) begin
      return 16'(random_word());
    end
    return 16'(random_range(-9000, 9000));
  endfunction

  task automatic load_table(input bit random_words);
    for (int address = 0; address < 256; address++) begin
      if (random_words) begin
        table_image[address] = {random_coefficient(), random_coefficient(), random_coefficient(), random_coefficient()};
      end else begin
        table_image[address] = nominal_table[address];
      end
    end
  endtask

  // SRAM EMULATION
  // The address registered at edge 3 is read at edge 4, so its word is driven after edge 4.
  logic [7:0] sram_addr = '0;
  bit sram_read = 1'b0;

  always @(negedge clk_core) begin
    if (sram_read) begin
      tbl_coef = table_image[sram_addr];
    end else if (garbage_when_idle) begin
      tbl_coef = {random_word(), random_word()};
    end
    sram_addr = tbl_addr;
    sram_read = tbl_read;
  end

  // START POINTERS
  // In pointer mode the top's count, prefix and pointer registers (edges 10 to 12) are
  // emulated for a single lane from the tile's own counts, otherwise pointers are random.
  bit pointer_mode = 1'b0;
  int count_10_a = 0;
  int count_10_b = 0;
  int count_11_a = 0;
  int count_11_b = 0;
  int running_a = 0;
  int running_b = 0;
  int seen_count_a = 0;
  int seen_count_b = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      count_10_a = 0;
      count_10_b = 0;
      count_11_a = 0;
      count_11_b = 0;
      running_a = 0;
      running_b = 0;
      seen_count_a = 0;
      seen_count_b = 0;
      dwa_start_a = '0;
      dwa_start_b = '0;
    end else if (pointer_mode) begin
      dwa_start_a = 7'(running_a);
      dwa_start_b = 7'(running_b);
      running_a = mod127_add(running_a, count_11_a);
      running_b = mod127_add(running_b, count_11_b);
      count_11_a = count_10_a;
      count_11_b = count_10_b;
      count_10_a = seen_count_a;
      count_10_b = seen_count_b;
      seen_count_a = int'(dwa_count_a);
      seen_count_b = int'(dwa_count_b);
    end else begin
      dwa_start_a = 7'(random_below(CELLS));
      dwa_start_b = 7'(random_below(CELLS));
    end
  end

  // REFERENCE PIPELINE
  // Every stage loads while the arriving or the held sample is a run sample. Stages 4 and
  // 10 to 12 lie in the top but are kept here so that every record moves one stage per edge.
  stage_t pipe [1:STAGES];
  stage_t cleared;
  bit model_ready = 1'b0;
  bit run_history [0:STAGES];       // run flag captured at each of the last edges
  bit reset_sampled = 1'b0;
  bit reset_now = 1'b0;             // the tile acts on rst_core_n one edge after sampling it
  bit reset_before = 1'b0;

  initial begin
    cleared.sample_i = '0;
    cleared.sample_q = '0;
    cleared.live = 1'b0;
    cleared.run = 1'b0;
    cleared.word = '0;
    cleared.start_a = '0;
    cleared.start_b = '0;
    for (int stage = 1; stage <= STAGES; stage++) begin
      pipe[stage] = cleared;
    end
    for (int age = 0; age <= STAGES; age++) begin
      run_history[age] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    stage_t arriving;
    reset_before = reset_now;
    reset_now = reset_sampled;
    reset_sampled = !rst_core_n;
    for (int age = STAGES; age >= 1; age--) begin
      run_history[age] = run_history[age - 1];
    end
    if (reset_now) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        pipe[stage] = cleared;
      end
      for (int age = 0; age <= STAGES; age++) begin
        run_history[age] = 1'b0;
      end
      model_ready = 1'b1;
    end else begin
      run_history[0] = iq_run;
      for (int stage = STAGES; stage >= 1; stage--) begin
        if (stage == 1) begin
          arriving = cleared;
          arriving.sample_i = iq_i;
          arriving.sample_q = iq_q;
          arriving.live = iq_live;
          arriving.run = iq_run;
        end else begin
          arriving = pipe[stage - 1];
        end
        if (arriving.run || pipe[stage].run) begin
          pipe[stage] = arriving;
          if (stage == 5) begin
            pipe[stage].word = tbl_coef;
          end
          if (stage == 13) begin
            pipe[stage].start_a = dwa_start_a;
            pipe[stage].start_b = dwa_start_b;
          end
        end
      end
    end
  end

  function automatic lane_result_t result_of(input stage_t record);
    return evaluate(record.sample_i, record.sample_q, record.word, record.live, dcg_pkg::COEF_WIDTH);
  endfunction

  // OUTPUT CHECKS
  longint codes_checked = 0;
  longint holds_checked = 0;
  longint live_codes_checked = 0;   // codes of live run samples, one per sample that the lane delivers
  logic [271:0] previous_code = '0;
  logic [7:0] previous_addr = '0;
  logic [6:0] previous_count_a = '0;
  logic [6:0] previous_count_b = '0;

  always @(negedge clk_core) begin
    lane_result_t result;
    logic [271:0] expected_code;
    bit hold_window;
    if (model_ready && !finished) begin
      if (tbl_addr !== table_address(pipe[3].sample_i, pipe[3].sample_q)) begin
        fail($sformatf("tbl_addr %h, expected %h for (%0d, %0d)", tbl_addr,
                       table_address(pipe[3].sample_i, pipe[3].sample_q),
                       $signed(pipe[3].sample_i), $signed(pipe[3].sample_q)));
      end
      if (tbl_read !== pipe[3].run) begin
        fail($sformatf("tbl_read %b, expected %b", tbl_read, pipe[3].run));
      end

      result = result_of(pipe[9]);
      if (dwa_count_a !== 7'(count_of(result.value_a)) || dwa_count_b !== 7'(count_of(result.value_b))) begin
        fail($sformatf("dwa counts %0d %0d, expected %0d %0d for (%0d, %0d) live %b", dwa_count_a, dwa_count_b,
                       count_of(result.value_a), count_of(result.value_b),
                       $signed(pipe[9].sample_i), $signed(pipe[9].sample_q), pipe[9].live));
      end

      result = result_of(pipe[15]);
      expected_code = lane_code(result, int'(pipe[15].start_a), int'(pipe[15].start_b));
      if (cell_code !== expected_code) begin
        fail($sformatf("cell_code mismatch for (%0d, %0d) live %b run %b\n  got      %h\n  expected %h",
                       $signed(pipe[15].sample_i), $signed(pipe[15].sample_q), pipe[15].live, pipe[15].run,
                       cell_code, expected_code));
      end
      codes_checked++;
      if (pipe[15].run && pipe[15].live) begin
        live_codes_checked++;
      end

      // A stage whose arriving and held samples are both non-run must hold, whatever the data.
      hold_window = !(reset_now && !reset_before);
      if (hold_window && !run_history[2] && !run_history[3] && tbl_addr !== previous_addr) begin
        fail("tbl_addr moved while stage 3 and its input held non-run samples");
      end
      if (hold_window && !run_history[8] && !run_history[9] &&
          (dwa_count_a !== previous_count_a || dwa_count_b !== previous_count_b)) begin
        fail("dwa counts moved while stage 9 and its input held non-run samples");
      end
      if (hold_window && !run_history[14] && !run_history[15]) begin
        if (cell_code !== previous_code) begin
          fail("cell_code moved while stage 15 and its input held non-run samples");
        end
        holds_checked++;
      end
    end
    previous_code = cell_code;
    previous_addr = tbl_addr;
    previous_count_a = dwa_count_a;
    previous_count_b = dwa_count_b;
  end

  // STIMULUS
  task automatic random_point(output logic [15:0] sample_i, output logic [15:0] sample_q);
    int corners [10] = '{0, 1, -1, 1000, -1000, 13573, -13573, 32767, -32768, -32767};
    int bin_index;
    int major;
    int minor;
    case (random_below(8))
      0: begin
        sample_i = 16'(corners[random_below(10)]);
        sample_q = 16'(corners[random_below(10)]);
      end
      1: begin
        sample_i = 16'(random_word());
        sample_q = 16'(random_word());
      end
      default: begin
        bin_index = random_below(16);
        major = random_range(bin_index * 2048, (bin_index == 15) ? 32767 : bin_index * 2048 + 2047);
        minor = random_range(-major, major);
        if (random_below(2) == 1) begin
          major = -major;
        end
        if (random_below(2) == 1) begin
          sample_i = 16'(major);
          sample_q = 16'(minor);
        end else begin
          sample_i = 16'(minor);
          sample_q = 16'(major);
        end
      end
    endcase
  endtask

  // Non-run data is kept away from (0, 0) so that a stage that loads it shows at the outputs.
  task automatic nonzero_point(output logic [15:0] sample_i, output logic [15:0] sample_q);
    do begin
      random_point(sample_i, sample_q);
    end while (sample_i == 0 && sample_q == 0);
  endtask

  task automatic drive(input logic [15:0] sample_i, input logic [15:0] sample_q, input bit live, input bit run);
    @(negedge clk_core);
    iq_i = sample_i;
    iq_q = sample_q;
    iq_live = live;
    iq_run = run;
  endtask

  task automatic send_run(input int cycles, input int live_percent);
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    repeat (cycles) begin
      random_point(sample_i, sample_q);
      drive(sample_i, sample_q, random_below(100) < live_percent, 1'b1);
    end
  endtask

  // Live is kept at 0 on non-run samples, as at the top, unless live_percent says otherwise.
  task automatic send_idle(input int cycles, input int live_percent);
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    repeat (cycles) begin
      nonzero_point(sample_i, sample_q);
      drive(sample_i, sample_q, random_below(100) < live_percent, 1'b0);
    end
  endtask

  task automatic send_flush();
    repeat (LATENCY + 1) begin
      drive('0, '0, 1'b0, 1'b1);
    end
    repeat (LATENCY + 2) begin
      drive('0, '0, 1'b0, 1'b0);
    end
    if (cell_code !== muted_code() || dwa_count_a !== 0 || dwa_count_b !== 0 || tbl_addr !== 0) begin
      fail("outputs are not at the muted code after a flush");
    end
  endtask

  // TESTS
  int latency_seen = -1;

  task automatic measure_latency();
    int first_edge;
    drive(16'sd20000, 16'sd9000, 1'b1, 1'b1);
    first_edge = edge_count + 1;
    for (int wait_cycles = 0; wait_cycles < 3 * LATENCY; wait_cycles++) begin
      drive(16'sd20000, 16'sd9000, 1'b1, 1'b1);
      if (latency_seen < 0 && cell_code !== muted_code()) begin
        latency_seen = edge_count - first_edge + 1;
      end
    end
    if (latency_seen != LATENCY) begin
      fail($sformatf("latency %0d cycles, expected %0d", latency_seen, LATENCY));
    end
  endtask

  task automatic run_stream(input int cycles);
    pointer_mode = 1'b1;
    load_table(1'b0);
    send_idle(20, 0);
    measure_latency();
    send_run(cycles, 100);
    send_flush();
  endtask

  // Sustained live stream on the nominal table with the top's pointer logic emulated: the
  // activity that the tile's power is measured on.
  task automatic run_workload(input int cycles);
    longint first_count;
    int first_edge;
    pointer_mode = 1'b1;
    load_table(1'b0);
    send_idle(20, 0);
    measure_latency();
    first_count = live_codes_checked;
    first_edge = edge_count;
    $display("FIGURE stream_start_ns %0.0f", $realtime);
    send_run(cycles, 100);
    $display("FIGURE stream_end_ns %0.0f", $realtime);
    $display("FIGURE samples_per_cycle %0.3f", real'(live_codes_checked - first_count) / real'(edge_count - first_edge));
    send_flush();
    $display("FIGURE cycles %0d", edge_count);
  endtask

  // Sector examples of the specification, then every case of tests/cases/sector_cases.hex
  // (vector directions, the exact tan 22.5 ties, and products with T within each bit weight
  // of a boundary, where a low carry bit of the products shows) through the tile.
  int minimum_codes = -1;

  task automatic run_sectors();
    logic [35:0] cases [0:2047];
    int case_count;
    int spec_i [13] = '{1000, 0, 1000, 0, -1000, -1000, -32768, -32768, 0, 1000, 32767, -32768, 13573};
    int spec_q [13] = '{0, 0, 1000, 1000, 1000, 0, 13573, -13573, -1000, -1000, -1, -32768, -32768};
    int spec_sector [13] = '{0, 0, 1, 3, 5, 7, 6, 8, 11, 13, 15, 9, 12};
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    for (int index = 0; index < 13; index++) begin
      if (sector_of(16'(spec_i[index]), 16'(spec_q[index])) != spec_sector[index]) begin
        fail($sformatf("model gives sector %0d for (%0d, %0d), the specification %0d",
                       sector_of(16'(spec_i[index]), 16'(spec_q[index])), spec_i[index], spec_q[index],
                       spec_sector[index]));
      end
    end
    // (-1, -1) lies in sector 9, so sector 15 marks the end of the file
    for (int index = 0; index < 2048; index++) begin
      cases[index] = 36'hFFFF_FFFF_F;
    end
    $readmemh("tests/cases/sector_cases.hex", cases);
    case_count = 0;
    while (case_count < 2048 && cases[case_count] !== 36'hFFFF_FFFF_F) begin
      case_count++;
    end
    if (case_count < 100) begin
      fail($sformatf("sector case file holds %0d cases", case_count));
    end
    for (int index = 0; index < case_count; index++) begin
      sample_i = cases[index][35:20];
      sample_q = cases[index][19:4];
      if (sector_of(sample_i, sample_q) != int'(cases[index][3:0])) begin
        fail($sformatf("model gives sector %0d for (%0d, %0d), case file %0d",
                       sector_of(sample_i, sample_q), $signed(sample_i), $signed(sample_q), cases[index][3:0]));
      end
    end
    minimum_codes = 2 * case_count;

    pointer_mode = 1'b1;
    load_table(1'b0);
    send_idle(20, 0);
    for (int index = 0; index < 13; index++) begin
      drive(16'(spec_i[index]), 16'(spec_q[index]), 1'b1, 1'b1);
    end
    // each case live on the nominal table, then again between non-run samples
    for (int index = 0; index < case_count; index++) begin
      drive(cases[index][35:20], cases[index][19:4], 1'b1, 1'b1);
    end
    for (int index = 0; index < case_count; index++) begin
      drive(cases[index][35:20], cases[index][19:4], random_below(2) == 1, 1'b1);
      if (random_below(4) == 0) begin
        send_idle(random_range(1, 3), 0);
      end
    end
    send_flush();
  endtask

  // Sums at the rounding steps. A + 2^15 and B + 2^15 are each placed within 2^k of a multiple of
  // 2^16, for a weight k drawn from 0 to 15, so that an error of 2^k anywhere in a product or its
  // compression changes the rounded value, which shows in the binary LSBs. A coefficient of an odd
  // sample component is solved for modulo 2^16; the values are kept clear of saturation.
  function automatic int unsigned inverse_mod16(input int unsigned odd);
    int unsigned inverse;
    inverse = odd;                       // right to 3 bits; each step doubles them
    repeat (4) begin
      inverse = inverse * (32'd2 - odd * inverse);
    end
    return inverse & 32'hFFFF;
  endfunction

  // The coefficient c of the odd component such that c x odd + other_coef x other = 2^15 + offset mod 2^16.
  function automatic logic [15:0] solve_coefficient(input logic [15:0] odd_sample, input logic [15:0] other_sample,
                                                     input logic [15:0] other_coef, input int offset);
    int unsigned wanted;
    wanted = 32'(32768 + offset - int'($signed(other_coef)) * int'($signed(other_sample)));
    return 16'(wanted * inverse_mod16(32'(odd_sample)));
  endfunction

  function automatic int near_step(input int weight);
    return random_range(-(1 << weight), (1 << weight) - 1);
  endfunction

  task automatic run_rounding(input int cycles);
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [15:0] coef [4];
    int offset_a;
    int offset_b;
    longint sum_a;
    longint sum_b;
    int recent [8];                      // addresses of the samples still to be read
    int address;
    bit found;
    bit clash;
    int placed;
    placed = 0;
    pointer_mode = 1'b1;
    load_table(1'b0);
    for (int index = 0; index < 8; index++) begin
      recent[index] = -1;
    end
    send_idle(20, 0);
    repeat (cycles) begin
      found = 1'b0;
      for (int attempt = 0; attempt < 1000 && !found; attempt++) begin
        random_point(sample_i, sample_q);
        offset_a = near_step(random_below(16));
        offset_b = near_step(random_below(16));
        for (int field = 0; field < 4; field++) begin
          coef[field] = random_coefficient();
        end
        if (sample_q[0]) begin
          coef[1] = solve_coefficient(sample_q, sample_i, coef[0], offset_a);
          coef[3] = solve_coefficient(sample_q, sample_i, coef[2], offset_b);
        end else if (sample_i[0]) begin
          coef[0] = solve_coefficient(sample_i, sample_q, coef[1], offset_a);
          coef[2] = solve_coefficient(sample_i, sample_q, coef[3], offset_b);
        end else begin
          continue;
        end
        sum_a = longint'($signed(coef[0])) * longint'($signed(sample_i)) + longint'($signed(coef[1])) * longint'($signed(sample_q));
        sum_b = longint'($signed(coef[2])) * longint'($signed(sample_i)) + longint'($signed(coef[3])) * longint'($signed(sample_q));
        if (16'(sum_a + 32768) != 16'(offset_a) || 16'(sum_b + 32768) != 16'(offset_b)) begin
          fail($sformatf("rounding test: sums %0d %0d miss the offsets %0d %0d", sum_a, sum_b, offset_a, offset_b));
        end
        address = int'(table_address(sample_i, sample_q));
        clash = 1'b0;
        for (int index = 0; index < 8; index++) begin
          clash |= (recent[index] == address);
        end
        found = !clash && ((sum_a + 32768) >>> 16) inside {[1:4094]} && ((sum_b + 32768) >>> 16) inside {[1:4094]};
      end
      if (found) begin
        table_image[address] = {coef[3], coef[2], coef[1], coef[0]};
        placed++;
      end
      for (int index = 7; index > 0; index--) begin
        recent[index] = recent[index - 1];
      end
      recent[0] = int'(table_address(sample_i, sample_q));
      drive(sample_i, sample_q, 1'b1, 1'b1);
    end
    send_flush();
    if (placed < cycles * 9 / 10) begin
      fail($sformatf("rounding test: only %0d of %0d samples were placed at a rounding step", placed, cycles));
    end
    $display("rounding test: %0d of %0d samples placed at a rounding step", placed, cycles);
  endtask

  task automatic run_mixed(input int cycles);
    garbage_when_idle = 1'b1;
    load_table(1'b1);
    send_run(cycles, 50);
    send_flush();
  endtask

  task automatic run_gaps(input int bursts, input int idle_live_percent);
    garbage_when_idle = 1'b1;
    load_table(1'b0);
    send_idle(20, idle_live_percent);
    repeat (bursts) begin
      send_run((random_below(4) == 0) ? random_range(1, 3) : random_range(4, 40), 80);
      send_idle((random_below(4) == 0) ? random_range(1, 3) : random_range(4, 60), idle_live_percent);
    end
    send_flush();
  endtask

  task automatic run_reset(input int rounds);
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    pointer_mode = 1'b1;
    garbage_when_idle = 1'b1;
    load_table(1'b0);
    repeat (rounds) begin
      send_run(random_range(1, 60), 80);
      if (random_below(2) == 0) begin
        send_idle(random_range(1, 20), 0);
      end

      // mid-stream reset with run samples still arriving
      repeat (random_range(RESET_CYCLES, 2 * RESET_CYCLES)) begin
        random_point(sample_i, sample_q);
        drive(sample_i, sample_q, 1'b1, 1'b1);
        rst_core_n = 1'b0;
      end
      nonzero_point(sample_i, sample_q);
      drive(sample_i, sample_q, 1'b0, 1'b0);
      rst_core_n = 1'b1;

      repeat (random_range(LATENCY + 2, 40)) begin
        send_idle(1, 0);
        if (cell_code !== muted_code() || dwa_count_a !== 0 || dwa_count_b !== 0 || tbl_addr !== 0) begin
          fail("outputs left the reset values before a run sample arrived");
        end
      end
    end
    send_flush();
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    int length;
    test = "stream";
    seed = 1;
    length = 8000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length=%d", length));
    rng_state = rng_state ^ (seed * 32'h9E37_79B9);
    for (int warm = 0; warm < 8; warm++) begin
      void'(random_word());
    end

    $readmemh("tests/cases/table_nominal.hex", nominal_table);
    for (int address = 0; address < 256; address++) begin
      if ($isunknown(nominal_table[address]) || nominal_table[address] == '0) begin
        fail($sformatf("table_nominal.hex word %0d missing", address));
      end
    end
    load_table(1'b0);

    // initial reset with quiet inputs
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES + 2) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;

    case (test)
      "workload": run_workload(length);
      "stream": run_stream(length);
      "sectors": run_sectors();
      "rounding": run_rounding(length);
      "mixed": run_mixed(length);
      "gaps": run_gaps(length / 40, 0);
      "gaps_live": run_gaps(length / 40, 50);
      "reset": run_reset(length / 80);
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (minimum_codes < 0) begin
      minimum_codes = length / 2;
    end
    if (codes_checked < minimum_codes || (holds_checked == 0 && test != "mixed")) begin
      fail($sformatf("only %0d codes and %0d holds checked", codes_checked, holds_checked));
    end
    if (!finished) begin
      if (latency_seen >= 0) begin
        $display("FIGURE latency_cycles %0d", latency_seen);
      end
      $display("test %s: %0d codes and %0d holds checked in %0d cycles", test, codes_checked, holds_checked, edge_count);
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
