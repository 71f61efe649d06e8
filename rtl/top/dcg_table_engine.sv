// Sequencer for table commits and table reads over the eight copies.
module dcg_table_engine
  import dcg_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    reset_n,
  input  logic                                    scan_enable,
  input  logic                                    start,
  input  logic                                    start_write,
  input  logic [2:0]                              read_copy,
  input  logic [LANES-1:0][TABLE_WORD_WIDTH-1:0]  copy_word,        // read registers of the copies
  output logic                                    command_valid,
  output logic                                    command_write,
  output logic [LANES-1:0]                        command_select,
  output logic                                    done,
  output logic [TABLE_WORD_WIDTH-1:0]             fetched_word
);

  // The command reaches the wrapper stage one edge after it leaves here and the SRAM
  // one edge later. Each copy registers its read word beside the SRAM on the next edge,
  // and the word is taken here one edge after that, so the wire from the far copy
  // starts at a register instead of the SRAM's slow output. The copy is chosen by a
  // register of its own here, not by the address register in the register block.
  localparam int STEPS = 3;

  logic [STEPS:1] step;
  logic [2:0]     read_select;
  logic           busy;
  logic           fetch;
  logic           control_clk;
  logic           word_clk;

  assign busy = command_valid | (|step) | done;
  assign fetch = step[STEPS] & !command_write;

  // CLOCK GATES
  dcg_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (start | busy | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  dcg_clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (fetch | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  // SEQUENCE
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_select <= '0;
      read_select <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      command_valid <= start;
      if (start) begin
        command_write <= start_write;
        read_select <= read_copy;
        for (int copy = 0; copy < LANES; copy++) begin
          command_select[copy] <= start_write | (read_copy == 3'(copy));
        end
      end
      step <= {step[STEPS-1:1], command_valid};
      done <= step[STEPS];
    end
  end

  // FETCHED WORD
  always_ff @(posedge word_clk) begin
    if (!reset_n) begin
      fetched_word <= '0;
    end else begin
      fetched_word <= copy_word[read_select];
    end
  end

endmodule
