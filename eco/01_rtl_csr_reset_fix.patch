diff -ruN a/rtl/top/dcg_bridge_core.sv b/rtl/top/dcg_bridge_core.sv
--- a/rtl/top/dcg_bridge_core.sv
+++ b/rtl/top/dcg_bridge_core.sv
@@ -70,9 +70,12 @@
     .gated_clk   (command_clk)
   );
 
+  // The answer gate stays closed in the port's reset, so the answer is kept: the port half
+  // can still take it during its own reset synchronizer's delay, after this half has
+  // dropped the level, and must then read the answer's data and error flag.
   dcg_clock_gate u_answer_gate (
     .clk         (clk_core),
-    .enable      (finish | !reset_n),
+    .enable      (finish),
     .test_enable (scan_enable),
     .gated_clk   (answer_clk)
   );
diff -ruN a/rtl/top/dcg_bridge_csr.sv b/rtl/top/dcg_bridge_csr.sv
--- a/rtl/top/dcg_bridge_csr.sv
+++ b/rtl/top/dcg_bridge_csr.sv
@@ -32,8 +32,30 @@
 
   state_t state;
   logic   acknowledge_seen;
-  logic   accept;
+  logic   idle;
+  logic   waiting;
+  logic   done;
+  logic   take;
+  logic   refuse;
+  logic   answered;
   logic   finish;
+  logic   answer_error;
+
+  // REQUEST SEEN LOW
+  // seen_low is "csr_req seen low since this reset began". It is cleared at the first
+  // clk_csr edge of a reset, the first at which reset_n is low, and set by every later
+  // edge with csr_req low, the edges during the reset and the two of the reset
+  // synchronizer's delay included. It has no other reset term, so that a request
+  // raised during those edges is still performed. reset_held is reset_n's inverse one
+  // edge late, and marks the first edge of a reset. Both are spare flip-flops of the
+  // register-port island, each with its reset AND rewired: the AND of reset_n and a
+  // tied input feeds reset_held's D with !reset_n, and seen_low's D with the two terms
+  // below. Their clock gate is open in reset, until reset_held has followed reset_n,
+  // and while seen_low is clear.
+  logic   seen_low;
+  logic   reset_held;
+  logic   first_edge;
+  logic   flag_clk;
 
   logic control_clk;
   logic command_clk;
@@ -46,8 +68,14 @@
     .sync_out (acknowledge_seen)
   );
 
