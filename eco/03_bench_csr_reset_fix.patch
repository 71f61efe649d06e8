diff -ruN a/tb/tieke_dcg_tb.sv b/tb/tieke_dcg_tb.sv
--- a/tb/tieke_dcg_tb.sv
+++ b/tb/tieke_dcg_tb.sv
@@ -49,6 +49,17 @@
     int ack_edge;
   } access_t;
 
+  typedef struct {
+    bit done;
+    bit error;
+    logic [31:0] rdata;
+    bit after_reset;                  // first answer came after a port reset that the request was held through
+    int answers;
+    bit second_error;
+    logic [31:0] second_rdata;
+    int ack_edge;
+  } held_t;
+
   // DUT PORTS
   logic clk_core = 1'b0;
   logic clk_csr = 1'b0;
@@ -457,6 +468,7 @@
   bit csr_busy = 1'b0;
   bit csr_abort = 1'b0;
   bit csr_reset_window = 1'b1;
+  int csr_resets = 0;
 
   // The request fields are free while csr_req is low, so they are scrambled to show
   // that the block holds its own copy.
@@ -544,6 +556,108 @@
     end
   end
 
+  // An initiator that is not reset with the port. It raises csr_req at once, or at the
+  // next falling clk_csr edge with `align`, holds it until it sees csr_ack, and then for
+  // `lag` more cycles, in which a reset of the port can bring a second answer. Cycles
+  // with rst_csr_n asserted do not count towards the timeout.
+  task automatic held_access(input bit write, input logic [3:0] address, input logic [31:0] data, input bit align,
+                             input int lag, output held_t result);
+    int cycles;
+    int timeout;
+    int resets;
+    bit acked;
+    bit in_reset;
+    logic held_error;
+    logic [31:0] held_rdata;
+    result.done = 1'b0;
+    result.error = 1'b0;
+    result.rdata = '0;
+    result.after_reset = 1'b0;
+    result.answers = 0;
+    result.second_error = 1'b0;
+    result.second_rdata = '0;
+    result.ack_edge = -1;
+    timeout = int'(CSR_TIMEOUT_NS / csr_period_ns) + 4;
+    if (align) begin
+      @(negedge clk_csr);
+    end
+    if (csr_ack !== 1'b0) begin
+      fail("csr_ack is high before a held request");
+    end
+    csr_write = write;
+    csr_addr = address;
+    csr_wdata = data;
+    csr_req = 1'b1;
+    csr_busy = 1'b1;
+    resets = csr_resets;
+
+    cycles = 0;
+    do begin
+      @(negedge clk_csr);
+      if (rst_csr_n === 1'b1) begin
+        cycles++;
+      end
+      if (cycles > timeout) begin
+        fail($sformatf("held request: no csr_ack within %0d clk_csr cycles out of reset (write %0d, address 0x%0h)",
+                       timeout, write, address));
+      end
+    end while (csr_ack !== 1'b1);
+    result.after_reset = csr_resets != resets && rst_csr_n === 1'b1;
+    result.error = csr_error;
+    result.rdata = csr_rdata;
+    result.ack_edge = core_edge;
+    result.answers = 1;
+    held_error = csr_error;
+    held_rdata = csr_rdata;
+
+    // second answer while the request is still held
+    acked = 1'b1;
+    resets = csr_resets;
+    in_reset = rst_csr_n !== 1'b1;
+    for (int cycle = 0; cycle < lag; cycle++) begin
+      @(negedge clk_csr);
+      in_reset |= csr_resets != resets;
+      if (csr_ack !== 1'b1 && !in_reset) begin
+        fail("csr_ack fell while csr_req was high");
+      end
+      if (csr_ack === 1'b1 && !acked) begin
+        result.answers++;
+        result.second_error = csr_error;
+        result.second_rdata = csr_rdata;
+        held_error = csr_error;
+        held_rdata = csr_rdata;
+      end else if (csr_ack === 1'b1 && (csr_error !== held_error || csr_rdata !== held_rdata)) begin
+        fail("csr_error or csr_rdata changed while csr_ack was high");
+      end
+      acked = csr_ack === 1'b1;
+    end
+    csr_req = 1'b0;
+    scramble_request();
+
+    cycles = 0;
+    while (csr_ack !== 1'b0) begin
+      @(negedge clk_csr);
+      if (csr_ack === 1'b1 && (csr_error !== held_error || csr_rdata !== held_rdata)) begin
+        fail("csr_error or csr_rdata changed while csr_ack was high");
+      end
+      cycles++;
+      if (cycles > timeout) begin
+        fail("csr_ack did not fall after a held csr_req fell");
+      end
+    end
+    csr_busy = 1'b0;
+    result.done = 1'b1;
+    if ((result.error && result.rdata !== '0) || (result.answers > 1 && result.second_rdata !== '0)) begin
+      fail($sformatf("refused held access returned csr_rdata 0x%08h", result.error ? result.rdata : result.second_rdata));
+    end
+    if (write && result.rdata !== '0) begin
+      fail($sformatf("write returned csr_rdata 0x%08h", result.rdata));
+    end
+    if (result.answers > 1 && !result.second_error) begin
+      fail("a request still held after its answer and a port reset was performed again");
+    end
+  endtask
+
   task automatic write_register(input logic [3:0] address, input logic [31:0] data);
     access_t result;
     int index;
@@ -600,10 +714,14 @@
     expect_register(ADDR_RDATA_HI, mirror_rdata_hi);
   endtask
 
+  function automatic logic [31:0] info_value();
+    return {16'hDC60, 8'(LATENCY), 3'd2, 5'(coef_width)};
+  endfunction
+
   task automatic read_info();
     logic [31:0] info;
     read_register(ADDR_INFO, info);
-    if (info[31:16] !== 16'hDC60 || info[15:8] !== 8'd15 || info[7:5] !== 3'd1) begin
+    if (info[31:16] !== 16'hDC60 || info[15:8] !== 8'd15 || info[7:5] !== 3'd2) begin
       fail($sformatf("INFO reads 0x%08h", info));
     end
     coef_width = int'(info[4:0]);
@@ -819,6 +937,7 @@
   task automatic csr_reset_now(input int cycles);
     #0.5;
     rst_csr_n = 1'b0;
+    csr_resets++;
     csr_req = 1'b0;
     scramble_request();
     csr_abort = 1'b1;
@@ -830,6 +949,23 @@
     csr_reset_window = 1'b0;
   endtask
 
+  // The port alone is reset, and csr_req stays as the initiator drives it.
+  task automatic csr_pulse(input int cycles);
+    @(negedge clk_csr);
+    csr_pulse_now(cycles);
+  endtask
+
+  task automatic csr_pulse_now(input int cycles);
+    #0.5;
+    rst_csr_n = 1'b0;
+    csr_resets++;
+    csr_reset_window = 1'b1;
+    repeat (cycles) @(negedge clk_csr);
+    #0.5;
+    rst_csr_n = 1'b1;
+    csr_reset_window = 1'b0;
+  endtask
+
   // An access in the first clk_csr cycle after a core reset may be refused while the
   // reset passes the synchronizer. Later ones must be accepted.
   task automatic first_access_after_core_reset();
@@ -1519,6 +1655,246 @@
     end
   endtask
 
+  // Outcome of a request with rst_csr_n at `offset`, from its answer: 1 when it must have
+  // been performed, 0 when it must have had no effect, -1 when either is allowed.
+  // rst_csr_n falls half a nanosecond after the falling clk_csr edge `offset` cycles after
+  // the one that raises csr_req, so a negative offset raises csr_req during the reset. The
+  // flag is cleared at the third clk_csr edge after rst_csr_n falls. A request raised up
+  // to three cycles into the reset is high at every later edge and is refused, and one
+  // raised from the fourth cycle on is performed.
+  task automatic check_held_answer(input int offset, input held_t result, output int outcome);
+    string when;
+    when = result.after_reset ? "after the reset" : "before the reset";
+    $display("held request, rst_csr_n at offset %0d: answered %s with csr_error %0d, %0d answers", offset, when,
+             result.error, result.answers);
+    if (offset < -3) begin
+      if (result.error) begin
+        fail($sformatf("request raised %0d cycles into rst_csr_n, after csr_req was low at an edge, was refused", -offset));
+      end
+      outcome = 1;
+    end else if (offset < 0) begin
+      if (!result.error) begin
+        fail($sformatf("request raised %0d cycles into rst_csr_n and held through it was performed", -offset));
+      end
+      outcome = 0;
+    end else if (result.after_reset) begin
+      if (!result.error) begin
+        fail($sformatf("request cut by rst_csr_n in cycle %0d and held through it was answered without csr_error", offset));
+      end
+      outcome = -1;
+    end else begin
+      if (result.error) begin
+        fail($sformatf("request answered before rst_csr_n in cycle %0d took the port was refused", offset));
+      end
+      outcome = 1;
+    end
+  endtask
+
+  function automatic string verdict(input int outcome);
+    return outcome == 1 ? "performed" : "refused";
+  endfunction
+
+  task automatic held_with_reset(input bit write, input logic [3:0] address, input logic [31:0] data, input int offset,
+                                 input int lag, output held_t result);
+    fork
+      begin
+        if (offset < 0) begin
+          wait (rst_csr_n === 1'b0);
+          repeat (-offset) @(negedge clk_csr);
+        end
+        held_access(write, address, data, offset >= 0, lag, result);
+      end
+      begin
+        if (offset >= 0) begin
+          wait (csr_req === 1'b1);
+          repeat (offset) @(negedge clk_csr);
+        end else begin
+          @(negedge clk_csr);
+        end
+        csr_pulse_now(6);
+      end
+    join
+  endtask
+
+  // rst_csr_n at `offset` of a write to a staging register (kind 0), TABLE_ADDR (1) or
+  // TABLE_WRITE (2), or a read of INFO (3), whose initiator holds csr_req until it sees
+  // csr_ack. The register or word is read back against the old and the new value, and a
+  // second write after it must stick. A read answered normally returns INFO.
+  task automatic csr_reset_held(input int kind, input int offset, input int lag);
+    held_t result;
+    logic [3:0] address;
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [63:0] old_word;
+    logic [63:0] new_word;
+    logic [63:0] word;
+    logic [7:0] target;
+    int outcome;
+    value = random_word();
+    case (kind)
+      0: begin
+        address = ADDR_WDATA_LO;
+        previous = mirror_lo;
+        value = (value == previous) ? ~value : value;
+      end
+      1: begin
+        address = ADDR_TABLE_ADDR;
+        previous = mirror_table_addr;
+        value = {21'b0, value[10:0]};
+        value = (value == previous) ? value ^ 32'h100 : value;
+      end
+      2: begin
+        target = 8'(16 * random_below(16) + 13);
+        table_write(target, table_image[target]);
+        write_register(ADDR_WDATA_LO, ~table_image[target][31:0]);
+        address = ADDR_TABLE_WRITE;
+        old_word = table_image[target];
+        new_word = {mirror_hi, mirror_lo};
+        value = '0;
+      end
+      3: begin
+        address = ADDR_INFO;
+        value = '0;
+      end
+    endcase
+    held_with_reset(kind != 3, address, value, offset, lag, result);
+    check_held_answer(offset, result, outcome);
+
+    if (kind == 3) begin
+      if (!result.error && result.rdata !== info_value()) begin
+        fail($sformatf("INFO read held through rst_csr_n returned 0x%08h", result.rdata));
+      end
+    end else if (kind < 2) begin
+      read_register(address, data);
+      if (data !== previous && data !== value) begin
+        fail($sformatf("address 0x%0h reads 0x%08h after a held write of 0x%08h over 0x%08h", address, data, value,
+                       previous));
+      end
+      if ((outcome == 1 && data !== value) || (outcome == 0 && data !== previous)) begin
+        fail($sformatf("address 0x%0h reads 0x%08h, but the held write of 0x%08h was %s", address, data, value,
+                       verdict(outcome)));
+      end
+      if (kind == 0) begin
+        mirror_lo = data;
+        write_register(ADDR_WDATA_LO, ~data);
+        expect_register(ADDR_WDATA_LO, ~data);
+      end else begin
+        mirror_table_addr = data;
+        write_register(ADDR_TABLE_ADDR, {21'b0, ~data[10:0]});
+        expect_register(ADDR_TABLE_ADDR, {21'b0, ~data[10:0]});
+      end
+    end else begin
+      expect_register(ADDR_RDATA_HI, mirror_rdata_hi);
+      table_read(0, target, word);
+      if (word !== old_word && word !== new_word) begin
+        fail($sformatf("word 0x%02h reads 0x%016h after a held table write", target, word));
+      end
+      if ((outcome == 1 && word !== new_word) || (outcome == 0 && word !== old_word)) begin
+        fail($sformatf("word 0x%02h reads 0x%016h, but the held table write was %s", target, word,
+                       verdict(outcome)));
+      end
+      table_image[target] = word;
+      for (int copy = 1; copy < LANES; copy++) begin
+        check_word(copy, target);
+      end
+    end
+    expect_register(ADDR_CTRL, ctrl_value());
+  endtask
+
+  // The same with a live CTRL write that sets MUTE and clears DWA_OFF, so the groups show
+  // whether it took effect.
+  task automatic csr_reset_held_ctrl(input int offset);
+    held_t result;
+    access_t readback;
+    logic [31:0] previous;
+    int index;
+    int outcome;
+    int switch_edge;
+    bit ambiguous;
+    previous = ctrl_value();
+    push_change(32'h1, index);
+    held_with_reset(1'b1, ADDR_CTRL, 32'h1, offset, 0, result);
+    check_held_answer(offset, result, outcome);
+
+    csr_access(1'b0, ADDR_CTRL, '0, readback);
+    if (readback.error) begin
+      fail("CTRL read after rst_csr_n was refused");
+    end
+    if (readback.rdata !== 32'h1 && readback.rdata !== previous) begin
+      fail($sformatf("CTRL reads 0x%08h after a held write of 0x00000001 over 0x%08h", readback.rdata, previous));
+    end
+    if ((outcome == 1 && readback.rdata !== 32'h1) || (outcome == 0 && readback.rdata !== previous)) begin
+      fail($sformatf("CTRL reads 0x%08h, but the held write of 0x00000001 was %s", readback.rdata,
+                     verdict(outcome)));
+    end
+    if (readback.rdata === 32'h1) begin
+      changes[index].ack_edge = result.error ? readback.ack_edge : result.ack_edge;
+      changes[index].acked = 1'b1;
+      mirror_mute = 1'b1;
+      mirror_dwa_off = 1'b0;
+      finish_ctrl(index, switch_edge, ambiguous);
+      set_ctrl(1'b0, previous[1]);
+    end else begin
+      if (changes[index].resolved || change_head != index) begin
+        fail("the groups changed, but CTRL kept its value");
+      end
+      changes[index].resolved = 1'b1;
+      change_head++;
+    end
+  endtask
+
+  // csr_req low through a port reset, then a write raised `step` quarter cycles after
+  // rst_csr_n rises. Steps 0 and 1 come before the first clk_csr edge after the rise,
+  // and steps 2 to 9 within the two cycles of the synchronizer's delay. Negative steps
+  // raise it in the reset's last cycles, after csr_req was low at an edge. Each write is
+  // performed.
+  task automatic request_after_reset(input int step);
+    held_t result;
+    logic [3:0] address;
+    logic [31:0] value;
+    address = (step & 1) ? ADDR_TABLE_ADDR : ADDR_WDATA_HI;
+    value = random_word();
+    if (address == ADDR_TABLE_ADDR) begin
+      value = {21'b0, value[10:0]};
+    end
+    fork
+      csr_pulse(6);
+      begin
+        wait (rst_csr_n === 1'b0);
+        #(csr_period_ns * (6.0 + step / 4.0));
+        held_access(1'b1, address, value, 1'b0, 0, result);
+      end
+    join
+    if (result.error) begin
+      fail($sformatf("write raised %0d quarter cycles from the rise of rst_csr_n was refused", step));
+    end
+    if (address == ADDR_TABLE_ADDR) begin
+      mirror_table_addr = value;
+    end else begin
+      mirror_hi = value;
+    end
+    expect_register(address, value);
+  endtask
+
+  // A write held high through the power-up reset is performed once or refused with no
+  // effect, as the flag's power-up state decides. The core reset clears TABLE_WDATA_LO
+  // at the same time, so its value tells the two apart.
+  task automatic power_up_request(input logic [31:0] value);
+    held_t result;
+    logic [31:0] data;
+    string outcome;
+    held_access(1'b1, ADDR_WDATA_LO, value, 1'b0, 0, result);
+    outcome = result.error ? "refused" : "performed";
+    read_register(ADDR_WDATA_LO, data);
+    if (result.error ? data !== '0 : data !== value) begin
+      fail($sformatf("TABLE_WDATA_LO reads 0x%08h after a write of 0x%08h held through power-up was %s", data, value,
+                     outcome));
+    end
+    mirror_lo = data;
+    $display("write held through the power-up reset was %s", outcome);
+  endtask
+
   task automatic run_csr_reset();
     start(16'h2010);
     stream(STREAM_RANDOM, 60);
@@ -1536,10 +1912,28 @@
     for (int offset = 0; offset < 12; offset++) begin
       csr_reset_during_access(offset % 2, offset);
     end
-    for (int offset = -1; offset < 12; offset += 2) begin
+    for (int offset = -1; offset < 12; offset++) begin
       csr_reset_during_ctrl(offset);
     end
     stream(STREAM_RANDOM, 20);
+
+    // requests raised in the last cycles of a reset and through the synchronizer's delay
+    for (int step = -6; step <= 12; step++) begin
+      request_after_reset(step);
+    end
+    expect_register(ADDR_CTRL, ctrl_value());
+
+    // the same resets with csr_req held until csr_ack, live
+    for (int offset = -5; offset < 9; offset++) begin
+      csr_reset_held(0, offset, 0);
+      csr_reset_held(1, offset, 0);
+      csr_reset_held_ctrl(offset);
+    end
+    // csr_req kept high for 16 cycles after csr_ack, so a reset after the answer brings a second one
+    for (int offset = 2; offset < 9; offset++) begin
+      csr_reset_held(0, offset, 16);
+    end
+    stream(STREAM_RANDOM, 20);
     set_ctrl(1'b0, 1'b0);
 
     // the same while muted, with table writes
@@ -1548,7 +1942,16 @@
       csr_reset_during_access(offset % 4, offset);
       csr_reset_during_access(2, offset);
     end
+    for (int offset = -5; offset < 11; offset++) begin
+      csr_reset_held(2, offset, 0);
+    end
     check_registers();
+
+    // reads of INFO held through the same resets
+    for (int offset = -5; offset < 9; offset++) begin
+      csr_reset_held(3, offset, 0);
+    end
+
     set_ctrl(1'b0, 1'b1);
     stream(STREAM_RANDOM, 60);
     set_ctrl(1'b0, 1'b0);
@@ -1572,6 +1975,9 @@
   endtask
 
   task automatic run_min_resets();
+    held_t held;
+    int offset;
+    int outcome;
     start(16'(1) << random_range(8, 15) | 16'(1) << random_range(1, 7) | 16'h0001);
     busy_phase(6);
 
@@ -1610,6 +2016,20 @@
     stream(STREAM_RANDOM, 30);
     unmute();
     busy_phase(4);
+
+    // both together, with a write raised before the port's synchronized reset and held
+    // through it: the port refuses it, and the core reset has cleared the register
+    set_ctrl(1'b0, 1'b1);
+    offset = -1 - random_below(3);
+    fork
+      core_reset(8);
+      held_with_reset(1'b1, ADDR_WDATA_LO, random_word() | 32'h1, offset, 0, held);
+    join
+    check_held_answer(offset, held, outcome);
+    first_access_after_core_reset();
+    stream(STREAM_RANDOM, 30);
+    unmute();
+    busy_phase(4);
     stream(STREAM_RANDOM, 60);
   endtask
 
@@ -1655,15 +2075,25 @@
       table_valid[address] = 1'b0;
     end
 
-    // both resets from time zero
+    // both resets from time zero, csr_reset with a write held through them
     rst_core_n = 1'b0;
     rst_csr_n = 1'b0;
     reset_edge = 1;
+    if (test == "csr_reset") begin
+      csr_write = 1'b1;
+      csr_addr = ADDR_WDATA_LO;
+      csr_wdata = 32'h6A09_E667;
+      csr_req = 1'b1;
+      csr_busy = 1'b1;
+    end
     repeat (8) @(negedge clk_csr);
     rst_csr_n = 1'b1;
     rst_core_n = 1'b1;
     csr_reset_window = 1'b0;
     checking = 1'b1;
+    if (test == "csr_reset") begin
+      power_up_request(32'h6A09_E667);
+    end
 
     case (test)
       "sectors": run_sectors();
