// Top level of the code generator with its eight lanes, their tables and the shared control.
module tieke_dcg
  import dcg_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               clk_csr,
  input  logic                               rst_core_n,
  input  logic                               rst_csr_n,

  // samples and codes
  input  logic [LANES*SAMPLE_WIDTH-1:0]      iq_i,
  input  logic [LANES*SAMPLE_WIDTH-1:0]      iq_q,
  output logic [LANES*CODE_WIDTH-1:0]        cell_code,

  // register port
  input  logic                               csr_req,
  input  logic                               csr_write,
  input  logic [3:0]                         csr_addr,
  input  logic [31:0]                        csr_wdata,
  output logic                               csr_ack,
  output logic                               csr_error,
  output logic [31:0]                        csr_rdata,

  // test
  input  logic                               scan_mode,
  input  logic                               scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                         scan_in,     // chain 8 is stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]                         scan_out
);

  // RESETS
  logic core_reset_n;     // rst_core_n in clk_core, for the top's core logic
  logic csr_reset_n;      // rst_csr_n in clk_csr, for the csr half of the bridge
  logic bridge_reset_n;   // rst_csr_n in clk_core, for the core half of the bridge
  logic [LANES-1:0] tile_reset_n;

  // LANES
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]     lane_i;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]     lane_q;
  logic [LANES-1:0]                       lane_live;
  logic [LANES-1:0]                       lane_run;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                       lane_dwa_off;   // only lane 3 is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][TABLE_ADDR_WIDTH-1:0] lane_table_addr;
  logic [LANES-1:0]                       lane_table_read;
  logic [LANES-1:0][TABLE_WORD_WIDTH-1:0] lane_coef;
  logic [LANES-1:0][TABLE_WORD_WIDTH-1:0] lane_read_word;
  logic [LANES-1:0][COUNT_WIDTH-1:0]      lane_count_a;
  logic [LANES-1:0][COUNT_WIDTH-1:0]      lane_count_b;
  logic [LANES-1:0][COUNT_WIDTH-1:0]      lane_start_a;
  logic [LANES-1:0][COUNT_WIDTH-1:0]      lane_start_b;
  logic [LANES-1:0][7:0]                  tile_scan_out;

  // CONTROL
  logic mute;
  logic dwa_off;
  logic muted;
  logic ctrl_write;
  logic ctrl_mute;
  logic ctrl_dwa_off;

  // TABLE ACCESS
  logic [10:0]                            table_addr;
  logic [TABLE_WORD_WIDTH-1:0]            staged_word;
  logic                                   table_start;
  logic                                   table_start_write;
  logic                                   table_done;
  logic [TABLE_WORD_WIDTH-1:0]            table_word;
  logic                                   command_valid;
  logic                                   command_write;
  logic [LANES-1:0]                       command_select;

  // REGISTER PORT
  logic        request_level;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;
  logic        access;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [31:0] access_wdata;
  logic        response_done;
  logic        response_error;
  logic [31:0] response_rdata;

  // RESET SYNCHRONIZERS
  dcg_reset_sync u_core_reset_sync (
    .clk          (clk_core),
    .raw_reset_n  (rst_core_n),
    .sync_reset_n (core_reset_n)
  );

  dcg_reset_sync u_csr_reset_sync (
    .clk          (clk_csr),
    .raw_reset_n  (rst_csr_n),
    .sync_reset_n (csr_reset_n)
  );

  dcg_reset_sync u_bridge_reset_sync (
    .clk          (clk_core),
    .raw_reset_n  (rst_csr_n),
    .sync_reset_n (bridge_reset_n)
  );

  // TILE RESET DISTRIBUTION
  // One register for each tile, placed beside it, so that no reset net runs from one
  // register along the column to all eight tiles.
  dcg_reset_register u_tile_reset_0 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[0])
  );

  dcg_reset_register u_tile_reset_1 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[1])
  );

  dcg_reset_register u_tile_reset_2 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[2])
  );

  dcg_reset_register u_tile_reset_3 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[3])
  );

  dcg_reset_register u_tile_reset_4 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[4])
  );

  dcg_reset_register u_tile_reset_5 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[5])
  );

  dcg_reset_register u_tile_reset_6 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[6])
  );

  dcg_reset_register u_tile_reset_7 (
    .clk_core    (clk_core),
    .scan_enable (scan_enable),
    .reset_in_n  (core_reset_n),
    .reset_out_n (tile_reset_n[7])
  );

  // MUTE AND FLUSH
  dcg_mute_control u_mute_control (
    .clk_core     (clk_core),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_enable),
    .write_strobe (ctrl_write),
    .write_mute   (ctrl_mute),
    .write_dwa_off (ctrl_dwa_off),
    .mute         (mute),
    .dwa_off      (dwa_off),
    .muted        (muted)
  );

  // FEEDERS
  dcg_feeder u_feeder_0 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[0*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[0*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[0]),
    .sample_q    (lane_q[0]),
    .sample_live (lane_live[0]),
    .sample_run  (lane_run[0]),
    .sample_dwa_off (lane_dwa_off[0])
  );

  dcg_feeder u_feeder_1 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[1]),
    .sample_q    (lane_q[1]),
    .sample_live (lane_live[1]),
    .sample_run  (lane_run[1]),
    .sample_dwa_off (lane_dwa_off[1])
  );

  dcg_feeder u_feeder_2 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[2]),
    .sample_q    (lane_q[2]),
    .sample_live (lane_live[2]),
    .sample_run  (lane_run[2]),
    .sample_dwa_off (lane_dwa_off[2])
  );

  dcg_feeder u_feeder_3 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[3]),
    .sample_q    (lane_q[3]),
    .sample_live (lane_live[3]),
    .sample_run  (lane_run[3]),
    .sample_dwa_off (lane_dwa_off[3])
  );

  dcg_feeder u_feeder_4 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[4*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[4*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[4]),
    .sample_q    (lane_q[4]),
    .sample_live (lane_live[4]),
    .sample_run  (lane_run[4]),
    .sample_dwa_off (lane_dwa_off[4])
  );

  dcg_feeder u_feeder_5 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[5*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[5*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[5]),
    .sample_q    (lane_q[5]),
    .sample_live (lane_live[5]),
    .sample_run  (lane_run[5]),
    .sample_dwa_off (lane_dwa_off[5])
  );

  dcg_feeder u_feeder_6 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[6*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[6*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[6]),
    .sample_q    (lane_q[6]),
    .sample_live (lane_live[6]),
    .sample_run  (lane_run[6]),
    .sample_dwa_off (lane_dwa_off[6])
  );

  dcg_feeder u_feeder_7 (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .mute        (mute),
    .muted       (muted),
    .dwa_off     (dwa_off),
    .port_i      (iq_i[7*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .port_q      (iq_q[7*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_i    (lane_i[7]),
    .sample_q    (lane_q[7]),
    .sample_live (lane_live[7]),
    .sample_run  (lane_run[7]),
    .sample_dwa_off (lane_dwa_off[7])
  );

  // TABLES
  dcg_table u_table_0 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[0]),
    .tile_read      (lane_table_read[0]),
    .tile_coef      (lane_coef[0]),
    .read_word      (lane_read_word[0]),
    .command_valid  (command_valid),
    .command_select (command_select[0]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  dcg_table u_table_1 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[1]),
    .tile_read      (lane_table_read[1]),
    .tile_coef      (lane_coef[1]),
    .read_word      (lane_read_word[1]),
    .command_valid  (command_valid),
    .command_select (command_select[1]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  dcg_table u_table_2 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[2]),
    .tile_read      (lane_table_read[2]),
    .tile_coef      (lane_coef[2]),
    .read_word      (lane_read_word[2]),
    .command_valid  (command_valid),
    .command_select (command_select[2]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  dcg_table u_table_3 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[3]),
    .tile_read      (lane_table_read[3]),
    .tile_coef      (lane_coef[3]),
    .read_word      (lane_read_word[3]),
    .command_valid  (command_valid),
    .command_select (command_select[3]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  dcg_table u_table_4 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[4]),
    .tile_read      (lane_table_read[4]),
    .tile_coef      (lane_coef[4]),
    .read_word      (lane_read_word[4]),
    .command_valid  (command_valid),
    .command_select (command_select[4]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  dcg_table u_table_5 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[5]),
    .tile_read      (lane_table_read[5]),
    .tile_coef      (lane_coef[5]),
    .read_word      (lane_read_word[5]),
    .command_valid  (command_valid),
    .command_select (command_select[5]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  dcg_table u_table_6 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[6]),
    .tile_read      (lane_table_read[6]),
    .tile_coef      (lane_coef[6]),
    .read_word      (lane_read_word[6]),
    .command_valid  (command_valid),
    .command_select (command_select[6]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  dcg_table u_table_7 (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .tile_addr      (lane_table_addr[7]),
    .tile_read      (lane_table_read[7]),
    .tile_coef      (lane_coef[7]),
    .read_word      (lane_read_word[7]),
    .command_valid  (command_valid),
    .command_select (command_select[7]),
    .command_write  (command_write),
    .command_addr   (table_addr[TABLE_ADDR_WIDTH-1:0]),
    .command_wdata  (staged_word)
  );

  // TILES
  dcg_tile u_tile_0 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[0]),
    .scan_enable (scan_enable),
    .scan_in     (scan_in[7:0]),
    .scan_out    (tile_scan_out[0]),
    .iq_i        (lane_i[0]),
    .iq_q        (lane_q[0]),
    .iq_live     (lane_live[0]),
    .iq_run      (lane_run[0]),
    .tbl_addr    (lane_table_addr[0]),
    .tbl_read    (lane_table_read[0]),
    .tbl_coef    (lane_coef[0]),
    .dwa_count_a (lane_count_a[0]),
    .dwa_count_b (lane_count_b[0]),
    .dwa_start_a (lane_start_a[0]),
    .dwa_start_b (lane_start_b[0]),
    .cell_code   (cell_code[0*CODE_WIDTH +: CODE_WIDTH])
  );

  dcg_tile u_tile_1 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[1]),
    .scan_enable (scan_enable),
    .scan_in     (tile_scan_out[0]),
    .scan_out    (tile_scan_out[1]),
    .iq_i        (lane_i[1]),
    .iq_q        (lane_q[1]),
    .iq_live     (lane_live[1]),
    .iq_run      (lane_run[1]),
    .tbl_addr    (lane_table_addr[1]),
    .tbl_read    (lane_table_read[1]),
    .tbl_coef    (lane_coef[1]),
    .dwa_count_a (lane_count_a[1]),
    .dwa_count_b (lane_count_b[1]),
    .dwa_start_a (lane_start_a[1]),
    .dwa_start_b (lane_start_b[1]),
    .cell_code   (cell_code[1*CODE_WIDTH +: CODE_WIDTH])
  );

  dcg_tile u_tile_2 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[2]),
    .scan_enable (scan_enable),
    .scan_in     (tile_scan_out[1]),
    .scan_out    (tile_scan_out[2]),
    .iq_i        (lane_i[2]),
    .iq_q        (lane_q[2]),
    .iq_live     (lane_live[2]),
    .iq_run      (lane_run[2]),
    .tbl_addr    (lane_table_addr[2]),
    .tbl_read    (lane_table_read[2]),
    .tbl_coef    (lane_coef[2]),
    .dwa_count_a (lane_count_a[2]),
    .dwa_count_b (lane_count_b[2]),
    .dwa_start_a (lane_start_a[2]),
    .dwa_start_b (lane_start_b[2]),
    .cell_code   (cell_code[2*CODE_WIDTH +: CODE_WIDTH])
  );

  dcg_tile u_tile_3 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[3]),
    .scan_enable (scan_enable),
    .scan_in     (tile_scan_out[2]),
    .scan_out    (tile_scan_out[3]),
    .iq_i        (lane_i[3]),
    .iq_q        (lane_q[3]),
    .iq_live     (lane_live[3]),
    .iq_run      (lane_run[3]),
    .tbl_addr    (lane_table_addr[3]),
    .tbl_read    (lane_table_read[3]),
    .tbl_coef    (lane_coef[3]),
    .dwa_count_a (lane_count_a[3]),
    .dwa_count_b (lane_count_b[3]),
    .dwa_start_a (lane_start_a[3]),
    .dwa_start_b (lane_start_b[3]),
    .cell_code   (cell_code[3*CODE_WIDTH +: CODE_WIDTH])
  );

  dcg_tile u_tile_4 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[4]),
    .scan_enable (scan_enable),
    .scan_in     (tile_scan_out[3]),
    .scan_out    (tile_scan_out[4]),
    .iq_i        (lane_i[4]),
    .iq_q        (lane_q[4]),
    .iq_live     (lane_live[4]),
    .iq_run      (lane_run[4]),
    .tbl_addr    (lane_table_addr[4]),
    .tbl_read    (lane_table_read[4]),
    .tbl_coef    (lane_coef[4]),
    .dwa_count_a (lane_count_a[4]),
    .dwa_count_b (lane_count_b[4]),
    .dwa_start_a (lane_start_a[4]),
    .dwa_start_b (lane_start_b[4]),
    .cell_code   (cell_code[4*CODE_WIDTH +: CODE_WIDTH])
  );

  dcg_tile u_tile_5 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[5]),
    .scan_enable (scan_enable),
    .scan_in     (tile_scan_out[4]),
    .scan_out    (tile_scan_out[5]),
    .iq_i        (lane_i[5]),
    .iq_q        (lane_q[5]),
    .iq_live     (lane_live[5]),
    .iq_run      (lane_run[5]),
    .tbl_addr    (lane_table_addr[5]),
    .tbl_read    (lane_table_read[5]),
    .tbl_coef    (lane_coef[5]),
    .dwa_count_a (lane_count_a[5]),
    .dwa_count_b (lane_count_b[5]),
    .dwa_start_a (lane_start_a[5]),
    .dwa_start_b (lane_start_b[5]),
    .cell_code   (cell_code[5*CODE_WIDTH +: CODE_WIDTH])
  );

  dcg_tile u_tile_6 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[6]),
    .scan_enable (scan_enable),
    .scan_in     (tile_scan_out[5]),
    .scan_out    (tile_scan_out[6]),
    .iq_i        (lane_i[6]),
    .iq_q        (lane_q[6]),
    .iq_live     (lane_live[6]),
    .iq_run      (lane_run[6]),
    .tbl_addr    (lane_table_addr[6]),
    .tbl_read    (lane_table_read[6]),
    .tbl_coef    (lane_coef[6]),
    .dwa_count_a (lane_count_a[6]),
    .dwa_count_b (lane_count_b[6]),
    .dwa_start_a (lane_start_a[6]),
    .dwa_start_b (lane_start_b[6]),
    .cell_code   (cell_code[6*CODE_WIDTH +: CODE_WIDTH])
  );

  dcg_tile u_tile_7 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n[7]),
    .scan_enable (scan_enable),
    .scan_in     (tile_scan_out[6]),
    .scan_out    (tile_scan_out[7]),
    .iq_i        (lane_i[7]),
    .iq_q        (lane_q[7]),
    .iq_live     (lane_live[7]),
    .iq_run      (lane_run[7]),
    .tbl_addr    (lane_table_addr[7]),
    .tbl_read    (lane_table_read[7]),
    .tbl_coef    (lane_coef[7]),
    .dwa_count_a (lane_count_a[7]),
    .dwa_count_b (lane_count_b[7]),
    .dwa_start_a (lane_start_a[7]),
    .dwa_start_b (lane_start_b[7]),
    .cell_code   (cell_code[7*CODE_WIDTH +: CODE_WIDTH])
  );

  // SCAN OUTPUTS
  assign scan_out[7:0] = tile_scan_out[LANES-1];
  assign scan_out[8] = 1'b0;

  // DWA POINTERS
  // Every feeder holds the same run and DWA_OFF flags. Lane 3 is taken because its
  // feeder is the nearest to the pointer logic at mid height.
  dcg_dwa u_dwa (
    .clk_core    (clk_core),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .feeder_run  (lane_run[3]),
    .feeder_dwa_off (lane_dwa_off[3]),
    .count_a     (lane_count_a),
    .count_b     (lane_count_b),
    .start_a     (lane_start_a),
    .start_b     (lane_start_b)
  );

  // TABLE ENGINE
  dcg_table_engine u_table_engine (
    .clk_core          (clk_core),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_enable),
    .start             (table_start),
    .start_write       (table_start_write),
    .read_copy         (table_addr[10:8]),
    .copy_word         (lane_read_word),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_select    (command_select),
    .done              (table_done),
    .fetched_word      (table_word)
  );

  // REGISTERS
  dcg_csr_regs u_csr_regs (
    .clk_core          (clk_core),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_enable),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .response_done     (response_done),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .mute              (mute),
    .dwa_off           (dwa_off),
    .muted             (muted),
    .ctrl_write        (ctrl_write),
    .ctrl_mute         (ctrl_mute),
    .ctrl_dwa_off      (ctrl_dwa_off),
    .table_addr        (table_addr),
    .staged_word       (staged_word),
    .table_start       (table_start),
    .table_start_write (table_start_write),
    .table_done        (table_done),
    .table_word        (table_word)
  );

  // REGISTER PORT BRIDGE
  dcg_bridge_csr u_bridge_csr (
    .clk_csr           (clk_csr),
    .reset_n           (csr_reset_n),
    .scan_enable       (scan_enable),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_error         (csr_error),
    .csr_rdata         (csr_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  dcg_bridge_core u_bridge_core (
    .clk_core          (clk_core),
    .reset_n           (bridge_reset_n),
    .core_reset_n      (core_reset_n),
    .scan_enable       (scan_enable),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .response_done     (response_done),
    .response_error    (response_error),
    .response_rdata    (response_rdata)
  );

endmodule
