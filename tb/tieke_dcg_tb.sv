`timescale 1ns/1ps

module tieke_dcg_tb;

  import dcg_model_pkg::*;

  localparam int LATENCY = 15;
  localparam int RING = 64;
  localparam real CSR_TIMEOUT_NS = 48.0;       // 12 cycles of the 4 ns register clock
  localparam int RESET_SETTLE = 8;          // core cycles from reset assertion to the muted code

  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_TABLE_ADDR = 4'h2;
  localparam logic [3:0] ADDR_WDATA_LO = 4'h3;
  localparam logic [3:0] ADDR_WDATA_HI = 4'h4;
  localparam logic [3:0] ADDR_TABLE_WRITE = 4'h5;
  localparam logic [3:0] ADDR_RDATA_LO = 4'h6;
  localparam logic [3:0] ADDR_RDATA_HI = 4'h7;
  localparam logic [3:0] ADDR_INFO = 4'h8;

  typedef enum int {
    STREAM_ZERO,
    STREAM_RANDOM,
    STREAM_CASES,
    STREAM_FULLSCALE,
    STREAM_FIXED,
    STREAM_SWEEP
  } stream_t;

  typedef struct {
    bit target_mute;
    bit target_dwa_off;
    int req_edge;
    int ack_edge;
    bit acked;
    bit resolved;
    int switch_edge;
    bit ambiguous;                    // old and new codes agreed through the window
    int switch_rp_a;                  // running pointers before the switching group
    int switch_rp_b;
  } ctrl_change_t;

  typedef struct {
    bit done;
    bit error;
    logic [31:0] rdata;
    int req_edge;
    int ack_edge;
  } access_t;

  typedef struct {
    bit done;
    bit error;
    logic [31:0] rdata;
    bit after_reset;                  // first answer came after a port reset that the request was held through
    int answers;
    bit second_error;
    logic [31:0] second_rdata;
    int ack_edge;
  } held_t;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic [127:0] iq_i = '0;
  logic [127:0] iq_q = '0;
  logic [2175:0] cell_code;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [3:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic csr_error;
  logic [31:0] csr_rdata;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  tieke_dcg dut (
    .clk_core    (clk_core),
    .clk_csr     (clk_csr),
    .rst_core_n  (rst_core_n),
    .rst_csr_n   (rst_csr_n),
    .iq_i        (iq_i),
    .iq_q        (iq_q),
    .cell_code   (cell_code),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_error   (csr_error),
    .csr_rdata   (csr_rdata),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real core_period_ns = 0.8888;
  real csr_period_ns = 4.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock starts off phase so that its edges drift across the core's.
  initial begin
    void'($value$plusargs("csr_period_ns=%f", csr_period_ns));
    #1.3;
    forever #(csr_period_ns / 2.0) clk_csr = ~clk_csr;
  end

  int core_edge = 0;

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
  end

  // FAILURE AND WATCHDOG
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("time %0.3f ns, core edge %0d: %s", $realtime, core_edge, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

  // RANDOM NUMBERS
  // A bench-owned generator keeps the streams identical across simulators.
  int unsigned rng_state = 32'h1234_5678;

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

  // TABLE IMAGE AND REGISTER MIRROR
  logic [63:0] table_image [256];
  bit table_valid [256];
  logic [63:0] nominal_table [256];
  int coef_width = 16;

  bit mirror_mute = 1'b1;
  bit mirror_dwa_off = 1'b0;
  logic [31:0] mirror_table_addr = '0;
  logic [31:0] mirror_lo = '0;
  logic [31:0] mirror_hi = '0;
  logic [31:0] mirror_rdata_hi = '0;

  // STIMULUS
  stream_t stream_mode = STREAM_ZERO;
  bit [15:0] bin_mask = 16'h0001;
  logic [15:0] fixed_i [LANES];
  logic [15:0] fixed_q [LANES];
  logic [35:0] cases [0:2047];
  int case_count = 0;
  int case_cursor = 0;
  int case_shift = 0;
  int sweep_step = 0;
  bit marker_request = 1'b0;
  int marker_edge = -1;

  logic [15:0] ring_i [RING][LANES];
  logic [15:0] ring_q [RING][LANES];

  task automatic random_point(input int bin_index, output logic [15:0] sample_i, output logic [15:0] sample_q);
    int low;
    int high;
    int major;
    int minor;
    low = bin_index * 2048;
    high = (bin_index == 15) ? 32767 : low + 2047;
    major = random_range(low, high);
    minor = random_range(-major, major);
    if (random_below(2) == 1) begin
      major = -major;
    end
    if (bin_index == 15 && random_below(16) == 0) begin
      major = -32768;
      minor = random_range(-32768, 32767);
    end
    if (random_below(2) == 1) begin
      sample_i = 16'(major);
      sample_q = 16'(minor);
    end else begin
      sample_i = 16'(minor);
      sample_q = 16'(major);
    end
  endtask

  function automatic int random_bin();
    int choice;
    for (int attempt = 0; attempt < 64; attempt++) begin
      choice = random_below(16);
      if (bin_mask[choice]) begin
        return choice;
      end
    end
    for (int bin_index = 0; bin_index < 16; bin_index++) begin
      if (bin_mask[bin_index]) begin
        return bin_index;
      end
    end
    return 0;
  endfunction

  function automatic logic [15:0] extreme_value();
    case (random_below(10))
      0: return 16'sd32767;
      1: return 16'h8000;
      2: return 16'sd0;
      3: return -16'sd32767;
      4: return 16'sd13573;
      5: return -16'sd13573;
      6: return 16'sd1;
      7: return -16'sd1;
      8: return 16'(random_range(30720, 32767));
      default: return 16'(random_range(-32768, -30720));
    endcase
  endfunction

  task automatic next_sample(input int lane, output logic [15:0] sample_i, output logic [15:0] sample_q);
    logic [35:0] entry;
    case (stream_mode)
      STREAM_RANDOM: begin
        random_point(random_bin(), sample_i, sample_q);
      end
      STREAM_CASES: begin
        entry = cases[(case_cursor + lane + case_shift) % case_count];
        sample_i = entry[35:20];
        sample_q = entry[19:4];
      end
      STREAM_FULLSCALE: begin
        sample_i = extreme_value();
        sample_q = extreme_value();
        if (bin_of(sample_i, sample_q) != 15) begin
          sample_i = 16'h8000;
        end
      end
      STREAM_FIXED: begin
        sample_i = fixed_i[lane];
        sample_q = fixed_q[lane];
      end
      STREAM_SWEEP: begin
        sample_i = 16'(8 * (32 * ((sweep_step + 16 * lane) % 128) + random_below(32)));
        sample_q = 16'(8 * (32 * ((5 * sweep_step + 16 * lane + 7) % 128) + random_below(32)));
      end
      default: begin
        sample_i = '0;
        sample_q = '0;
      end
    endcase
  endtask

  // The group driven here is captured at the next rising edge.
  always @(negedge clk_core) begin
    int slot;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    slot = (core_edge + 1) % RING;
    for (int lane = 0; lane < LANES; lane++) begin
      if (marker_request) begin
        sample_i = 16'sd24000;
        sample_q = 16'sd3000;
      end else begin
        next_sample(lane, sample_i, sample_q);
      end
      ring_i[slot][lane] = sample_i;
      ring_q[slot][lane] = sample_q;
      iq_i[16 * lane +: 16] = sample_i;
      iq_q[16 * lane +: 16] = sample_q;
    end
    if (marker_request) begin
      marker_request = 1'b0;
      marker_edge = core_edge + 1;
    end
    if (stream_mode == STREAM_CASES) begin
      case_cursor = (case_cursor + LANES) % case_count;
    end
    if (stream_mode == STREAM_SWEEP) begin
      sweep_step++;
    end
  end

  // CHECKER STATE
  int rp_a = 0;
  int rp_b = 0;
  bit model_muted = 1'b1;
  bit model_dwa_off = 1'b0;
  ctrl_change_t changes [$];
  int change_head = 0;                // oldest change not yet seen at the outputs
  int reset_edge = 1;
  bit reset_applied = 1'b0;
  bit checking = 1'b0;
  longint codes_checked = 0;
  int checked_groups = 0;

  function automatic bit group_matches(input int group_edge, input bit muted, input bit dwa_off,
                                       input int running_a, input int running_b,
                                       output int next_a, output int next_b, output int bad_lane,
                                       output logic [271:0] expected_code);
    lane_result_t results [LANES];
    int counts_a [LANES];
    int counts_b [LANES];
    int starts_a [LANES];
    int starts_b [LANES];
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [7:0] address;
    logic [271:0] code;
    for (int lane = 0; lane < LANES; lane++) begin
      sample_i = muted ? 16'h0 : ring_i[group_edge % RING][lane];
      sample_q = muted ? 16'h0 : ring_q[group_edge % RING][lane];
      address = table_address(sample_i, sample_q);
      if (!muted && !table_valid[address]) begin
        $display("stimulus uses unwritten table word 0x%02h", address);
        bad_lane = -2;
        return 1'b0;
      end
      results[lane] = evaluate(sample_i, sample_q, table_image[address], !muted, coef_width);
      counts_a[lane] = count_of(results[lane].value_a);
      counts_b[lane] = count_of(results[lane].value_b);
    end
    dwa_step(running_a, counts_a, dwa_off, starts_a, next_a);
    dwa_step(running_b, counts_b, dwa_off, starts_b, next_b);
    for (int lane = 0; lane < LANES; lane++) begin
      code = lane_code(results[lane], starts_a[lane], starts_b[lane]);
      if (cell_code[272 * lane +: 272] !== code) begin
        bad_lane = lane;
        expected_code = code;
        return 1'b0;
      end
    end
    bad_lane = -1;
    return 1'b1;
  endfunction

  task automatic report_mismatch(input int group_edge, input int lane, input logic [271:0] expected_code);
    logic [271:0] seen;
    seen = cell_code[272 * lane +: 272];
    $display("group captured at edge %0d, lane %0d, sample (%0d, %0d), muted %0d, DWA_OFF %0d",
             group_edge, lane, $signed(ring_i[group_edge % RING][lane]), $signed(ring_q[group_edge % RING][lane]),
             model_muted, model_dwa_off);
    $display("  expected a: cells %032h lsb %02h phase %0d  b: cells %032h lsb %02h phase %0d",
             expected_code[126:0], expected_code[131:127], expected_code[135:132],
             expected_code[262:136], expected_code[267:263], expected_code[271:268]);
    $display("  seen     a: cells %032h lsb %02h phase %0d  b: cells %032h lsb %02h phase %0d",
             seen[126:0], seen[131:127], seen[135:132], seen[262:136], seen[267:263], seen[271:268]);
    $display("  running pointers a %0d b %0d", rp_a, rp_b);
    if (change_head < changes.size() && group_edge > changes[change_head].req_edge) begin
      $display("  CTRL change to mute %0d DWA_OFF %0d pending, the expected code is for the new setting",
               changes[change_head].target_mute, changes[change_head].target_dwa_off);
    end
  endtask

  // OUTPUT CHECK
  // Outputs after edge k carry the group captured at edge k - 15.
  always @(negedge clk_core) begin
    int group_edge;
    int next_a;
    int next_b;
    int bad_lane;
    logic [271:0] expected_code;
    bit matched;
    bit old_matched;
    bit late;
    group_edge = core_edge - LATENCY;
    // Outputs are not judged while a core reset travels to the output registers.
    if (checking && !finished && core_edge >= reset_edge + RESET_SETTLE) begin
      if (!reset_applied) begin
        reset_applied = 1'b1;
        rp_a = 0;
        rp_b = 0;
        model_muted = 1'b1;
        model_dwa_off = 1'b0;
        change_head = changes.size();
      end

      if (change_head < changes.size() && group_edge > changes[change_head].req_edge) begin
        late = changes[change_head].acked && group_edge > changes[change_head].ack_edge;
        old_matched = group_matches(group_edge, model_muted, model_dwa_off, rp_a, rp_b, next_a, next_b, bad_lane,
                                    expected_code);
        matched = old_matched && !late;
        if (!matched) begin
          matched = group_matches(group_edge, changes[change_head].target_mute, changes[change_head].target_dwa_off,
                                  rp_a, rp_b, next_a, next_b, bad_lane, expected_code);
          if (matched) begin
            model_muted = changes[change_head].target_mute;
            model_dwa_off = changes[change_head].target_dwa_off;
            changes[change_head].switch_edge = group_edge;
            changes[change_head].switch_rp_a = rp_a;
            changes[change_head].switch_rp_b = rp_b;
            changes[change_head].ambiguous = old_matched;
            changes[change_head].resolved = 1'b1;
            change_head++;
          end
        end
      end else begin
        matched = group_matches(group_edge, model_muted, model_dwa_off, rp_a, rp_b, next_a, next_b, bad_lane,
                                expected_code);
      end

      if (!matched) begin
        if (bad_lane >= 0) begin
          report_mismatch(group_edge, bad_lane, expected_code);
        end
        fail($sformatf("cell_code mismatch for the group captured at edge %0d", group_edge));
      end
      rp_a = next_a;
      rp_b = next_b;
      codes_checked += LANES;
      checked_groups++;
    end
  end

  // LATENCY PROBE
  int latency_seen = -1;

  always @(negedge clk_core) begin
    if (marker_edge >= 0 && latency_seen < 0 && core_edge >= marker_edge) begin
      if (cell_code != {LANES{muted_code()}}) begin
        latency_seen = core_edge - marker_edge;
      end else if (core_edge > marker_edge + 40) begin
        fail("latency probe: the marker sample never reached cell_code");
      end
    end
  end

  task automatic probe_latency();
    stream_mode = STREAM_ZERO;
    repeat (24) @(negedge clk_core);
    latency_seen = -1;
    marker_request = 1'b1;
    wait (latency_seen >= 0);
    $display("FIGURE latency_cycles %0d", latency_seen);
    marker_edge = -1;
  endtask

  // REGISTER PORT
  bit csr_busy = 1'b0;
  bit csr_abort = 1'b0;
  bit csr_reset_window = 1'b1;
  int csr_resets = 0;

  // The request fields are free while csr_req is low, so they are scrambled to show
  // that the block holds its own copy.
  task automatic scramble_request();
    csr_write = random_word() % 2 == 1;
    csr_addr = 4'(random_word());
    csr_wdata = random_word();
  endtask

  task automatic csr_access(input bit write, input logic [3:0] address, input logic [31:0] data, output access_t result);
    int cycles;
    int timeout;
    logic held_error;
    logic [31:0] held_rdata;
    result.done = 1'b0;
    result.error = 1'b0;
    result.rdata = '0;
    result.ack_edge = -1;
    timeout = int'(CSR_TIMEOUT_NS / csr_period_ns);
    @(negedge clk_csr);
    if (csr_ack !== 1'b0) begin
      fail("csr_ack is high before a request");
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    csr_busy = 1'b1;
    result.req_edge = core_edge;

    cycles = 0;
    forever begin
      @(negedge clk_csr);
      if (csr_abort) begin
        csr_busy = 1'b0;
        return;
      end
      if (csr_ack === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("no csr_ack within %0d clk_csr cycles (write %0d, address 0x%0h)", timeout, write, address));
      end
    end
    result.ack_edge = core_edge;
    result.error = csr_error;
    result.rdata = csr_rdata;
    held_error = csr_error;
    held_rdata = csr_rdata;
    csr_req = 1'b0;
    scramble_request();

    cycles = 0;
    forever begin
      @(negedge clk_csr);
      if (csr_abort) begin
        csr_busy = 1'b0;
        return;
      end
      if (csr_ack === 1'b0) begin
        break;
      end
      if (csr_error !== held_error || csr_rdata !== held_rdata) begin
        fail("csr_error or csr_rdata changed while csr_ack was high");
      end
      cycles++;
      if (cycles > timeout) begin
        fail("csr_ack did not fall after csr_req fell");
      end
    end
    csr_busy = 1'b0;
    result.done = 1'b1;
    if (result.error && result.rdata !== '0) begin
      fail($sformatf("refused access returned csr_rdata 0x%08h", result.rdata));
    end
    if (write && result.rdata !== '0) begin
      fail($sformatf("write returned csr_rdata 0x%08h", result.rdata));
    end
  endtask

  always @(negedge clk_csr) begin
    if (!csr_reset_window && !csr_busy && csr_ack === 1'b1) begin
      fail("csr_ack rose without a request");
    end
  end

  // An initiator that is not reset with the port. It raises csr_req at once, or at the
  // next falling clk_csr edge with `align`, holds it until it sees csr_ack, and then for
  // `lag` more cycles, in which a reset of the port can bring a second answer. Cycles
  // with rst_csr_n asserted do not count towards the timeout.
  task automatic held_access(input bit write, input logic [3:0] address, input logic [31:0] data, input bit align,
                             input int lag, output held_t result);
    int cycles;
    int timeout;
    int resets;
    bit acked;
    bit in_reset;
    logic held_error;
    logic [31:0] held_rdata;
    result.done = 1'b0;
    result.error = 1'b0;
    result.rdata = '0;
    result.after_reset = 1'b0;
    result.answers = 0;
    result.second_error = 1'b0;
    result.second_rdata = '0;
    result.ack_edge = -1;
    timeout = int'(CSR_TIMEOUT_NS / csr_period_ns) + 4;
    if (align) begin
      @(negedge clk_csr);
    end
    if (csr_ack !== 1'b0) begin
      fail("csr_ack is high before a held request");
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    csr_busy = 1'b1;
    resets = csr_resets;

    cycles = 0;
    do begin
      @(negedge clk_csr);
      if (rst_csr_n === 1'b1) begin
        cycles++;
      end
      if (cycles > timeout) begin
        fail($sformatf("held request: no csr_ack within %0d clk_csr cycles out of reset (write %0d, address 0x%0h)",
                       timeout, write, address));
      end
    end while (csr_ack !== 1'b1);
    result.after_reset = csr_resets != resets && rst_csr_n === 1'b1;
    result.error = csr_error;
    result.rdata = csr_rdata;
    result.ack_edge = core_edge;
    result.answers = 1;
    held_error = csr_error;
    held_rdata = csr_rdata;

    // second answer while the request is still held
    acked = 1'b1;
    resets = csr_resets;
    in_reset = rst_csr_n !== 1'b1;
    for (int cycle = 0; cycle < lag; cycle++) begin
      @(negedge clk_csr);
      in_reset |= csr_resets != resets;
      if (csr_ack !== 1'b1 && !in_reset) begin
        fail("csr_ack fell while csr_req was high");
      end
      if (csr_ack === 1'b1 && !acked) begin
        result.answers++;
        result.second_error = csr_error;
        result.second_rdata = csr_rdata;
        held_error = csr_error;
        held_rdata = csr_rdata;
      end else if (csr_ack === 1'b1 && (csr_error !== held_error || csr_rdata !== held_rdata)) begin
        fail("csr_error or csr_rdata changed while csr_ack was high");
      end
      acked = csr_ack === 1'b1;
    end
    csr_req = 1'b0;
    scramble_request();

    cycles = 0;
    while (csr_ack !== 1'b0) begin
      @(negedge clk_csr);
      if (csr_ack === 1'b1 && (csr_error !== held_error || csr_rdata !== held_rdata)) begin
        fail("csr_error or csr_rdata changed while csr_ack was high");
      end
      cycles++;
      if (cycles > timeout) begin
        fail("csr_ack did not fall after a held csr_req fell");
      end
    end
    csr_busy = 1'b0;
    result.done = 1'b1;
    if ((result.error && result.rdata !== '0) || (result.answers > 1 && result.second_rdata !== '0)) begin
      fail($sformatf("refused held access returned csr_rdata 0x%08h", result.error ? result.rdata : result.second_rdata));
    end
    if (write && result.rdata !== '0) begin
      fail($sformatf("write returned csr_rdata 0x%08h", result.rdata));
    end
    if (result.answers > 1 && !result.second_error) begin
      fail("a request still held after its answer and a port reset was performed again");
    end
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    access_t result;
    int index;
    if (address == ADDR_CTRL) begin
      request_ctrl(data, index);
      return;
    end
    csr_access(1'b1, address, data, result);
    if (result.error) begin
      fail($sformatf("write of 0x%08h to address 0x%0h was refused", data, address));
    end
    case (address)
      ADDR_TABLE_ADDR: mirror_table_addr = {21'b0, data[10:0]};
      ADDR_WDATA_LO: mirror_lo = data;
      ADDR_WDATA_HI: mirror_hi = data;
      default: ;
    endcase
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] data);
    access_t result;
    csr_access(1'b0, address, '0, result);
    if (result.error) begin
      fail($sformatf("read of address 0x%0h was refused", address));
    end
    data = result.rdata;
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("address 0x%0h read 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic expect_refused(input bit write, input logic [3:0] address, input logic [31:0] data);
    access_t result;
    csr_access(write, address, data, result);
    if (!result.error) begin
      fail($sformatf("%s of address 0x%0h was not refused", write ? "write" : "read", address));
    end
  endtask

  function automatic logic [31:0] ctrl_value();
    return {30'b0, mirror_dwa_off, mirror_mute};
  endfunction

  task automatic check_registers();
    expect_register(ADDR_CTRL, ctrl_value());
    expect_register(ADDR_TABLE_ADDR, mirror_table_addr);
    expect_register(ADDR_WDATA_LO, mirror_lo);
    expect_register(ADDR_WDATA_HI, mirror_hi);
    expect_register(ADDR_RDATA_HI, mirror_rdata_hi);
  endtask

  function automatic logic [31:0] info_value();
    return {16'hDC60, 8'(LATENCY), 3'd2, 5'(coef_width)};
  endfunction

  task automatic read_info();
    logic [31:0] info;
    read_register(ADDR_INFO, info);
    if (info[31:16] !== 16'hDC60 || info[15:8] !== 8'd15 || info[7:5] !== 3'd2) begin
      fail($sformatf("INFO reads 0x%08h", info));
    end
    coef_width = int'(info[4:0]);
    if (coef_width < 13 || coef_width > 16) begin
      fail($sformatf("INFO gives COEF_WIDTH %0d", coef_width));
    end
  endtask

  // TABLE ACCESS
  task automatic table_write(input logic [7:0] address, input logic [63:0] word);
    access_t result;
    if (mirror_table_addr[7:0] !== address) begin
      write_register(ADDR_TABLE_ADDR, {21'b0, mirror_table_addr[10:8], address});
    end
    if (mirror_lo !== word[31:0]) begin
      write_register(ADDR_WDATA_LO, word[31:0]);
    end
    if (mirror_hi !== word[63:32]) begin
      write_register(ADDR_WDATA_HI, word[63:32]);
    end
    csr_access(1'b1, ADDR_TABLE_WRITE, '0, result);
    if (result.error) begin
      fail($sformatf("table write to 0x%02h was refused", address));
    end
    table_image[address] = word;
    table_valid[address] = 1'b1;
  endtask

  task automatic table_read(input int copy, input logic [7:0] address, output logic [63:0] word);
    if (mirror_table_addr[10:0] !== {3'(copy), address}) begin
      write_register(ADDR_TABLE_ADDR, {21'b0, 3'(copy), address});
    end
    read_register(ADDR_RDATA_LO, word[31:0]);
    read_register(ADDR_RDATA_HI, word[63:32]);
    mirror_rdata_hi = word[63:32];
  endtask

  task automatic check_word(input int copy, input logic [7:0] address);
    logic [63:0] word;
    table_read(copy, address, word);
    if (word !== table_image[address]) begin
      fail($sformatf("copy %0d word 0x%02h reads 0x%016h, expected 0x%016h", copy, address, word, table_image[address]));
    end
  endtask

  task automatic load_bins(input bit [15:0] bin_set);
    for (int sector = 0; sector < 16; sector++) begin
      for (int bin_index = 0; bin_index < 16; bin_index++) begin
        if (bin_set[bin_index] && !table_valid[{4'(sector), 4'(bin_index)}]) begin
          table_write({4'(sector), 4'(bin_index)}, nominal_table[{4'(sector), 4'(bin_index)}]);
        end
      end
    end
    bin_mask = bin_mask | bin_set;
  endtask

  // CONTROL CHANGES
  // Every CTRL write is queued for the output check, which finds the group where MUTE
  // and DWA_OFF change. That group must lie between the request and the acknowledge.
  task automatic push_change(input logic [31:0] data, output int index);
    ctrl_change_t change;
    @(negedge clk_csr);
    change.target_mute = data[0];
    change.target_dwa_off = data[1];
    change.req_edge = core_edge;
    change.ack_edge = 0;
    change.acked = 1'b0;
    change.resolved = 1'b0;
    change.switch_edge = -1;
    change.ambiguous = 1'b0;
    change.switch_rp_a = -1;
    change.switch_rp_b = -1;
    index = changes.size();
    changes.push_back(change);
  endtask

  task automatic request_ctrl(input logic [31:0] data, output int index);
    access_t result;
    push_change(data, index);
    csr_access(1'b1, ADDR_CTRL, data, result);
    if (result.error) begin
      fail($sformatf("CTRL write of 0x%08h was refused", data));
    end
    changes[index].ack_edge = result.ack_edge;
    changes[index].acked = 1'b1;
    mirror_mute = data[0];
    mirror_dwa_off = data[1];
  endtask

  task automatic finish_ctrl(input int index, output int switch_edge, output bit ambiguous);
    repeat (LATENCY + 4) @(negedge clk_core);
    if (!changes[index].resolved) begin
      fail("the samples did not change between the request and acknowledge of the CTRL write");
    end
    switch_edge = changes[index].switch_edge;
    ambiguous = changes[index].ambiguous;
    if (ambiguous) begin
      $display("mute %0d DWA_OFF %0d by edge %0d, not resolved by the samples", changes[index].target_mute,
               changes[index].target_dwa_off, switch_edge);
    end else begin
      $display("mute %0d DWA_OFF %0d from the sample at edge %0d, request at edge %0d, acknowledge at edge %0d",
               changes[index].target_mute, changes[index].target_dwa_off, switch_edge, changes[index].req_edge,
               changes[index].ack_edge);
      if (switch_edge <= changes[index].req_edge || switch_edge > changes[index].ack_edge) begin
        fail($sformatf("CTRL took effect at edge %0d, outside request %0d to acknowledge %0d",
                       switch_edge, changes[index].req_edge, changes[index].ack_edge));
      end
    end
  endtask

  // The directed cases need the switching group itself to tell the old setting from the new.
  task automatic finish_exact(input int index, output int switch_edge);
    bit ambiguous;
    finish_ctrl(index, switch_edge, ambiguous);
    if (ambiguous) begin
      fail("the CTRL change was not seen on cell_code");
    end
  endtask

  task automatic change_exact(input bit mute, input bit dwa_off, output int index);
    int switch_edge;
    request_ctrl({30'b0, dwa_off, mute}, index);
    finish_exact(index, switch_edge);
  endtask

  task automatic set_ctrl(input bit mute, input bit dwa_off);
    int index;
    int switch_edge;
    bit ambiguous;
    bit changed;
    changed = (mute != mirror_mute) || (dwa_off != mirror_dwa_off);
    request_ctrl({30'b0, dwa_off, mute}, index);
    if (changed) begin
      finish_ctrl(index, switch_edge, ambiguous);
    end
  endtask

  task automatic set_mute(input bit mute);
    set_ctrl(mute, mirror_dwa_off);
  endtask

  // STATUS.MUTED rises 15 edges after the first forced sample. A read that saw 1 must
  // have been acknowledged after that, and a read that saw 0 requested before it.
  task automatic check_muted_timing(input bit value, input int req_edge, input int ack_edge, input int rise_edge,
                                    input string what);
    $display("%s %0d, request at edge %0d, acknowledge at edge %0d, MUTED due from edge %0d",
             what, value, req_edge, ack_edge, rise_edge);
    if (value && ack_edge < rise_edge) begin
      fail($sformatf("%s saw MUTED by edge %0d, expected from edge %0d", what, ack_edge, rise_edge));
    end
    if (!value && req_edge > rise_edge + 1) begin
      fail($sformatf("%s saw MUTED 0 for a request at edge %0d, expected 1 from edge %0d", what, req_edge, rise_edge));
    end
  endtask

  // The mute write also sets DWA_OFF, so the last live group shows whether both bits
  // changed on the same sample.
  task automatic flush_and_wait(input bit dwa_off, input int first_delay);
    access_t result;
    int index;
    int switch_edge;
    bit ambiguous;
    int reads;
    request_ctrl({30'b0, dwa_off, 1'b1}, index);
    finish_ctrl(index, switch_edge, ambiguous);
    repeat (first_delay) @(negedge clk_core);
    reads = 0;
    do begin
      csr_access(1'b0, ADDR_STATUS, '0, result);
      if (result.error || result.rdata[31:1] !== '0) begin
        fail($sformatf("STATUS read gave error %0d, data 0x%08h", result.error, result.rdata));
      end
      if (!ambiguous) begin
        check_muted_timing(result.rdata[0], result.req_edge, result.ack_edge, switch_edge + LATENCY, "STATUS");
      end
      reads++;
      if (reads > 8) begin
        fail("STATUS.MUTED never rose");
      end
    end while (result.rdata[0] !== 1'b1);
  endtask

  task automatic mute_and_wait(input int first_delay);
    flush_and_wait(mirror_dwa_off, first_delay);
  endtask

  task automatic unmute();
    set_mute(1'b0);
    expect_register(ADDR_STATUS, 32'h0);
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    reset_edge = core_edge + 1;
    reset_applied = 1'b0;
    mirror_mute = 1'b1;
    mirror_dwa_off = 1'b0;
    mirror_table_addr = '0;
    mirror_lo = '0;
    mirror_hi = '0;
    mirror_rdata_hi = '0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic csr_reset(input int cycles);
    @(negedge clk_csr);
    csr_reset_now(cycles);
  endtask

  task automatic csr_reset_now(input int cycles);
    #0.5;
    rst_csr_n = 1'b0;
    csr_resets++;
    csr_req = 1'b0;
    scramble_request();
    csr_abort = 1'b1;
    csr_reset_window = 1'b1;
    repeat (cycles) @(negedge clk_csr);
    #0.5;
    rst_csr_n = 1'b1;
    csr_abort = 1'b0;
    csr_reset_window = 1'b0;
  endtask

  // The port alone is reset, and csr_req stays as the initiator drives it.
  task automatic csr_pulse(input int cycles);
    @(negedge clk_csr);
    csr_pulse_now(cycles);
  endtask

  task automatic csr_pulse_now(input int cycles);
    #0.5;
    rst_csr_n = 1'b0;
    csr_resets++;
    csr_reset_window = 1'b1;
    repeat (cycles) @(negedge clk_csr);
    #0.5;
    rst_csr_n = 1'b1;
    csr_reset_window = 1'b0;
  endtask

  // An access in the first clk_csr cycle after a core reset may be refused while the
  // reset passes the synchronizer. Later ones must be accepted.
  task automatic first_access_after_core_reset();
    access_t result;
    int attempts;
    attempts = 0;
    do begin
      csr_access(1'b0, ADDR_CTRL, '0, result);
      attempts++;
      if (!result.error && result.rdata !== 32'h1) begin
        fail($sformatf("CTRL reads 0x%08h after core reset", result.rdata));
      end
      if (attempts > 2 && result.error) begin
        fail("accesses still refused two accesses after core reset");
      end
    end while (result.error);
    expect_register(ADDR_STATUS, 32'h1);
    check_registers();
  endtask

  // RUN PROLOGUE
  task automatic start(input bit [15:0] bin_set);
    read_info();
    expect_register(ADDR_STATUS, 32'h1);
    check_registers();
    bin_mask = '0;
    load_bins(bin_set);
    table_write(8'h0b, nominal_table[8'h0b]);
    table_write(8'h00, nominal_table[8'h00]);
    for (int lane = 0; lane < LANES; lane++) begin
      fixed_i[lane] = 16'sd24000;
      fixed_q[lane] = 16'sd3000;
    end
    stream_mode = STREAM_FIXED;
    unmute();
    probe_latency();
  endtask

  task automatic stream(input stream_t mode, input int cycles);
    stream_mode = mode;
    repeat (cycles) @(negedge clk_core);
  endtask

  // RUNS
  task automatic run_sectors();
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    int expected;
    bit [255:0] needed;
    case_count = 0;
    // (-1, -1) lies in sector 9, so sector 15 marks the end of the file
    for (int index = 0; index < 2048; index++) begin
      cases[index] = 36'hFFFF_FFFF_F;
    end
    $readmemh("tests/cases/sector_cases.hex", cases);
    while (case_count < 2048 && cases[case_count] !== 36'hFFFF_FFFF_F) begin
      case_count++;
    end
    if (case_count < 100) begin
      fail($sformatf("sector case file holds %0d cases", case_count));
    end

    // model against the generated file
    needed = '0;
    for (int index = 0; index < case_count; index++) begin
      sample_i = cases[index][35:20];
      sample_q = cases[index][19:4];
      expected = int'(cases[index][3:0]);
      if (sector_of(sample_i, sample_q) != expected) begin
        fail($sformatf("model gives sector %0d for (%0d, %0d), case file %0d",
                       sector_of(sample_i, sample_q), $signed(sample_i), $signed(sample_q), expected));
      end
      needed[table_address(sample_i, sample_q)] = 1'b1;
    end

    start(16'h0000);
    set_mute(1'b1);
    repeat (LATENCY + 2) @(negedge clk_core);
    for (int address = 0; address < 256; address++) begin
      if (needed[address] && !table_valid[address]) begin
        table_write(8'(address), nominal_table[address]);
      end
    end
    unmute();

    // every case through every lane
    case_cursor = 0;
    for (int shift = 0; shift < LANES; shift++) begin
      case_shift = shift;
      stream(STREAM_CASES, (case_count + LANES - 1) / LANES);
    end
    stream(STREAM_ZERO, LATENCY + 4);
  endtask

  task automatic run_workload(input int cycles);
    longint first_count;
    int first_edge;
    start(16'hFFFF);
    stream(STREAM_RANDOM, LATENCY + 1);
    first_count = codes_checked;
    first_edge = core_edge;
    $display("FIGURE stream_start_ns %0.0f", $realtime);
    stream(STREAM_RANDOM, cycles);
    $display("FIGURE stream_end_ns %0.0f", $realtime);
    $display("FIGURE samples_per_cycle %0.3f", real'(codes_checked - first_count) / real'(core_edge - first_edge));
    $display("FIGURE cycles %0d", core_edge);
  endtask

  task automatic run_fullscale();
    logic [63:0] word;
    lane_result_t result;
    int unit;
    int half_point;
    start(16'h8000);

    // c0 = 8192 at full scale saturates slot a at 4095
    mute_and_wait(0);
    table_write(8'h0f, {16'h2000, 16'h0000, 16'h1234, 16'h2000});
    table_write(8'h9f, {16'h8000, 16'h8000, 16'h8000, 16'h8000});
    table_write(8'hcf, {16'h7fff, 16'h8000, 16'h8000, 16'h7fff});
    table_write(8'h7f, {16'h8000, 16'h7fff, 16'h7fff, 16'h8000});
    result = evaluate(16'sd32767, 16'sd0, table_image[8'h0f], 1'b1, coef_width);
    if (result.value_a != 4095 || count_of(result.value_a) != 127) begin
      fail("model does not saturate the full-scale case");
    end
    unmute();
    for (int lane = 0; lane < LANES; lane++) begin
      fixed_i[lane] = 16'sd32767;
      fixed_q[lane] = 16'sd0;
    end
    stream(STREAM_FIXED, 6);
    for (int lane = 0; lane < LANES; lane++) begin
      fixed_i[lane] = (lane % 2 == 0) ? 16'h8000 : 16'sd32767;
      fixed_q[lane] = (lane % 3 == 0) ? 16'h8000 : 16'sd0;
    end
    stream(STREAM_FIXED, 6);
    stream(STREAM_FULLSCALE, 400);

    // rounding exactly at one half
    unit = 1 << (17 - coef_width);
    half_point = 1 << (coef_width - 2);
    mute_and_wait(2);
    word = {16'h0, 16'(unit), 16'h0, 16'(unit)};
    table_write(table_address(16'(half_point), 16'h0), word);
    table_write(table_address(16'(half_point + 1), 16'h0), word);
    table_write(table_address(16'(half_point - 1), 16'h0), word);
    result = evaluate(16'(half_point), 16'h0, word, 1'b1, coef_width);
    if (result.value_a != 1) begin
      fail("model does not round one half up");
    end
    unmute();
    for (int lane = 0; lane < LANES; lane++) begin
      fixed_i[lane] = 16'(half_point + (lane % 3) - 1);
      fixed_q[lane] = 16'h0;
    end
    stream(STREAM_FIXED, 8);
    stream(STREAM_FULLSCALE, 100);

    // every count in every lane and slot
    // c0 = c3 = 1.0 in quadrant 0 makes value a = I / 8 and value b = Q / 8.
    mute_and_wait(0);
    for (int address = 0; address < 64; address++) begin
      table_write(8'(address), {16'h2000, 16'h0000, 16'h0000, 16'h2000});
    end
    unmute();
    sweep_step = 0;
    stream(STREAM_SWEEP, 128);
    set_ctrl(1'b0, 1'b1);
    stream(STREAM_SWEEP, 128);
    set_ctrl(1'b0, 1'b0);
    stream(STREAM_SWEEP, 32);
  endtask

  task automatic run_table();
    logic [63:0] word;
    logic [7:0] target;
    logic [7:0] second;
    start(16'h8008);
    stream(STREAM_RANDOM, 60);
    mute_and_wait(1);
    stream_mode = STREAM_RANDOM;

    // readback from every copy
    for (int copy = 0; copy < LANES; copy++) begin
      check_word(copy, 8'h0b);
      check_word(copy, 8'(16 * copy + 3));
      check_word(copy, 8'(16 * (15 - copy) + 15));
    end

    // rewrite with fewer ones
    target = 8'h2f;
    table_write(target, nominal_table[target] | 64'h5a5a_0f0f_7777_3c3c);
    for (int copy = 0; copy < LANES; copy++) begin
      check_word(copy, target);
    end
    table_write(target, nominal_table[target]);
    for (int copy = 0; copy < LANES; copy++) begin
      check_word(copy, target);
    end

    // copy select bits do not restrict a write
    second = 8'h73;
    write_register(ADDR_TABLE_ADDR, {21'b0, 3'd5, second});
    table_write(second, nominal_table[second] ^ 64'h0001_0002_0004_0008);
    for (int copy = 0; copy < LANES; copy++) begin
      check_word(copy, second);
    end

    // unused bits
    write_register(ADDR_TABLE_ADDR, 32'hFFFF_FFFF);
    expect_register(ADDR_TABLE_ADDR, 32'h0000_07FF);
    write_register(ADDR_WDATA_LO, 32'hA5C3_0FF0);
    write_register(ADDR_WDATA_HI, 32'h5A3C_F00F);
    write_register(ADDR_CTRL, 32'hFFFF_FFFD);
    expect_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    check_registers();
    expect_register(ADDR_STATUS, 32'h1);

    // unmute into the bypass, then rotate again
    unmute();
    stream(STREAM_RANDOM, 150);
    set_ctrl(1'b0, 1'b0);
    stream(STREAM_RANDOM, 150);
  endtask

  // DWA_OFF set and cleared in live traffic. rp must be off zero when the bypass starts
  // and must have moved when it ends, so the first rotated group shows that rp advanced.
  task automatic bypass_in_traffic(input int cycles);
    int first;
    int last;
    stream_mode = STREAM_RANDOM;
    change_exact(1'b0, 1'b1, first);
    if (changes[first].switch_rp_a == 0 || changes[first].switch_rp_b == 0) begin
      fail("the bypass started with rp at zero");
    end
    stream(STREAM_RANDOM, cycles);
    change_exact(1'b0, 1'b0, last);
    if (changes[last].switch_rp_a == changes[first].switch_rp_a
        || changes[last].switch_rp_b == changes[first].switch_rp_b) begin
      fail("rp did not move through the bypass");
    end
    $display("bypass from rp %0d/%0d to rp %0d/%0d", changes[first].switch_rp_a, changes[first].switch_rp_b,
             changes[last].switch_rp_a, changes[last].switch_rp_b);
  endtask

  task automatic run_mute();
    bit [4:0] off_at_mute;
    bit [4:0] off_while_muted;
    bit [4:0] off_at_unmute;
    int index;
    off_at_mute = 5'b11001;
    off_while_muted = 5'b10110;
    off_at_unmute = 5'b00101;
    start(16'h8420);
    for (int round = 0; round < 5; round++) begin
      stream(STREAM_RANDOM, 20 + random_below(40));
      flush_and_wait(off_at_mute[round], round * 3);
      stream_mode = STREAM_RANDOM;
      repeat (random_range(5, 40)) @(negedge clk_core);
      set_ctrl(1'b1, off_while_muted[round]);
      expect_register(ADDR_CTRL, ctrl_value());
      expect_register(ADDR_STATUS, 32'h1);
      if (round == 2) begin
        table_write(8'h35, nominal_table[8'h35] ^ 64'h0000_0010_0000_0020);
      end
      change_exact(1'b0, off_at_unmute[round], index);
      expect_register(ADDR_STATUS, 32'h0);
      expect_register(ADDR_CTRL, ctrl_value());
    end

    stream(STREAM_RANDOM, 30);
    bypass_in_traffic(40);
    stream(STREAM_RANDOM, 20);
    bypass_in_traffic(3);
    stream(STREAM_RANDOM, 100);
  endtask

  // The first DWA_OFF write lands a few cycles before the end of the flush for delay 0
  // and moves past it one core cycle per step. The unmute keeps the last value in
  // force on even steps and changes it on odd ones.
  task automatic flush_with_dwa_writes(input int delay);
    access_t result;
    int index;
    int first;
    int second;
    int unmute_index;
    int switch_edge;
    bit ambiguous;
    request_ctrl({30'b0, mirror_dwa_off, 1'b1}, index);
    repeat (delay) @(negedge clk_core);
    request_ctrl({30'b0, !mirror_dwa_off, 1'b1}, first);
    csr_access(1'b0, ADDR_STATUS, '0, result);
    request_ctrl({30'b0, !mirror_dwa_off, 1'b1}, second);
    finish_ctrl(index, switch_edge, ambiguous);
    if (ambiguous) begin
      fail("the mute write was not seen on cell_code");
    end
    $display("flush ends at edge %0d, DWA_OFF %0d written from edge %0d to %0d, %0d from edge %0d to %0d",
             switch_edge + LATENCY, changes[first].target_dwa_off, changes[first].req_edge, changes[first].ack_edge,
             changes[second].target_dwa_off, changes[second].req_edge, changes[second].ack_edge);
    if (result.error) begin
      fail("STATUS read was refused");
    end
    check_muted_timing(result.rdata[0], result.req_edge, result.ack_edge, switch_edge + LATENCY, "STATUS");
    expect_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_CTRL, ctrl_value());
    change_exact(1'b0, mirror_dwa_off ^ (delay % 2 == 1), unmute_index);
  endtask

  // The same sweep with an unmute that also changes DWA_OFF, whose edge the first live
  // group shows.
  task automatic flush_with_dwa_unmute(input int delay);
    int index;
    int unmute_index;
    int switch_edge;
    bit ambiguous;
    request_ctrl({30'b0, mirror_dwa_off, 1'b1}, index);
    repeat (delay) @(negedge clk_core);
    request_ctrl({30'b0, !mirror_dwa_off, 1'b0}, unmute_index);
    finish_ctrl(index, switch_edge, ambiguous);
    if (ambiguous) begin
      fail("the mute write was not seen on cell_code");
    end
    finish_exact(unmute_index, switch_edge);
    $display("flush ends at edge %0d, unmute with DWA_OFF %0d took effect at edge %0d",
             changes[index].switch_edge + LATENCY, mirror_dwa_off, switch_edge - 1);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_CTRL, ctrl_value());
  endtask

  // A faster register clock reaches the flush window, which lasts 16 core cycles and
  // is shorter than two accesses at 4 ns.
  task automatic run_flush();
    access_t result;
    access_t observed [$];
    int index;
    int second;
    int switch_edge;
    bit ambiguous;
    bit commit;
    logic [7:0] target;
    logic [63:0] staged;
    logic [31:0] data;
    start(16'h4100);
    for (int round = 0; round < 9; round++) begin
      stream(STREAM_RANDOM, 20 + random_below(30));
      commit = (round % 3 == 1);
      target = 8'(16 * random_below(16) + 8);
      staged = nominal_table[target] ^ {16'h0, 16'(random_word()) & 16'h00ff, 16'h0, 16'h0013};
      if (commit) begin
        write_register(ADDR_TABLE_ADDR, {24'b0, target});
        write_register(ADDR_WDATA_LO, staged[31:0]);
        write_register(ADDR_WDATA_HI, staged[63:32]);
      end
      request_ctrl({30'b0, mirror_dwa_off, 1'b1}, index);

      if (round % 3 == 2) begin
        // unmute while the flush runs, into the bypass once
        request_ctrl({30'b0, round == 5, 1'b0}, second);
        finish_ctrl(index, switch_edge, ambiguous);
        finish_ctrl(second, switch_edge, ambiguous);
        $display("unmute requested at edge %0d, MUTED due from edge %0d",
                 changes[second].req_edge, changes[index].switch_edge + LATENCY);
        expect_register(ADDR_STATUS, 32'h0);
        repeat (40) @(negedge clk_core);
        expect_register(ADDR_STATUS, 32'h0);
        expect_register(ADDR_CTRL, ctrl_value());
        continue;
      end

      observed.delete();
      if (commit) begin
        repeat (random_below(12)) @(negedge clk_core);
        csr_access(1'b1, ADDR_TABLE_WRITE, '0, result);
        observed.push_back(result);
      end
      for (int read = 0; read < 3; read++) begin
        csr_access(1'b0, ADDR_STATUS, '0, result);
        observed.push_back(result);
      end
      finish_ctrl(index, switch_edge, ambiguous);
      foreach (observed[entry]) begin
        if (commit && entry == 0) begin
          if (!ambiguous) begin
            check_muted_timing(!observed[entry].error, observed[entry].req_edge, observed[entry].ack_edge,
                               switch_edge + LATENCY, "TABLE_WRITE accepted");
          end
          if (!observed[entry].error) begin
            table_image[target] = staged;
          end
        end else begin
          if (observed[entry].error) begin
            fail("STATUS read was refused");
          end
          if (!ambiguous) begin
            check_muted_timing(observed[entry].rdata[0], observed[entry].req_edge, observed[entry].ack_edge,
                               switch_edge + LATENCY, "STATUS");
          end
        end
      end
      expect_register(ADDR_STATUS, 32'h1);
      if (commit) begin
        check_word(round % 8, target);
      end
      read_register(ADDR_INFO, data);
      unmute();
    end

    // DWA_OFF written during the flush and around the cycle it ends
    for (int step = 0; step < 16; step++) begin
      stream(STREAM_RANDOM, 20 + random_below(30));
      if (step % 2 == 0) begin
        flush_with_dwa_writes(step / 2);
      end else begin
        flush_with_dwa_unmute(step / 2);
      end
    end
    stream(STREAM_RANDOM, 100);
  endtask

  task automatic check_unknown_addresses();
    for (int address = 9; address < 16; address++) begin
      expect_refused(1'b0, 4'(address), '0);
      expect_refused(1'b1, 4'(address), 32'hFFFF_FFFE ^ address);
    end
    expect_refused(1'b1, ADDR_STATUS, 32'h0);
    expect_refused(1'b1, ADDR_RDATA_LO, 32'h1234_5678);
    expect_refused(1'b1, ADDR_RDATA_HI, 32'h8765_4321);
    expect_refused(1'b1, ADDR_INFO, 32'h0);
    expect_refused(1'b0, ADDR_TABLE_WRITE, '0);
  endtask

  task automatic run_refusals();
    logic [7:0] target;
    start(16'h1080);
    stream_mode = STREAM_RANDOM;

    // live traffic around every refusal
    target = 8'h47;
    write_register(ADDR_TABLE_ADDR, {21'b0, 3'd2, target});
    write_register(ADDR_WDATA_LO, ~table_image[target][31:0]);
    write_register(ADDR_WDATA_HI, ~table_image[target][63:32]);
    expect_refused(1'b1, ADDR_TABLE_WRITE, '0);
    expect_refused(1'b0, ADDR_RDATA_LO, '0);
    write_register(ADDR_TABLE_ADDR, {21'b0, 3'd6, 8'h0b});
    expect_refused(1'b0, ADDR_RDATA_LO, '0);
    expect_refused(1'b1, ADDR_TABLE_WRITE, '0);
    check_unknown_addresses();
    check_registers();
    expect_register(ADDR_STATUS, 32'h0);
    stream(STREAM_RANDOM, 50);

    // muted, the table and DWA_OFF are unchanged
    flush_and_wait(1'b1, 0);
    check_unknown_addresses();
    expect_register(ADDR_STATUS, 32'h1);
    check_registers();
    for (int copy = 0; copy < LANES; copy++) begin
      check_word(copy, target);
    end
    check_word(6, 8'h0b);
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h1);
    unmute();
    stream(STREAM_RANDOM, 60);
  endtask

  // Core reset in cycle `offset` of a table write or read: the access ends exactly once,
  // and the word is rewritten whatever the outcome.
  task automatic core_reset_during_access(input bit commit, input int offset, input logic [7:0] address);
    access_t result;
    logic [63:0] staged;
    logic [63:0] word;
    staged = nominal_table[address] ^ (64'h0101_0202_0404_0808 << offset % 4);
    if (commit) begin
      table_write(address, table_image[address]);
      write_register(ADDR_WDATA_LO, staged[31:0]);
      write_register(ADDR_WDATA_HI, staged[63:32]);
    end else begin
      write_register(ADDR_TABLE_ADDR, {21'b0, 3'(offset % 8), address});
    end
    fork
      csr_access(commit, commit ? ADDR_TABLE_WRITE : ADDR_RDATA_LO, '0, result);
      begin
        wait (csr_req === 1'b1);
        repeat (offset) @(negedge clk_core);
        core_reset(8);
      end
    join
    if (!result.done) begin
      fail("access did not complete across a core reset");
    end
    if (offset <= 1 && !result.error) begin
      fail($sformatf("access requested %0d core cycles before core reset was not refused", offset));
    end
    if (!commit && !result.error && result.rdata !== table_image[address][31:0]) begin
      fail($sformatf("read across core reset returned 0x%08h", result.rdata));
    end
    table_valid[address] = 1'b0;
    repeat (4) @(negedge clk_csr);
    first_access_after_core_reset();
    table_write(address, nominal_table[address]);
    table_read(offset % 8, address, word);
    if (word !== nominal_table[address]) begin
      fail($sformatf("rewritten word 0x%02h reads 0x%016h", address, word));
    end
  endtask

  // Core reset in cycle `offset` of a CTRL write that sets DWA_OFF while muted. Whether
  // or not the write took effect, the reset clears the bit.
  task automatic core_reset_during_ctrl(input int offset);
    access_t result;
    fork
      csr_access(1'b1, ADDR_CTRL, 32'h3, result);
      begin
        wait (csr_req === 1'b1);
        repeat (offset) @(negedge clk_core);
        core_reset(8);
      end
    join
    if (!result.done) begin
      fail("CTRL write did not complete across a core reset");
    end
    if (offset <= 1 && !result.error) begin
      fail($sformatf("CTRL write requested %0d core cycles before core reset was not refused", offset));
    end
    first_access_after_core_reset();
  endtask

  task automatic run_core_reset();
    access_t result;
    start(16'h0204);
    stream(STREAM_RANDOM, 80);
    set_ctrl(1'b0, 1'b1);
    stream(STREAM_RANDOM, 20);

    // long reset in mid-traffic, accesses refused inside it
    fork
      core_reset(160);
      begin
        repeat (4) @(negedge clk_core);
        csr_access(1'b0, ADDR_CTRL, '0, result);
        if (!result.error) fail("read during core reset was not refused");
        csr_access(1'b1, ADDR_CTRL, 32'h2, result);
        if (!result.error) fail("write during core reset was not refused");
        csr_access(1'b1, ADDR_TABLE_ADDR, 32'h55, result);
        if (!result.error) fail("write during core reset was not refused");
        csr_access(1'b0, ADDR_INFO, '0, result);
        if (!result.error) fail("read during core reset was not refused");
      end
    join
    first_access_after_core_reset();
    stream(STREAM_RANDOM, 40);
    unmute();
    stream(STREAM_RANDOM, 80);

    // reset in each core cycle of a table write and of a table read
    mute_and_wait(0);
    for (int offset = 0; offset < 30; offset++) begin
      core_reset_during_access(1'b1, offset, 8'(16 * (offset % 16) + 2));
    end
    for (int offset = 0; offset < 30; offset += 2) begin
      core_reset_during_access(1'b0, offset, 8'(16 * (offset % 16) + 9));
    end
    for (int offset = 0; offset < 14; offset++) begin
      core_reset_during_ctrl(offset);
    end
    unmute();
    stream(STREAM_RANDOM, 100);
  endtask

  // rst_csr_n in clk_csr cycle `offset` of an access. The access may or may not have
  // taken effect, but it must never run again, so the first access after the reset
  // overwrites the same register and must stick.
  task automatic csr_reset_during_access(input int kind, input int offset);
    access_t result;
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] word;
    logic [7:0] address;
    value = random_word();
    address = 8'(16 * random_below(16) + 13);
    case (kind)
      0: data = value;
      1: data = {21'b0, 11'(value)};
      2: begin
        table_write(address, table_image[address]);
        write_register(ADDR_WDATA_LO, value);
      end
      default: data = '0;
    endcase
    fork
      case (kind)
        0: csr_access(1'b1, ADDR_WDATA_LO, data, result);
        1: csr_access(1'b1, ADDR_TABLE_ADDR, data, result);
        2: csr_access(1'b1, ADDR_TABLE_WRITE, '0, result);
        default: csr_access(1'b1, ADDR_CTRL, ctrl_value() ^ 32'h2, result);
      endcase
      begin
        wait (csr_req === 1'b1);
        repeat (offset) @(negedge clk_csr);
        csr_reset(6);
      end
    join

    case (kind)
      0: begin
        write_register(ADDR_WDATA_LO, ~value);
        expect_register(ADDR_WDATA_LO, ~value);
      end
      1: begin
        write_register(ADDR_TABLE_ADDR, {21'b0, ~data[10:0]});
        expect_register(ADDR_TABLE_ADDR, {21'b0, ~data[10:0]});
      end
      2: begin
        // A table write fetches nothing, so the upper half of the last read must survive it.
        expect_register(ADDR_RDATA_HI, mirror_rdata_hi);
        write_register(ADDR_WDATA_LO, ~value);
        table_read(0, address, word);
        if (word !== table_image[address] && word !== {mirror_hi, value}) begin
          fail($sformatf("word 0x%02h reads 0x%016h after a dropped table write", address, word));
        end
        table_image[address] = word;
        for (int copy = 1; copy < LANES; copy++) begin
          check_word(copy, address);
        end
      end
      default: begin
        // only DWA_OFF differs, and the groups are muted
        read_register(ADDR_CTRL, data);
        if (data !== ctrl_value() && data !== (ctrl_value() ^ 32'h2)) begin
          fail($sformatf("CTRL reads 0x%08h after a dropped write", data));
        end
        write_register(ADDR_CTRL, data ^ 32'h2);
      end
    endcase
    expect_register(ADDR_CTRL, ctrl_value());
  endtask

  // rst_csr_n in clk_csr cycle `offset` of a live CTRL write that sets MUTE and clears
  // DWA_OFF. Both change on one group or neither does, and CTRL tells which. Offset -1
  // resets just after the register clock has taken the request, which drops it.
  task automatic csr_reset_during_ctrl(input int offset);
    access_t result;
    logic [31:0] previous;
    int index;
    int switch_edge;
    bit ambiguous;
    previous = ctrl_value();
    push_change(32'h1, index);
    fork
      csr_access(1'b1, ADDR_CTRL, 32'h1, result);
      begin
        wait (csr_req === 1'b1);
        if (offset < 0) begin
          @(posedge clk_csr);
          csr_reset_now(6);
        end else begin
          repeat (offset) @(negedge clk_csr);
          csr_reset(6);
        end
      end
    join

    csr_access(1'b0, ADDR_CTRL, '0, result);
    if (result.error) begin
      fail("CTRL read after rst_csr_n was refused");
    end
    if (result.rdata === 32'h1) begin
      changes[index].ack_edge = result.ack_edge;
      changes[index].acked = 1'b1;
      mirror_mute = 1'b1;
      mirror_dwa_off = 1'b0;
      finish_ctrl(index, switch_edge, ambiguous);
      $display("CTRL write cut in cycle %0d took effect", offset);
      set_ctrl(1'b0, previous[1]);
    end else if (result.rdata === previous) begin
      if (changes[index].resolved || change_head != index) begin
        fail("the groups changed, but CTRL kept its value");
      end
      changes[index].resolved = 1'b1;
      change_head++;
      $display("CTRL write cut in cycle %0d was dropped", offset);
    end else begin
      fail($sformatf("CTRL reads 0x%08h after a cut write of 0x00000001 over 0x%08h", result.rdata, previous));
    end
  endtask

  // Outcome of a request with rst_csr_n at `offset`, from its answer: 1 when it must have
  // been performed, 0 when it must have had no effect, -1 when either is allowed.
  // rst_csr_n falls half a nanosecond after the falling clk_csr edge `offset` cycles after
  // the one that raises csr_req, so a negative offset raises csr_req during the reset. The
  // flag is cleared at the third clk_csr edge after rst_csr_n falls. A request raised up
  // to three cycles into the reset is high at every later edge and is refused, and one
  // raised from the fourth cycle on is performed.
  task automatic check_held_answer(input int offset, input held_t result, output int outcome);
    string when;
    when = result.after_reset ? "after the reset" : "before the reset";
    $display("held request, rst_csr_n at offset %0d: answered %s with csr_error %0d, %0d answers", offset, when,
             result.error, result.answers);
    if (offset < -3) begin
      if (result.error) begin
        fail($sformatf("request raised %0d cycles into rst_csr_n, after csr_req was low at an edge, was refused", -offset));
      end
      outcome = 1;
    end else if (offset < 0) begin
      if (!result.error) begin
        fail($sformatf("request raised %0d cycles into rst_csr_n and held through it was performed", -offset));
      end
      outcome = 0;
    end else if (result.after_reset) begin
      if (!result.error) begin
        fail($sformatf("request cut by rst_csr_n in cycle %0d and held through it was answered without csr_error", offset));
      end
      outcome = -1;
    end else begin
      if (result.error) begin
        fail($sformatf("request answered before rst_csr_n in cycle %0d took the port was refused", offset));
      end
      outcome = 1;
    end
  endtask

  function automatic string verdict(input int outcome);
    return outcome == 1 ? "performed" : "refused";
  endfunction

  task automatic held_with_reset(input bit write, input logic [3:0] address, input logic [31:0] data, input int offset,
                                 input int lag, output held_t result);
    fork
      begin
        if (offset < 0) begin
          wait (rst_csr_n === 1'b0);
          repeat (-offset) @(negedge clk_csr);
        end
        held_access(write, address, data, offset >= 0, lag, result);
      end
      begin
        if (offset >= 0) begin
          wait (csr_req === 1'b1);
          repeat (offset) @(negedge clk_csr);
        end else begin
          @(negedge clk_csr);
        end
        csr_pulse_now(6);
      end
    join
  endtask

  // rst_csr_n at `offset` of a write to a staging register (kind 0), TABLE_ADDR (1) or
  // TABLE_WRITE (2), or a read of INFO (3), whose initiator holds csr_req until it sees
  // csr_ack. The register or word is read back against the old and the new value, and a
  // second write after it must stick. A read answered normally returns INFO.
  task automatic csr_reset_held(input int kind, input int offset, input int lag);
    held_t result;
    logic [3:0] address;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [7:0] target;
    int outcome;
    value = random_word();
    case (kind)
      0: begin
        address = ADDR_WDATA_LO;
        previous = mirror_lo;
        value = (value == previous) ? ~value : value;
      end
      1: begin
        address = ADDR_TABLE_ADDR;
        previous = mirror_table_addr;
        value = {21'b0, value[10:0]};
        value = (value == previous) ? value ^ 32'h100 : value;
      end
      2: begin
        target = 8'(16 * random_below(16) + 13);
        table_write(target, table_image[target]);
        write_register(ADDR_WDATA_LO, ~table_image[target][31:0]);
        address = ADDR_TABLE_WRITE;
        old_word = table_image[target];
        new_word = {mirror_hi, mirror_lo};
        value = '0;
      end
      3: begin
        address = ADDR_INFO;
        value = '0;
      end
    endcase
    held_with_reset(kind != 3, address, value, offset, lag, result);
    check_held_answer(offset, result, outcome);

    if (kind == 3) begin
      if (!result.error && result.rdata !== info_value()) begin
        fail($sformatf("INFO read held through rst_csr_n returned 0x%08h", result.rdata));
      end
    end else if (kind < 2) begin
      read_register(address, data);
      if (data !== previous && data !== value) begin
        fail($sformatf("address 0x%0h reads 0x%08h after a held write of 0x%08h over 0x%08h", address, data, value,
                       previous));
      end
      if ((outcome == 1 && data !== value) || (outcome == 0 && data !== previous)) begin
        fail($sformatf("address 0x%0h reads 0x%08h, but the held write of 0x%08h was %s", address, data, value,
                       verdict(outcome)));
      end
      if (kind == 0) begin
        mirror_lo = data;
        write_register(ADDR_WDATA_LO, ~data);
        expect_register(ADDR_WDATA_LO, ~data);
      end else begin
        mirror_table_addr = data;
        write_register(ADDR_TABLE_ADDR, {21'b0, ~data[10:0]});
        expect_register(ADDR_TABLE_ADDR, {21'b0, ~data[10:0]});
      end
    end else begin
      expect_register(ADDR_RDATA_HI, mirror_rdata_hi);
      table_read(0, target, word);
      if (word !== old_word && word !== new_word) begin
        fail($sformatf("word 0x%02h reads 0x%016h after a held table write", target, word));
      end
      if ((outcome == 1 && word !== new_word) || (outcome == 0 && word !== old_word)) begin
        fail($sformatf("word 0x%02h reads 0x%016h, but the held table write was %s", target, word,
                       verdict(outcome)));
      end
      table_image[target] = word;
      for (int copy = 1; copy < LANES; copy++) begin
        check_word(copy, target);
      end
    end
    expect_register(ADDR_CTRL, ctrl_value());
  endtask

  // The same with a live CTRL write that sets MUTE and clears DWA_OFF, so the groups show
  // whether it took effect.
  task automatic csr_reset_held_ctrl(input int offset);
    held_t result;
    access_t readback;
    logic [31:0] previous;
    int index;
    int outcome;
    int switch_edge;
    bit ambiguous;
    previous = ctrl_value();
    push_change(32'h1, index);
    held_with_reset(1'b1, ADDR_CTRL, 32'h1, offset, 0, result);
    check_held_answer(offset, result, outcome);

    csr_access(1'b0, ADDR_CTRL, '0, readback);
    if (readback.error) begin
      fail("CTRL read after rst_csr_n was refused");
    end
    if (readback.rdata !== 32'h1 && readback.rdata !== previous) begin
      fail($sformatf("CTRL reads 0x%08h after a held write of 0x00000001 over 0x%08h", readback.rdata, previous));
    end
    if ((outcome == 1 && readback.rdata !== 32'h1) || (outcome == 0 && readback.rdata !== previous)) begin
      fail($sformatf("CTRL reads 0x%08h, but the held write of 0x00000001 was %s", readback.rdata,
                     verdict(outcome)));
    end
    if (readback.rdata === 32'h1) begin
      changes[index].ack_edge = result.error ? readback.ack_edge : result.ack_edge;
      changes[index].acked = 1'b1;
      mirror_mute = 1'b1;
      mirror_dwa_off = 1'b0;
      finish_ctrl(index, switch_edge, ambiguous);
      set_ctrl(1'b0, previous[1]);
    end else begin
      if (changes[index].resolved || change_head != index) begin
        fail("the groups changed, but CTRL kept its value");
      end
      changes[index].resolved = 1'b1;
      change_head++;
    end
  endtask

  // csr_req low through a port reset, then a write raised `step` quarter cycles after
  // rst_csr_n rises. Steps 0 and 1 come before the first clk_csr edge after the rise,
  // and steps 2 to 9 within the two cycles of the synchronizer's delay. Negative steps
  // raise it in the reset's last cycles, after csr_req was low at an edge. Each write is
  // performed.
  task automatic request_after_reset(input int step);
    held_t result;
    logic [3:0] address;
    logic [31:0] value;
    address = (step & 1) ? ADDR_TABLE_ADDR : ADDR_WDATA_HI;
    value = random_word();
    if (address == ADDR_TABLE_ADDR) begin
      value = {21'b0, value[10:0]};
    end
    fork
      csr_pulse(6);
      begin
        wait (rst_csr_n === 1'b0);
        #(csr_period_ns * (6.0 + step / 4.0));
        held_access(1'b1, address, value, 1'b0, 0, result);
      end
    join
    if (result.error) begin
      fail($sformatf("write raised %0d quarter cycles from the rise of rst_csr_n was refused", step));
    end
    if (address == ADDR_TABLE_ADDR) begin
      mirror_table_addr = value;
    end else begin
      mirror_hi = value;
    end
    expect_register(address, value);
  endtask

  // A write held high through the power-up reset is performed once or refused with no
  // effect, as the flag's power-up state decides. The core reset clears TABLE_WDATA_LO
  // at the same time, so its value tells the two apart.
  task automatic power_up_request(input logic [31:0] value);
    held_t result;
    logic [31:0] data;
    string outcome;
    held_access(1'b1, ADDR_WDATA_LO, value, 1'b0, 0, result);
    outcome = result.error ? "refused" : "performed";
    read_register(ADDR_WDATA_LO, data);
    if (result.error ? data !== '0 : data !== value) begin
      fail($sformatf("TABLE_WDATA_LO reads 0x%08h after a write of 0x%08h held through power-up was %s", data, value,
                     outcome));
    end
    mirror_lo = data;
    $display("write held through the power-up reset was %s", outcome);
  endtask

  task automatic run_csr_reset();
    start(16'h2010);
    stream(STREAM_RANDOM, 60);
    set_ctrl(1'b0, 1'b1);

    // idle reset in mid-traffic, access in the first cycle after
    write_register(ADDR_TABLE_ADDR, 32'h0000_0321);
    write_register(ADDR_WDATA_HI, 32'hCAFE_F00D);
    csr_reset(10);
    expect_register(ADDR_CTRL, 32'h2);
    check_registers();
    stream(STREAM_RANDOM, 40);

    // reset in each cycle of a transfer, live
    for (int offset = 0; offset < 12; offset++) begin
      csr_reset_during_access(offset % 2, offset);
    end
    for (int offset = -1; offset < 12; offset++) begin
      csr_reset_during_ctrl(offset);
    end
    stream(STREAM_RANDOM, 20);

    // requests raised in the last cycles of a reset and through the synchronizer's delay
    for (int step = -6; step <= 12; step++) begin
      request_after_reset(step);
    end
    expect_register(ADDR_CTRL, ctrl_value());

    // the same resets with csr_req held until csr_ack, live
    for (int offset = -5; offset < 9; offset++) begin
      csr_reset_held(0, offset, 0);
      csr_reset_held(1, offset, 0);
      csr_reset_held_ctrl(offset);
    end
    // csr_req kept high for 16 cycles after csr_ack, so a reset after the answer brings a second one
    for (int offset = 2; offset < 9; offset++) begin
      csr_reset_held(0, offset, 16);
    end
    stream(STREAM_RANDOM, 20);
    set_ctrl(1'b0, 1'b0);

    // the same while muted, with table writes
    flush_and_wait(1'b1, 0);
    for (int offset = 0; offset < 12; offset++) begin
      csr_reset_during_access(offset % 4, offset);
      csr_reset_during_access(2, offset);
    end
    for (int offset = -5; offset < 11; offset++) begin
      csr_reset_held(2, offset, 0);
    end
    check_registers();

    // reads of INFO held through the same resets
    for (int offset = -5; offset < 9; offset++) begin
      csr_reset_held(3, offset, 0);
    end

    set_ctrl(1'b0, 1'b1);
    stream(STREAM_RANDOM, 60);
    set_ctrl(1'b0, 1'b0);
    stream(STREAM_RANDOM, 60);
  endtask

  // random traffic and register accesses build up state before each minimum reset
  task automatic busy_phase(input int accesses);
    logic [31:0] data;
    stream_mode = STREAM_RANDOM;
    for (int index = 0; index < accesses; index++) begin
      case (random_below(6))
        0: write_register(ADDR_WDATA_LO, random_word());
        1: write_register(ADDR_WDATA_HI, random_word());
        2: write_register(ADDR_TABLE_ADDR, random_word());
        3: read_register(ADDR_INFO, data);
        4: write_register(ADDR_CTRL, random_word() & 32'hFFFF_FFFE);
        default: check_registers();
      endcase
    end
  endtask

  task automatic run_min_resets();
    held_t held;
    int offset;
    int outcome;
    start(16'(1) << random_range(8, 15) | 16'(1) << random_range(1, 7) | 16'h0001);
    busy_phase(6);

    // core reset alone
    set_ctrl(1'b0, 1'b1);
    repeat (random_below(9)) @(negedge clk_core);
    core_reset(8);
    first_access_after_core_reset();
    stream(STREAM_RANDOM, 30);
    unmute();
    busy_phase(6);

    // register-port reset alone, live and muted
    set_ctrl(1'b0, 1'b1);
    repeat (random_below(5)) @(negedge clk_core);
    csr_reset(6);
    expect_register(ADDR_CTRL, 32'h2);
    check_registers();
    busy_phase(4);
    flush_and_wait(1'b1, 0);
    repeat (random_below(5)) @(negedge clk_core);
    csr_reset(6);
    expect_register(ADDR_CTRL, 32'h3);
    check_registers();
    unmute();
    busy_phase(4);

    // both together
    set_ctrl(1'b0, 1'b1);
    repeat (random_below(9)) @(negedge clk_core);
    fork
      core_reset(8);
      csr_reset(6);
    join
    first_access_after_core_reset();
    stream(STREAM_RANDOM, 30);
    unmute();
    busy_phase(4);

    // both together, with a write raised before the port's synchronized reset and held
    // through it: the port refuses it, and the core reset has cleared the register
    set_ctrl(1'b0, 1'b1);
    offset = -1 - random_below(3);
    fork
      core_reset(8);
      held_with_reset(1'b1, ADDR_WDATA_LO, random_word() | 32'h1, offset, 0, held);
    join
    check_held_answer(offset, held, outcome);
    first_access_after_core_reset();
    stream(STREAM_RANDOM, 30);
    unmute();
    busy_phase(4);
    stream(STREAM_RANDOM, 60);
  endtask

  task automatic run_random();
    logic [63:0] word;
    bit [15:0] bin_set;
    start(16'h0400);
    for (int round = 0; round < 4; round++) begin
      stream_mode = STREAM_RANDOM;
      mute_and_wait(random_below(8));
      bin_set = 16'(1) << random_below(16) | 16'(1) << random_below(16);
      for (int address = 0; address < 256; address++) begin
        if (bin_set[address % 16]) begin
          word = {random_word(), random_word()};
          if (random_below(2) == 1) begin
            word = nominal_table[address] ^ (word & 64'h00ff_00ff_00ff_00ff);
          end
          table_write(8'(address), word);
        end
      end
      bin_mask = bin_set;
      unmute();
      busy_phase(3);
      stream(STREAM_RANDOM, 100 + random_below(100));
    end
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (seed * 32'h9E37_79B9);
    for (int warm = 0; warm < 8; warm++) begin
      void'(random_word());
    end
    $readmemh("tests/cases/table_nominal.hex", nominal_table);
    for (int address = 0; address < 256; address++) begin
      table_image[address] = '0;
      table_valid[address] = 1'b0;
    end

    // both resets from time zero, csr_reset with a write held through them
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    reset_edge = 1;
    if (test == "csr_reset") begin
      csr_write = 1'b1;
      csr_addr = ADDR_WDATA_LO;
      csr_wdata = 32'h6A09_E667;
      csr_req = 1'b1;
      csr_busy = 1'b1;
    end
    repeat (8) @(negedge clk_csr);
    rst_csr_n = 1'b1;
    rst_core_n = 1'b1;
    csr_reset_window = 1'b0;
    checking = 1'b1;
    if (test == "csr_reset") begin
      power_up_request(32'h6A09_E667);
    end

    case (test)
      "sectors": run_sectors();
      "workload": run_workload(6000);
      "fullscale": run_fullscale();
      "table": run_table();
      "mute": run_mute();
      "flush": run_flush();
      "refusals": run_refusals();
      "core_reset": run_core_reset();
      "csr_reset": run_csr_reset();
      "min_resets": run_min_resets();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    stream(STREAM_ZERO, LATENCY + 4);
    if (checked_groups < 100) begin
      fail($sformatf("only %0d groups were checked", checked_groups));
    end
    $display("test %s: %0d groups checked, %0d core cycles", test, checked_groups, core_edge);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
