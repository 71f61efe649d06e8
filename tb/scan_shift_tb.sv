// Scan shift testbench that measures every chain of a tile or top netlist.
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter bit TOP = 1'b0
) ();

  localparam int CHAINS = TOP ? 9 : 8;
  localparam int MAX_CYCLES = 16384;
  localparam int RANDOM_BITS = 256;
  localparam int WALK_BITS = 96;
  localparam int TAIL_BITS = 64;
  localparam int MIN_COMPARED = RANDOM_BITS + 2 * WALK_BITS + TAIL_BITS;

  logic              clk;
  logic              scan_mode;
  logic              scan_enable;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Both clocks share one waveform, and the resets stay inactive because every
  // register shifts through SI while scan_enable is high.
  if (TOP) begin : g_top
    tieke_dcg u_dut (
      .clk_core    (clk),
      .clk_csr     (clk),
      .rst_core_n  (1'b1),
      .rst_csr_n   (1'b1),
      .iq_i        ({128{1'b0}}),
      .iq_q        ({128{1'b0}}),
      .cell_code   (),
      .csr_req     (1'b0),
      .csr_write   (1'b0),
      .csr_addr    (4'd0),
      .csr_wdata   (32'd0),
      .csr_ack     (),
      .csr_error   (),
      .csr_rdata   (),
      .scan_mode   (scan_mode),
      .scan_enable (scan_enable),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_tile
    dcg_tile u_dut (
      .clk_core    (clk),
      .rst_core_n  (1'b1),
      .scan_enable (scan_enable),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .iq_i        (16'd0),
      .iq_q        (16'd0),
      .iq_live     (1'b0),
      .iq_run      (1'b0),
      .tbl_addr    (),
      .tbl_read    (),
      .tbl_coef    (64'd0),
      .dwa_count_a (),
      .dwa_count_b (),
      .dwa_start_a (7'd0),
      .dwa_start_b (7'd0),
      .cell_code   ()
    );
  end

  // RUN STATE
  int max_length;
  int seed;
  int cycles;
  int longest;                         // longest chain the run can measure
  int filled;
  int known_run [CHAINS];
  logic driven   [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  logic [31:0] random_state [CHAINS];

  // PATTERN SOURCE
  function automatic logic next_random(input int chain);
    logic [31:0] state;
    state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[31];
  endfunction

  // Random bits, then a walking one and a walking zero at a different place on each
  // chain, then zeros. The quiet background keeps the datapath behind the flops still,
  // which is most of the simulation time at the top.
  function automatic logic pattern_bit(input int chain, input int cycle);
    int offset;
    if (cycle < RANDOM_BITS) begin
      return next_random(chain);
    end
    offset = cycle - RANDOM_BITS;
    if (offset < WALK_BITS) begin
      return offset == 24 + 4 * chain;
    end
    offset = offset - WALK_BITS;
    if (offset < WALK_BITS) begin
      return offset != 24 + 4 * chain;
    end
    return 1'b0;
  endfunction

  // CHAIN MEASUREMENT
  // A delay fits when every known sample from the delay on equals the driven bit that
  // many cycles earlier, all with the same inversion. Samples are taken from the end,
  // so a wrong delay fails within a few cycles.
  task automatic fit_delay(input int chain, input int delay, output bit fits, output bit inverted);
    int compared;
    logic sample;
    compared = 0;
    fits = 1'b1;
    inverted = 1'b0;
    for (int cycle = cycles - 1; cycle >= delay && fits; cycle--) begin
      sample = observed[chain][cycle];
      if (sample === 1'b0 || sample === 1'b1) begin
        if (compared == 0) begin
          inverted = sample ^ driven[chain][cycle - delay];
        end else if ((sample ^ driven[chain][cycle - delay]) != inverted) begin
          fits = 1'b0;
        end
        compared++;
      end
    end
    fits = fits && compared >= MIN_COMPARED;
  endtask

  task automatic count_unknown(input int chain, input int first, output int count,
                               output int first_unknown);
    count = 0;
    first_unknown = -1;
    for (int cycle = first; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
        if (count == 0) begin
          first_unknown = cycle;
        end
        count++;
      end
    end
  endtask

  // SHIFT
  initial begin
    clk = 1'b0;
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 1024;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (MIN_COMPARED + max_length > MAX_CYCLES) begin
      $display("scan_shift_tb FAIL max_length %0d needs %0d cycles, more than %0d",
               max_length, MIN_COMPARED + max_length, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = (seed * 32'h9e3779b9) ^ (chain * 32'h85ebca6b) ^ 32'h2545f491;
      if (random_state[chain] == 0) begin
        random_state[chain] = 32'h1;
      end
      known_run[chain] = 0;
    end

    // Each cycle drives scan_in with the clock low, samples scan_out after it has
    // settled, then raises the clock, so a chain of n flops shows its input n cycles later.
    // Shifting stops early once every scan_out has been known for a whole pattern, because
    // the flops start at X and a chain cannot be known before it has filled.
    cycles = 0;
    filled = 0;
    while (cycles < MIN_COMPARED + max_length && filled < CHAINS) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain][cycles] = pattern_bit(chain, cycles);
        scan_in[chain] = driven[chain][cycles];
      end
      #2;
      filled = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycles] = scan_out[chain];
        if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) begin
          known_run[chain]++;
        end else begin
          known_run[chain] = 0;
        end
        if (known_run[chain] >= MIN_COMPARED) begin
          filled++;
        end
      end
      #3 clk = 1'b1;
      #5 clk = 1'b0;
      cycles++;
    end
    longest = cycles - MIN_COMPARED;

    measure();
    $finish;
  end

  // REPORT
  task automatic measure();
    int total;
    int found;
    int length;
    int unknown;
    int first_unknown;
    bit inverted;
    bit fits;
    bit fit_inverted;

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      length = -1;
      for (int delay = 0; delay <= longest; delay++) begin
        fit_delay(chain, delay, fits, fit_inverted);
        if (fits) begin
          if (found == 0) begin
            length = delay;
            inverted = fit_inverted;
          end
          found++;
        end
      end

      if (found == 1) begin
        total += length;
        count_unknown(chain, length, unknown, first_unknown);
        $display("chain %0d length %0d inversion %0d", chain, length, inverted);
        if (unknown > 0) begin
          $display("chain %0d FAIL X on scan_out in %0d cycles after the fill at cycle %0d, first at cycle %0d",
                   chain, unknown, length, first_unknown);
        end
      end else begin
        if (found == 0) begin
          $display("chain %0d FAIL no shift delay from 0 to %0d reproduces scan_in[%0d]",
                   chain, longest, chain);
        end else begin
          $display("chain %0d FAIL %0d shift delays reproduce scan_in[%0d], the first is %0d",
                   chain, found, chain, length);
        end
        count_unknown(chain, longest, unknown, first_unknown);
        if (unknown > 0) begin
          $display("chain %0d FAIL X on scan_out in %0d of the last %0d cycles, first at cycle %0d",
                   chain, unknown, MIN_COMPARED, first_unknown);
        end
      end
    end
    $display("total_length %0d", total);
    $display("cycles %0d", cycles);
    $display("scan_shift_tb done");
  endtask

endmodule
