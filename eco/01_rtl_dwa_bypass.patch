diff -ruN a/rtl/top/dcg_csr_regs.sv b/rtl/top/dcg_csr_regs.sv
--- a/rtl/top/dcg_csr_regs.sv
+++ b/rtl/top/dcg_csr_regs.sv
@@ -17,9 +17,11 @@
 
   // mute control
   input  logic                        mute,
+  input  logic                        dwa_off,
   input  logic                        muted,
   output logic                        ctrl_write,
   output logic                        ctrl_mute,
+  output logic                        ctrl_dwa_off,
 
   // table engine
   output logic [10:0]                 table_addr,
@@ -40,7 +42,8 @@
   localparam logic [3:0] ADDR_TABLE_RDATA_HI = 4'h7;
   localparam logic [3:0] ADDR_INFO = 4'h8;
 
-  localparam logic [31:0] INFO_VALUE = {16'hDC60, 8'(LATENCY), 3'b000, 5'(COEF_WIDTH)};
+  localparam logic [2:0] REVISION = 3'd1;
+  localparam logic [31:0] INFO_VALUE = {16'hDC60, 8'(LATENCY), REVISION, 5'(COEF_WIDTH)};
 
   logic        allowed;
   logic        table_access;
@@ -63,7 +66,7 @@
     case (access_addr)
       ADDR_CTRL: begin
         allowed = 1'b1;
-        read_value = {31'b0, mute};
+        read_value = {30'b0, dwa_off, mute};
       end
       ADDR_STATUS: begin
         allowed = !access_write;
@@ -105,6 +108,7 @@
 
   assign ctrl_write = access & access_write & allowed & (access_addr == ADDR_CTRL);
   assign ctrl_mute = access_wdata[0];
+  assign ctrl_dwa_off = access_wdata[1];
   assign table_start = access & table_access;
   assign table_start_write = access_write;
 
diff -ruN a/rtl/top/dcg_dwa.sv b/rtl/top/dcg_dwa.sv
--- a/rtl/top/dcg_dwa.sv
+++ b/rtl/top/dcg_dwa.sv
@@ -6,6 +6,7 @@
   input  logic                                reset_n,
   input  logic                                scan_enable,
   input  logic                                feeder_run,   // run flag of the edge-0 sample
+  input  logic                                feeder_dwa_off,   // DWA_OFF of the edge-0 sample
   input  logic [LANES-1:0][COUNT_WIDTH-1:0]   count_a,
   input  logic [LANES-1:0][COUNT_WIDTH-1:0]   count_b,
   output logic [LANES-1:0][COUNT_WIDTH-1:0]   start_a,
@@ -14,10 +15,11 @@
 
   localparam int LAST_EDGE = 12;
 
-  logic [LAST_EDGE:1] run_held;   // bit k holds the run flag of the sample after edge k
-  logic               run_clk;
+  logic [LAST_EDGE:1]   run_held;      // bit k holds the run flag of the sample after edge k
+  logic [LAST_EDGE-1:1] dwa_off_held;  // bit k holds DWA_OFF of the sample after edge k
+  logic                 run_clk;
 
-  // RUN FLAGS
+  // RUN AND DWA_OFF FLAGS
   dcg_clock_gate u_run_gate (
     .clk         (clk_core),
     .enable      (feeder_run | (|run_held) | !reset_n),
@@ -25,15 +27,20 @@
     .gated_clk   (run_clk)
   );
 
+  // The edge-0 DWA_OFF flag is taken from the feeder, because after a flush this gate
+  // opens one cycle after the feeder's and would miss the first live group.
   always_ff @(posedge run_clk) begin
     if (!reset_n) begin
       run_held <= '0;
+      dwa_off_held <= '0;
     end else begin
       run_held <= {run_held[LAST_EDGE-1:1], feeder_run};
+      dwa_off_held <= {dwa_off_held[LAST_EDGE-2:1], feeder_dwa_off};
     end
   end
 
   // SLOTS
+  // The start registers are forced by bit 11, the flag of the group that they load.
   dcg_dwa_slot u_slot_a (
     .clk_core       (clk_core),
     .reset_n        (reset_n),
@@ -41,6 +48,7 @@
     .count_enable   (run_held[9] | run_held[10]),
     .prefix_enable  (run_held[10] | run_held[11]),
     .pointer_enable (run_held[11] | run_held[12]),
+    .bypass         (dwa_off_held[11]),
     .lane_count     (count_a),
     .lane_start     (start_a)
   );
@@ -52,6 +60,7 @@
     .count_enable   (run_held[9] | run_held[10]),
     .prefix_enable  (run_held[10] | run_held[11]),
     .pointer_enable (run_held[11] | run_held[12]),
+    .bypass         (dwa_off_held[11]),
     .lane_count     (count_b),
     .lane_start     (start_b)
   );
diff -ruN a/rtl/top/dcg_dwa_slot.sv b/rtl/top/dcg_dwa_slot.sv
--- a/rtl/top/dcg_dwa_slot.sv
+++ b/rtl/top/dcg_dwa_slot.sv
@@ -8,6 +8,7 @@
   input  logic                                count_enable,    // edge 10
   input  logic                                prefix_enable,   // edge 11
   input  logic                                pointer_enable,  // edge 12
+  input  logic                                bypass,          // DWA_OFF of the group at edge 11
   input  logic [LANES-1:0][COUNT_WIDTH-1:0]   lane_count,
   output logic [LANES-1:0][COUNT_WIDTH-1:0]   lane_start
 );
@@ -137,14 +138,16 @@
   end
 
   // EDGE 12, POINTER LOOP
+  // A bypassed group loads zero start pointers but still advances the running pointer,
+  // so rotation resumes from where it would have been.
   always_ff @(posedge pointer_clk) begin
     if (!reset_n) begin
       lane_start <= '0;
       running_pointer <= '0;
     end else begin
-      lane_start[0] <= running_pointer;
+      lane_start[0] <= bypass ? '0 : running_pointer;
       for (int lane = 1; lane < LANES; lane++) begin
-        lane_start[lane] <= add_mod127(running_pointer, prefix_held[lane-1]);
+        lane_start[lane] <= bypass ? '0 : add_mod127(running_pointer, prefix_held[lane-1]);
       end
       running_pointer <= add_mod127(running_pointer, prefix_held[LANES-1]);
     end
diff -ruN a/rtl/top/dcg_feeder.sv b/rtl/top/dcg_feeder.sv
--- a/rtl/top/dcg_feeder.sv
+++ b/rtl/top/dcg_feeder.sv
@@ -1,4 +1,4 @@
-// Port registers of one lane, with the zero forcing of a mute.
+// Port registers of one lane, with the zero forcing of a mute and the sample's DWA_OFF.
 module dcg_feeder
   import dcg_pkg::*;
 (
@@ -7,12 +7,14 @@
   input  logic                    scan_enable,
   input  logic                    mute,
   input  logic                    muted,
+  input  logic                    dwa_off,
   input  logic [SAMPLE_WIDTH-1:0] port_i,
   input  logic [SAMPLE_WIDTH-1:0] port_q,
   output logic [SAMPLE_WIDTH-1:0] sample_i,
   output logic [SAMPLE_WIDTH-1:0] sample_q,
   output logic                    sample_live,
-  output logic                    sample_run
+  output logic                    sample_run,
+  output logic                    sample_dwa_off
 );
 
   logic arriving_run;
@@ -35,11 +37,13 @@
       sample_q <= '0;
       sample_live <= 1'b0;
       sample_run <= 1'b0;
+      sample_dwa_off <= 1'b0;
     end else begin
       sample_i <= mute ? '0 : port_i;
       sample_q <= mute ? '0 : port_q;
       sample_live <= !mute;
       sample_run <= arriving_run;
+      sample_dwa_off <= dwa_off;
     end
   end
 
diff -ruN a/rtl/top/dcg_mute_control.sv b/rtl/top/dcg_mute_control.sv
--- a/rtl/top/dcg_mute_control.sv
+++ b/rtl/top/dcg_mute_control.sv
@@ -1,11 +1,13 @@
-// CTRL.MUTE and the flush counter behind STATUS.MUTED.
+// CTRL.MUTE, CTRL.DWA_OFF and the flush counter behind STATUS.MUTED.
 module dcg_mute_control (
   input  logic clk_core,
   input  logic reset_n,
   input  logic scan_enable,
   input  logic write_strobe,   // accepted write to CTRL
   input  logic write_mute,
+  input  logic write_dwa_off,
   output logic mute,
+  output logic dwa_off,
   output logic muted
 );
 
@@ -31,11 +33,13 @@
   always_ff @(posedge gated_clk) begin
     if (!reset_n) begin
       mute <= 1'b1;
+      dwa_off <= 1'b0;
       muted <= 1'b1;
       flush_count <= '0;
     end else begin
       if (write_strobe) begin
         mute <= write_mute;
+        dwa_off <= write_dwa_off;
       end
 
       if (write_strobe && !write_mute) begin
diff -ruN a/rtl/top/tieke_dcg.sv b/rtl/top/tieke_dcg.sv
--- a/rtl/top/tieke_dcg.sv
+++ b/rtl/top/tieke_dcg.sv
@@ -42,6 +42,9 @@
   logic [LANES-1:0][SAMPLE_WIDTH-1:0]     lane_q;
   logic [LANES-1:0]                       lane_live;
   logic [LANES-1:0]                       lane_run;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [LANES-1:0]                       lane_dwa_off;   // only lane 3 is used
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [LANES-1:0][TABLE_ADDR_WIDTH-1:0] lane_table_addr;
   logic [LANES-1:0]                       lane_table_read;
   logic [LANES-1:0][TABLE_WORD_WIDTH-1:0] lane_coef;
@@ -53,9 +56,11 @@
 
   // CONTROL
   logic mute;
+  logic dwa_off;
   logic muted;
   logic ctrl_write;
   logic ctrl_mute;
+  logic ctrl_dwa_off;
 
   // TABLE ACCESS
   logic [10:0]                            table_addr;
@@ -122,7 +127,9 @@
     .scan_enable  (scan_enable),
     .write_strobe (ctrl_write),
     .write_mute   (ctrl_mute),
+    .write_dwa_off (ctrl_dwa_off),
     .mute         (mute),
+    .dwa_off      (dwa_off),
     .muted        (muted)
   );
 
