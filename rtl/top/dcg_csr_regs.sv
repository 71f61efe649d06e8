// Control, status and table staging registers of the core domain.
module dcg_csr_regs
  import dcg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        reset_n,
  input  logic                        scan_enable,

  // access from the bridge
  input  logic                        access,
  input  logic                        access_write,
  input  logic [3:0]                  access_addr,
  input  logic [31:0]                 access_wdata,
  output logic                        response_done,
  output logic                        response_error,
  output logic [31:0]                 response_rdata,

  // mute control
  input  logic                        mute,
  input  logic                        dwa_off,
  input  logic                        muted,
  output logic                        ctrl_write,
  output logic                        ctrl_mute,
  output logic                        ctrl_dwa_off,

  // table engine
  output logic [10:0]                 table_addr,
  output logic [TABLE_WORD_WIDTH-1:0] staged_word,
  output logic                        table_start,
  output logic                        table_start_write,
  input  logic                        table_done,
  input  logic [TABLE_WORD_WIDTH-1:0] table_word
);

  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_TABLE_ADDR = 4'h2;
  localparam logic [3:0] ADDR_TABLE_WDATA_LO = 4'h3;
  localparam logic [3:0] ADDR_TABLE_WDATA_HI = 4'h4;
  localparam logic [3:0] ADDR_TABLE_WRITE = 4'h5;
  localparam logic [3:0] ADDR_TABLE_RDATA_LO = 4'h6;
  localparam logic [3:0] ADDR_TABLE_RDATA_HI = 4'h7;
  localparam logic [3:0] ADDR_INFO = 4'h8;

  localparam logic [2:0] REVISION = 3'd2;
  localparam logic [31:0] INFO_VALUE = {16'hDC60, 8'(LATENCY), REVISION, 5'(COEF_WIDTH)};

  logic        allowed;
  logic        table_access;
  logic [31:0] read_value;
  logic [31:0] rdata_hi;
  logic [31:0] staged_lo;
  logic [31:0] staged_hi;

  logic table_addr_clk;
  logic wdata_lo_clk;
  logic wdata_hi_clk;
  logic rdata_hi_clk;
  logic response_clk;

  // DECODE AND REFUSALS
  always_comb begin
    allowed = 1'b0;
    table_access = 1'b0;
    read_value = '0;
    case (access_addr)
      ADDR_CTRL: begin
        allowed = 1'b1;
        read_value = {30'b0, dwa_off, mute};
      end
      ADDR_STATUS: begin
        allowed = !access_write;
        read_value = {31'b0, muted};
      end
      ADDR_TABLE_ADDR: begin
        allowed = 1'b1;
        read_value = {21'b0, table_addr};
      end
      ADDR_TABLE_WDATA_LO: begin
        allowed = 1'b1;
        read_value = staged_lo;
      end
      ADDR_TABLE_WDATA_HI: begin
        allowed = 1'b1;
        read_value = staged_hi;
      end
      ADDR_TABLE_WRITE: begin
        allowed = access_write & muted;
        table_access = allowed;
      end
      ADDR_TABLE_RDATA_LO: begin
        allowed = !access_write & muted;
        table_access = allowed;
      end
      ADDR_TABLE_RDATA_HI: begin
        allowed = !access_write;
        read_value = rdata_hi;
      end
      ADDR_INFO: begin
        allowed = !access_write;
        read_value = INFO_VALUE;
      end
      default: begin
        allowed = 1'b0;
      end
    endcase
  end

  assign ctrl_write = access & access_write & allowed & (access_addr == ADDR_CTRL);
  assign ctrl_mute = access_wdata[0];
  assign ctrl_dwa_off = access_wdata[1];
  assign table_start = access & table_access;
  assign table_start_write = access_write;

  // CLOCK GATES
  dcg_clock_gate u_table_addr_gate (
    .clk         (clk_core),
    .enable      ((access & access_write & (access_addr == ADDR_TABLE_ADDR)) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (table_addr_clk)
  );

  dcg_clock_gate u_wdata_lo_gate (
    .clk         (clk_core),
    .enable      ((access & access_write & (access_addr == ADDR_TABLE_WDATA_LO)) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (wdata_lo_clk)
  );

  dcg_clock_gate u_wdata_hi_gate (
    .clk         (clk_core),
    .enable      ((access & access_write & (access_addr == ADDR_TABLE_WDATA_HI)) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (wdata_hi_clk)
  );

  dcg_clock_gate u_rdata_hi_gate (
    .clk         (clk_core),
    .enable      ((table_done & !access_write) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (rdata_hi_clk)
  );

  dcg_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (access | table_done | response_done | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  // TABLE ADDRESS AND STAGING
  always_ff @(posedge table_addr_clk) begin
    if (!reset_n) begin
      table_addr <= '0;
    end else begin
      table_addr <= access_wdata[10:0];
    end
  end

  always_ff @(posedge wdata_lo_clk) begin
    if (!reset_n) begin
      staged_lo <= '0;
    end else begin
      staged_lo <= access_wdata;
    end
  end

  always_ff @(posedge wdata_hi_clk) begin
    if (!reset_n) begin
      staged_hi <= '0;
    end else begin
      staged_hi <= access_wdata;
    end
  end

  assign staged_word = {staged_hi, staged_lo};

  // FETCHED UPPER HALF
  always_ff @(posedge rdata_hi_clk) begin
    if (!reset_n) begin
      rdata_hi <= '0;
    end else begin
      rdata_hi <= table_word[63:32];
    end
  end

  // RESPONSE
  // The bridge holds the access fields until the response, so a table access still
  // finds its direction on access_write when the engine is done.
  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      response_done <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_done <= (access & !table_access) | table_done;
      if (table_done) begin
        response_error <= 1'b0;
        response_rdata <= access_write ? '0 : table_word[31:0];
      end else if (access) begin
        response_error <= !allowed;
        response_rdata <= (allowed && !access_write) ? read_value : '0;
      end
    end
  end

endmodule
