// One copy of the correction table, shared by its tile and the table engine.
module dcg_table
  import dcg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  logic                        scan_mode,
  input  logic [TABLE_ADDR_WIDTH-1:0] tile_addr,
  input  logic                        tile_read,
  output logic [TABLE_WORD_WIDTH-1:0] tile_coef,
  output logic [TABLE_WORD_WIDTH-1:0] read_word,        // engine reads, one edge after the SRAM
  input  logic                        command_valid,
  input  logic                        command_select,   // this copy takes part
  input  logic                        command_write,
  input  logic [TABLE_ADDR_WIDTH-1:0] command_addr,
  input  logic [TABLE_WORD_WIDTH-1:0] command_wdata
);

  logic                        local_reset_n;
  logic                        access_held;
  logic                        write_held;
  logic                        read_held;
  logic [TABLE_ADDR_WIDTH-1:0] addr_held;
  logic [TABLE_WORD_WIDTH-1:0] wdata_held;
  logic                        selected;

  logic reset_clk;
  logic flag_clk;
  logic command_clk;
  logic read_clk;

  logic [TABLE_ADDR_WIDTH-1:0] ram_addr;
  logic                        ram_enable;
  logic                        ram_write;
  logic [TABLE_WORD_WIDTH-1:0] ram_data;

  assign selected = command_valid & command_select;

  // LOCAL RESET
  // The copies lie along the whole column, so each takes the core reset through a
  // register of its own, one cycle late. The reset net then has one load per copy
  // instead of every gate enable and register of it.
  dcg_clock_gate u_reset_gate (
    .clk         (clk_core),
    .enable      (!reset_n | !local_reset_n),
    .test_enable (scan_enable),
    .gated_clk   (reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    local_reset_n <= reset_n;
  end

  // CLOCK GATES
  dcg_clock_gate u_flag_gate (
    .clk         (clk_core),
    .enable      (command_valid | access_held | read_held | !local_reset_n),
    .test_enable (scan_enable),
    .gated_clk   (flag_clk)
  );

  dcg_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (selected | !local_reset_n),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  dcg_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_held | !local_reset_n),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  // LOCAL COMMAND STAGE
  always_ff @(posedge flag_clk) begin
    if (!local_reset_n) begin
      access_held <= 1'b0;
      write_held <= 1'b0;
      read_held <= 1'b0;
    end else begin
      access_held <= selected;
      write_held <= command_write;
      read_held <= access_held & !write_held;
    end
  end

  always_ff @(posedge command_clk) begin
    if (!local_reset_n) begin
      addr_held <= '0;
      wdata_held <= '0;
    end else begin
      addr_held <= command_addr;
      wdata_held <= command_wdata;
    end
  end

  // SRAM PORT
  // An engine access takes the port from the tile. Engine accesses are only accepted
  // while STATUS.MUTED is set, when no sample the tile reads is live, so the lost read
  // only feeds zero coefficients.
  assign ram_addr = access_held ? addr_held : tile_addr;
  assign ram_enable = !scan_mode & (access_held | tile_read);
  assign ram_write = !scan_mode & access_held & write_held;

  fakeram_256x64 u_ram (
    .rd_out  (ram_data),
    .addr_in (ram_addr),
    .we_in   (ram_write),
    .wd_in   (wdata_held),
    .clk     (clk_core),
    .ce_in   (ram_enable)
  );

  assign tile_coef = ram_data;

  // READ REGISTER
  always_ff @(posedge read_clk) begin
    if (!local_reset_n) begin
      read_word <= '0;
    end else begin
      read_word <= ram_data;
    end
  end

endmodule
