`timescale 1ns/1ps

module fourstate_tb;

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
    .scan_mode   (1'b0),
    .scan_enable (1'b0),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  always #0.4444 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #2.0 clk_csr = ~clk_csr;
  end

  // CHECKS
  bit watching = 1'b0;
  int errors = 0;
  int live_cycles = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown(cell_code)) begin
        errors++;
        if (errors < 5) begin
          $display("%0.3f ns: cell_code has X or Z bits, lane 0 %h", $realtime, cell_code[271:0]);
        end
      end
      if ($isunknown(cell_code & ~{8{272'h1 << 268}}) == 1'b0 && cell_code !== {8{272'h1 << 268}}) begin
        live_cycles++;
      end
    end
  end

  // Each signal is tested on its own, because Icarus 13 can return 1 from $isunknown of a
  // concatenation or a one-bit expression whose bits are all known.
  always @(negedge clk_csr) begin
    if (watching) begin
      if ($isunknown(csr_ack) || $isunknown(csr_error) || (csr_ack === 1'b1 && $isunknown(csr_rdata))) begin
        errors++;
        if (errors < 5) begin
          $display("%0.3f ns: csr_ack %b csr_error %b csr_rdata %h", $realtime, csr_ack, csr_error, csr_rdata);
        end
      end
    end
  end

  // REGISTER PORT
  task automatic access(input bit write, input logic [3:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int cycles;
    @(negedge clk_csr);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    cycles = 0;
    while (csr_ack !== 1'b1 && cycles < 40) begin
      @(negedge clk_csr);
      cycles++;
    end
    rdata = csr_rdata;
    if (cycles >= 40 || csr_error !== 1'b0) begin
      errors++;
      $display("%0.3f ns: access to 0x%0h ended with ack %b error %b", $realtime, address, csr_ack, csr_error);
    end
    csr_req = 1'b0;
    cycles = 0;
    while (csr_ack !== 1'b0 && cycles < 40) begin
      @(negedge clk_csr);
      cycles++;
    end
  endtask

  // An initiator that is not reset with the port holds csr_req until it sees csr_ack.
  // Cycles with rst_csr_n asserted do not count towards the timeout.
  task automatic held_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                             input logic error_expected);
    int cycles;
    @(negedge clk_csr);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    cycles = 0;
    while (csr_ack !== 1'b1 && cycles < 40) begin
      @(negedge clk_csr);
      if (rst_csr_n) begin
        cycles++;
      end
    end
    if (cycles >= 40 || csr_error !== error_expected) begin
      errors++;
      $display("%0.3f ns: held access to 0x%0h ended with ack %b error %b", $realtime, address, csr_ack, csr_error);
    end
    csr_req = 1'b0;
    cycles = 0;
    while (csr_ack !== 1'b0 && cycles < 40) begin
      @(negedge clk_csr);
      cycles++;
    end
    if (cycles >= 40) begin
      errors++;
      $display("%0.3f ns: csr_ack stayed high after a held access", $realtime);
    end
  endtask

  task automatic csr_reset_pulse();
    #0.5;
    rst_csr_n = 1'b0;
    repeat (6) @(negedge clk_csr);
    #0.5;
    rst_csr_n = 1'b1;
  endtask

  task automatic expect_read(input logic [3:0] address, input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, address, 32'h0, data);
    if (data !== expected) begin
      errors++;
      $display("%0.3f ns: address 0x%0h reads %h, expected %h", $realtime, address, data, expected);
    end
  endtask

  task automatic table_write(input logic [7:0] address, input logic [63:0] word);
    logic [31:0] unused;
    access(1'b1, 4'h2, {24'b0, address}, unused);
    access(1'b1, 4'h3, word[31:0], unused);
    access(1'b1, 4'h4, word[63:32], unused);
    access(1'b1, 4'h5, 32'h0, unused);
  endtask

  // SEQUENCE
  // Live samples stay in sector 0, bins 0 and 1, so they use only the words written
  // here. The rest of every copy keeps the unwritten X of the SRAM model.
  initial begin
    logic [31:0] data;
    repeat (8) @(negedge clk_csr);
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    repeat (2) @(negedge clk_csr);
    watching = 1'b1;

    access(1'b0, 4'h8, 32'h0, data);
    access(1'b0, 4'h1, 32'h0, data);
    for (int bin_index = 0; bin_index < 2; bin_index++) begin
      table_write(8'(bin_index), {16'h2000, 16'h0000, 16'h0000, 16'h2000});
    end
    access(1'b0, 4'h6, 32'h0, data);
    access(1'b0, 4'h7, 32'h0, data);
    access(1'b1, 4'h0, 32'h0, data);

    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_core);
      for (int lane = 0; lane < 8; lane++) begin
        iq_i[16 * lane +: 16] = 16'((cycle * 37 + lane * 511) % 4096);
        iq_q[16 * lane +: 16] = 16'h0;
      end
    end
    access(1'b1, 4'h0, 32'h1, data);
    repeat (40) @(negedge clk_core);
    access(1'b0, 4'h1, 32'h0, data);

    // rst_csr_n with csr_req held high through it, then with csr_req low
    // The reset falls just after csr_req rises, before the core half can take the
    // request, so the held write is refused and TABLE_WDATA_LO keeps the last staged word.
    fork
      held_access(1'b1, 4'h3, 32'hA5A5_5A5A, 1'b1);
      begin
        wait (csr_req === 1'b1);
        csr_reset_pulse();
      end
    join
    expect_read(4'h3, 32'h0000_2000);
    access(1'b1, 4'h3, 32'h0F0F_F0F0, data);
    expect_read(4'h3, 32'h0F0F_F0F0);
    @(negedge clk_csr);
    csr_reset_pulse();
    access(1'b1, 4'h4, 32'h1234_5678, data);
    expect_read(4'h4, 32'h1234_5678);
    expect_read(4'h1, 32'h0000_0001);

    if (live_cycles < 100) begin
      errors++;
      $display("only %0d cycles showed live codes", live_cycles);
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