-  assign accept = (state == IDLE) & csr_req;
-  assign finish = (state == WAIT) & acknowledge_seen;
+  // A request in IDLE is taken into the held request either way; it goes on to the
+  // core half only with seen_low set. With seen_low clear it was held high through the
+  // reset, and it is answered at once with csr_error and no effect (refuse).
+  assign take = (state == IDLE) & csr_req;
+  assign refuse = take & !seen_low;
+  assign answered = (state == WAIT) & acknowledge_seen;
+  assign finish = answered | refuse;
+  assign first_edge = !reset_n & !reset_held;
 
   // CLOCK GATES
   dcg_clock_gate u_control_gate (
@@ -59,26 +87,37 @@
 
   dcg_clock_gate u_command_gate (
     .clk         (clk_csr),
-    .enable      (accept | !reset_n),
+    .enable      (take | !reset_n),
     .test_enable (scan_enable),
     .gated_clk   (command_clk)
   );
 
   dcg_clock_gate u_answer_gate (
     .clk         (clk_csr),
-    .enable      (finish | !reset_n),
+    .enable      (answered | !reset_n),
     .test_enable (scan_enable),
     .gated_clk   (answer_clk)
   );
 
+  dcg_clock_gate u_flag_gate (
+    .clk         (clk_csr),
+    .enable      (!reset_n | reset_held | !seen_low),
+    .test_enable (scan_enable),
+    .gated_clk   (flag_clk)
+  );
+
+  always_ff @(posedge flag_clk) begin
+    reset_held <= !reset_n;
+    seen_low <= !first_edge & (seen_low | !csr_req);
+  end
+
   // HANDSHAKE
   // After reset the half waits in SETTLE until the core half is seen idle, so a
-  // request that was pending across the reset cannot be answered twice.
+  // request that was pending across the reset cannot be answered twice. A request
+  // seen in IDLE with seen_low clear goes to DONE at once (refuse).
   always_ff @(posedge control_clk) begin
     if (!reset_n) begin
       state <= SETTLE;
-      request_level <= 1'b0;
-      csr_ack <= 1'b0;
     end else begin
       case (state)
         SETTLE: begin
@@ -87,21 +126,19 @@
           end
         end
         IDLE: begin
-          if (csr_req) begin
-            request_level <= 1'b1;
+          if (csr_req && seen_low) begin
             state <= WAIT;
+          end else if (csr_req) begin
+            state <= DONE;
           end
         end
         WAIT: begin
           if (acknowledge_seen) begin
-            request_level <= 1'b0;
-            csr_ack <= 1'b1;
             state <= DONE;
           end
         end
         DONE: begin
           if (!csr_req && !acknowledge_seen) begin
-            csr_ack <= 1'b0;
             state <= IDLE;
           end
         end
@@ -109,6 +146,26 @@
     end
   end
 
+  // LEVEL AND ACKNOWLEDGE
+  // The request level rises with the move to WAIT and falls once the acknowledge is
+  // seen; csr_ack rises on finish and falls in DONE. Both are written as the gates of
+  // the 1.3 layout compute them, with the refusal added, so that their next states
+  // also match that logic in state codes that never occur.
+  assign idle = (state == IDLE);
+  assign waiting = (state == WAIT);
+  assign done = (state == DONE);
+
+  always_ff @(posedge control_clk) begin
+    if (!reset_n) begin
+      request_level <= 1'b0;
+      csr_ack <= 1'b0;
+    end else begin
+      request_level <= (request_level & ((idle & !csr_req) | !acknowledge_seen))
+                     | (((idle & csr_req & seen_low) | request_level) & !waiting);
+      csr_ack <= (csr_ack | finish) & (!done | (csr_ack & (waiting | csr_req | acknowledge_seen)));
+    end
+  end
+
   // HELD REQUEST
   always_ff @(posedge command_clk) begin
     if (!reset_n) begin
@@ -124,15 +181,19 @@
 
   // ANSWER
   // The core half holds its answer while its acknowledge level is high, so the
-  // answer is taken on the first cycle that the synchronized level is seen.
+  // answer is taken on the first cycle that the synchronized level is seen. A refused
+  // request loads nothing: csr_rdata is still 0 from the reset, since nothing has been
+  // answered since, and csr_error is high while its acknowledge is.
   always_ff @(posedge answer_clk) begin
     if (!reset_n) begin
-      csr_error <= 1'b0;
+      answer_error <= 1'b0;
       csr_rdata <= '0;
     end else begin
-      csr_error <= acknowledge_error;
+      answer_error <= acknowledge_error;
       csr_rdata <= acknowledge_rdata;
     end
   end
 
+  assign csr_error = answer_error | (csr_ack & !seen_low);
+
 endmodule
diff -ruN a/rtl/top/dcg_csr_regs.sv b/rtl/top/dcg_csr_regs.sv
--- a/rtl/top/dcg_csr_regs.sv
+++ b/rtl/top/dcg_csr_regs.sv
@@ -42,7 +42,7 @@
   localparam logic [3:0] ADDR_TABLE_RDATA_HI = 4'h7;
   localparam logic [3:0] ADDR_INFO = 4'h8;
 
-  localparam logic [2:0] REVISION = 3'd1;
+  localparam logic [2:0] REVISION = 3'd2;
   localparam logic [31:0] INFO_VALUE = {16'hDC60, 8'(LATENCY), REVISION, 5'(COEF_WIDTH)};
 
   logic        allowed;
