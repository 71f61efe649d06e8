package dcg_model_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int CELLS = 127;
  localparam int CODE_BITS = 272;
  localparam longint TAN_CONSTANT = 27146;

  typedef struct packed {
    logic [3:0] sector;
    logic [3:0] bin;
    logic [11:0] value_a;
    logic [11:0] value_b;
  } lane_result_t;

  // SECTOR AND BIN
  function automatic int sector_of(input logic signed [15:0] sample_i, input logic signed [15:0] sample_q);
    longint i;
    longint q;
    longint u;
    longint v;
    int quadrant;
    int offset;
    i = longint'(sample_i);
    q = longint'(sample_q);
    if (q == 0 && i >= 0) begin
      return 0;
    end

    if (i >= 0 && q > 0) begin
      quadrant = 0;
      u = i;
      v = q;
    end else if (i < 0 && q >= 0) begin
      quadrant = 1;
      u = q;
      v = -i;
    end else if (i <= 0 && q < 0) begin
      quadrant = 2;
      u = -i;
      v = -q;
    end else begin
      quadrant = 3;
      u = -q;
      v = i;
    end

    if (v * 65536 <= u * TAN_CONSTANT) begin
      offset = 0;
    end else if (v <= u) begin
      offset = 1;
    end else if (u * 65536 >= v * TAN_CONSTANT) begin
      offset = 2;
    end else begin
      offset = 3;
    end
    return 4 * quadrant + offset;
  endfunction

  function automatic int bin_of(input logic signed [15:0] sample_i, input logic signed [15:0] sample_q);
    int magnitude_i;
    int magnitude_q;
    int magnitude;
    magnitude_i = (sample_i < 0) ? -int'(sample_i) : int'(sample_i);
    magnitude_q = (sample_q < 0) ? -int'(sample_q) : int'(sample_q);
    magnitude = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    if (magnitude > 32767) begin
      magnitude = 32767;
    end
    return (magnitude >> 11) & 15;
  endfunction

  function automatic logic [7:0] table_address(input logic signed [15:0] sample_i, input logic signed [15:0] sample_q);
    return {4'(sector_of(sample_i, sample_q)), 4'(bin_of(sample_i, sample_q))};
  endfunction

  // COEFFICIENTS
  // Field n of a table word is bits 16n+15 to 16n.
  function automatic longint coefficient(input logic [63:0] word, input int field, input int coef_width);
    logic [15:0] raw;
    logic [15:0] mask;
    raw = word[16 * field +: 16];
    mask = 16'hFFFF << (16 - coef_width);
    return longint'($signed(raw & mask));
  endfunction

  // CHANGE OF BASIS
  function automatic int round_saturate(input longint product_sum);
    longint shifted;
    shifted = (product_sum + 32768) >>> 16;
    if (shifted < 0) begin
      return 0;
    end
    if (shifted > 4095) begin
      return 4095;
    end
    return int'(shifted);
  endfunction

  // A sample that is not live uses zero coefficients, so its word is ignored.
  function automatic lane_result_t evaluate(input logic signed [15:0] sample_i, input logic signed [15:0] sample_q,
                                            input logic [63:0] word, input bit live, input int coef_width);
    lane_result_t result;
    longint c0;
    longint c1;
    longint c2;
    longint c3;
    longint sum_a;
    longint sum_b;
    result.sector = 4'(sector_of(sample_i, sample_q));
    result.bin = 4'(bin_of(sample_i, sample_q));
    if (live) begin
      c0 = coefficient(word, 0, coef_width);
      c1 = coefficient(word, 1, coef_width);
      c2 = coefficient(word, 2, coef_width);
      c3 = coefficient(word, 3, coef_width);
    end else begin
      c0 = 0;
      c1 = 0;
      c2 = 0;
      c3 = 0;
    end
    sum_a = c0 * longint'(sample_i) + c1 * longint'(sample_q);
    sum_b = c2 * longint'(sample_i) + c3 * longint'(sample_q);
    result.value_a = 12'(round_saturate(sum_a));
    result.value_b = 12'(round_saturate(sum_b));
    return result;
  endfunction

  function automatic int count_of(input logic [11:0] value);
    return int'(value[11:5]);
  endfunction

  // POINTERS
  function automatic int mod127_add(input int left, input int right);
    return (left + right) % CELLS;
  endfunction

  // A bypassed group starts every lane at cell 0 and still advances rp by its total.
  function automatic void dwa_step(input int running, input int counts[LANES], input bit bypass,
                                   output int starts[LANES], output int running_next);
    int sum;
    sum = running;
    for (int lane = 0; lane < LANES; lane++) begin
      starts[lane] = bypass ? 0 : sum;
      sum = mod127_add(sum, counts[lane]);
    end
    running_next = sum;
  endfunction

  // CODES
  function automatic logic [CELLS-1:0] rotated_thermometer(input int count, input int start);
    logic [CELLS-1:0] cells;
    cells = '0;
    for (int position = 0; position < CELLS; position++) begin
      if (((position - start + CELLS) % CELLS) < count) begin
        cells[position] = 1'b1;
      end
    end
    return cells;
  endfunction

  function automatic logic [CODE_BITS-1:0] lane_code(input lane_result_t result, input int start_a, input int start_b);
    logic [CODE_BITS-1:0] code;
    code[126:0] = rotated_thermometer(count_of(result.value_a), start_a);
    code[131:127] = result.value_a[4:0];
    code[135:132] = result.sector;
    code[262:136] = rotated_thermometer(count_of(result.value_b), start_b);
    code[267:263] = result.value_b[4:0];
    code[271:268] = result.sector + 4'd1;
    return code;
  endfunction

  function automatic logic [CODE_BITS-1:0] muted_code();
    logic [CODE_BITS-1:0] code;
    code = '0;
    code[268] = 1'b1;
    return code;
  endfunction

endpackage
