diff -ruN a/tb/fourstate_tb.sv b/tb/fourstate_tb.sv
--- a/tb/fourstate_tb.sv
+++ b/tb/fourstate_tb.sv
@@ -65,9 +65,11 @@
     end
   end
 
+  // Each signal is tested on its own, because Icarus 13 can return 1 from $isunknown of a
+  // concatenation or a one-bit expression whose bits are all known.
   always @(negedge clk_csr) begin
     if (watching) begin
-      if ($isunknown({csr_ack, csr_error}) || (csr_ack === 1'b1 && $isunknown(csr_rdata))) begin
+      if ($isunknown(csr_ack) || $isunknown(csr_error) || (csr_ack === 1'b1 && $isunknown(csr_rdata))) begin
         errors++;
         if (errors < 5) begin
           $display("%0.3f ns: csr_ack %b csr_error %b csr_rdata %h", $realtime, csr_ack, csr_error, csr_rdata);
@@ -102,6 +104,56 @@
     end
   endtask
 
+  // An initiator that is not reset with the port holds csr_req until it sees csr_ack.
+  // Cycles with rst_csr_n asserted do not count towards the timeout.
+  task automatic held_access(input bit write, input logic [3:0] address, input logic [31:0] data,
+                             input logic error_expected);
+    int cycles;
+    @(negedge clk_csr);
+    csr_write = write;
+    csr_addr = address;
+    csr_wdata = data;
+    csr_req = 1'b1;
+    cycles = 0;
+    while (csr_ack !== 1'b1 && cycles < 40) begin
+      @(negedge clk_csr);
+      if (rst_csr_n) begin
+        cycles++;
+      end
+    end
+    if (cycles >= 40 || csr_error !== error_expected) begin
+      errors++;
+      $display("%0.3f ns: held access to 0x%0h ended with ack %b error %b", $realtime, address, csr_ack, csr_error);
+    end
+    csr_req = 1'b0;
+    cycles = 0;
+    while (csr_ack !== 1'b0 && cycles < 40) begin
+      @(negedge clk_csr);
+      cycles++;
+    end
+    if (cycles >= 40) begin
+      errors++;
+      $display("%0.3f ns: csr_ack stayed high after a held access", $realtime);
+    end
+  endtask
+
+  task automatic csr_reset_pulse();
+    #0.5;
+    rst_csr_n = 1'b0;
+    repeat (6) @(negedge clk_csr);
+    #0.5;
+    rst_csr_n = 1'b1;
+  endtask
+
+  task automatic expect_read(input logic [3:0] address, input logic [31:0] expected);
+    logic [31:0] data;
+    access(1'b0, address, 32'h0, data);
+    if (data !== expected) begin
+      errors++;
+      $display("%0.3f ns: address 0x%0h reads %h, expected %h", $realtime, address, data, expected);
+    end
+  endtask
+
   task automatic table_write(input logic [7:0] address, input logic [63:0] word);
     logic [31:0] unused;
     access(1'b1, 4'h2, {24'b0, address}, unused);
@@ -141,6 +193,25 @@
     repeat (40) @(negedge clk_core);
     access(1'b0, 4'h1, 32'h0, data);
 
+    // rst_csr_n with csr_req held high through it, then with csr_req low
+    // The reset falls just after csr_req rises, before the core half can take the
+    // request, so the held write is refused and TABLE_WDATA_LO keeps the last staged word.
+    fork
+      held_access(1'b1, 4'h3, 32'hA5A5_5A5A, 1'b1);
+      begin
+        wait (csr_req === 1'b1);
+        csr_reset_pulse();
+      end
+    join
+    expect_read(4'h3, 32'h0000_2000);
+    access(1'b1, 4'h3, 32'h0F0F_F0F0, data);
+    expect_read(4'h3, 32'h0F0F_F0F0);
+    @(negedge clk_csr);
+    csr_reset_pulse();
+    access(1'b1, 4'h4, 32'h1234_5678, data);
+    expect_read(4'h4, 32'h1234_5678);
+    expect_read(4'h1, 32'h0000_0001);
+
     if (live_cycles < 100) begin
       errors++;
       $display("only %0d cycles showed live codes", live_cycles);