@@ -133,12 +140,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[0*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[0*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[0]),
     .sample_q    (lane_q[0]),
     .sample_live (lane_live[0]),
-    .sample_run  (lane_run[0])
+    .sample_run  (lane_run[0]),
+    .sample_dwa_off (lane_dwa_off[0])
   );
 
   dcg_feeder u_feeder_1 (
@@ -147,12 +156,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[1]),
     .sample_q    (lane_q[1]),
     .sample_live (lane_live[1]),
-    .sample_run  (lane_run[1])
+    .sample_run  (lane_run[1]),
+    .sample_dwa_off (lane_dwa_off[1])
   );
 
   dcg_feeder u_feeder_2 (
@@ -161,12 +172,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[2]),
     .sample_q    (lane_q[2]),
     .sample_live (lane_live[2]),
-    .sample_run  (lane_run[2])
+    .sample_run  (lane_run[2]),
+    .sample_dwa_off (lane_dwa_off[2])
   );
 
   dcg_feeder u_feeder_3 (
@@ -175,12 +188,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[3]),
     .sample_q    (lane_q[3]),
     .sample_live (lane_live[3]),
-    .sample_run  (lane_run[3])
+    .sample_run  (lane_run[3]),
+    .sample_dwa_off (lane_dwa_off[3])
   );
 
   dcg_feeder u_feeder_4 (
@@ -189,12 +204,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[4*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[4*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[4]),
     .sample_q    (lane_q[4]),
     .sample_live (lane_live[4]),
-    .sample_run  (lane_run[4])
+    .sample_run  (lane_run[4]),
+    .sample_dwa_off (lane_dwa_off[4])
   );
 
   dcg_feeder u_feeder_5 (
@@ -203,12 +220,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[5*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[5*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[5]),
     .sample_q    (lane_q[5]),
     .sample_live (lane_live[5]),
-    .sample_run  (lane_run[5])
+    .sample_run  (lane_run[5]),
+    .sample_dwa_off (lane_dwa_off[5])
   );
 
   dcg_feeder u_feeder_6 (
@@ -217,12 +236,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[6*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[6*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[6]),
     .sample_q    (lane_q[6]),
     .sample_live (lane_live[6]),
-    .sample_run  (lane_run[6])
+    .sample_run  (lane_run[6]),
+    .sample_dwa_off (lane_dwa_off[6])
   );
 
   dcg_feeder u_feeder_7 (
@@ -231,12 +252,14 @@
     .scan_enable (scan_enable),
     .mute        (mute),
     .muted       (muted),
+    .dwa_off     (dwa_off),
     .port_i      (iq_i[7*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .port_q      (iq_q[7*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
     .sample_i    (lane_i[7]),
     .sample_q    (lane_q[7]),
     .sample_live (lane_live[7]),
-    .sample_run  (lane_run[7])
+    .sample_run  (lane_run[7]),
+    .sample_dwa_off (lane_dwa_off[7])
   );
 
   // TABLES
@@ -526,13 +549,14 @@
   assign scan_out[8] = 1'b0;
 
   // DWA POINTERS
-  // Every feeder holds the same run flag. Lane 3 is taken because its feeder is
-  // the nearest to the pointer logic at mid height.
+  // Every feeder holds the same run and DWA_OFF flags. Lane 3 is taken because its
+  // feeder is the nearest to the pointer logic at mid height.
   dcg_dwa u_dwa (
     .clk_core    (clk_core),
     .reset_n     (core_reset_n),
     .scan_enable (scan_enable),
     .feeder_run  (lane_run[3]),
+    .feeder_dwa_off (lane_dwa_off[3]),
     .count_a     (lane_count_a),
     .count_b     (lane_count_b),
     .start_a     (lane_start_a),
@@ -568,9 +592,11 @@
     .response_error    (response_error),
     .response_rdata    (response_rdata),
     .mute              (mute),
+    .dwa_off           (dwa_off),
     .muted             (muted),
     .ctrl_write        (ctrl_write),
     .ctrl_mute         (ctrl_mute),
+    .ctrl_dwa_off      (ctrl_dwa_off),
     .table_addr        (table_addr),
     .staged_word       (staged_word),
     .table_start       (table_start),
