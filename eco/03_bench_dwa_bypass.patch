--- a/tb/tieke_dcg_tb.sv
+++ b/tb/tieke_dcg_tb.sv
@@ -29,14 +29,17 @@
   } stream_t;
 
   typedef struct {
-    bit target;
+    bit target_mute;
+    bit target_dwa_off;
     int req_edge;
     int ack_edge;
     bit acked;
     bit resolved;
     int switch_edge;
-    bit ambiguous;                    // live and muted codes agreed through the window
-  } mute_change_t;
+    bit ambiguous;                    // old and new codes agreed through the window
+    int switch_rp_a;                  // running pointers before the switching group
+    int switch_rp_b;
+  } ctrl_change_t;
 
   typedef struct {
     bit done;
@@ -155,6 +158,7 @@
   int coef_width = 16;
 
   bit mirror_mute = 1'b1;
+  bit mirror_dwa_off = 1'b0;
   logic [31:0] mirror_table_addr = '0;
   logic [31:0] mirror_lo = '0;
   logic [31:0] mirror_hi = '0;
@@ -299,7 +303,8 @@
   int rp_a = 0;
   int rp_b = 0;
   bit model_muted = 1'b1;
-  mute_change_t changes [$];
+  bit model_dwa_off = 1'b0;
+  ctrl_change_t changes [$];
   int change_head = 0;                // oldest change not yet seen at the outputs
   int reset_edge = 1;
   bit reset_applied = 1'b0;
@@ -307,7 +312,8 @@
   longint codes_checked = 0;
   int checked_groups = 0;
 
-  function automatic bit group_matches(input int group_edge, input bit muted, input int running_a, input int running_b,
+  function automatic bit group_matches(input int group_edge, input bit muted, input bit dwa_off,
+                                       input int running_a, input int running_b,
                                        output int next_a, output int next_b, output int bad_lane,
                                        output logic [271:0] expected_code);
     lane_result_t results [LANES];
@@ -332,8 +338,8 @@
       counts_a[lane] = count_of(results[lane].value_a);
       counts_b[lane] = count_of(results[lane].value_b);
     end
-    dwa_step(running_a, counts_a, starts_a, next_a);
-    dwa_step(running_b, counts_b, starts_b, next_b);
+    dwa_step(running_a, counts_a, dwa_off, starts_a, next_a);
+    dwa_step(running_b, counts_b, dwa_off, starts_b, next_b);
     for (int lane = 0; lane < LANES; lane++) begin
       code = lane_code(results[lane], starts_a[lane], starts_b[lane]);
       if (cell_code[272 * lane +: 272] !== code) begin
@@ -349,15 +355,19 @@
   task automatic report_mismatch(input int group_edge, input int lane, input logic [271:0] expected_code);
     logic [271:0] seen;
     seen = cell_code[272 * lane +: 272];
-    $display("group captured at edge %0d, lane %0d, sample (%0d, %0d), muted %0d",
+    $display("group captured at edge %0d, lane %0d, sample (%0d, %0d), muted %0d, DWA_OFF %0d",
              group_edge, lane, $signed(ring_i[group_edge % RING][lane]), $signed(ring_q[group_edge % RING][lane]),
-             model_muted);
+             model_muted, model_dwa_off);
     $display("  expected a: cells %032h lsb %02h phase %0d  b: cells %032h lsb %02h phase %0d",
              expected_code[126:0], expected_code[131:127], expected_code[135:132],
              expected_code[262:136], expected_code[267:263], expected_code[271:268]);
     $display("  seen     a: cells %032h lsb %02h phase %0d  b: cells %032h lsb %02h phase %0d",
              seen[126:0], seen[131:127], seen[135:132], seen[262:136], seen[267:263], seen[271:268]);
     $display("  running pointers a %0d b %0d", rp_a, rp_b);
+    if (change_head < changes.size() && group_edge > changes[change_head].req_edge) begin
+      $display("  CTRL change to mute %0d DWA_OFF %0d pending, the expected code is for the new setting",
+               changes[change_head].target_mute, changes[change_head].target_dwa_off);
+    end
   endtask
 
   // OUTPUT CHECK
@@ -379,26 +389,32 @@
         rp_a = 0;
         rp_b = 0;
         model_muted = 1'b1;
+        model_dwa_off = 1'b0;
         change_head = changes.size();
       end
 
       if (change_head < changes.size() && group_edge > changes[change_head].req_edge) begin
         late = changes[change_head].acked && group_edge > changes[change_head].ack_edge;
-        old_matched = group_matches(group_edge, model_muted, rp_a, rp_b, next_a, next_b, bad_lane, expected_code);
+        old_matched = group_matches(group_edge, model_muted, model_dwa_off, rp_a, rp_b, next_a, next_b, bad_lane,
+                                    expected_code);
         matched = old_matched && !late;
         if (!matched) begin
-          matched = group_matches(group_edge, changes[change_head].target, rp_a, rp_b, next_a, next_b, bad_lane,
-                                  expected_code);
+          matched = group_matches(group_edge, changes[change_head].target_mute, changes[change_head].target_dwa_off,
+                                  rp_a, rp_b, next_a, next_b, bad_lane, expected_code);
           if (matched) begin
-            model_muted = changes[change_head].target;
+            model_muted = changes[change_head].target_mute;
+            model_dwa_off = changes[change_head].target_dwa_off;
             changes[change_head].switch_edge = group_edge;
+            changes[change_head].switch_rp_a = rp_a;
+            changes[change_head].switch_rp_b = rp_b;
             changes[change_head].ambiguous = old_matched;
             changes[change_head].resolved = 1'b1;
             change_head++;
           end
         end
       end else begin
-        matched = group_matches(group_edge, model_muted, rp_a, rp_b, next_a, next_b, bad_lane, expected_code);
+        matched = group_matches(group_edge, model_muted, model_dwa_off, rp_a, rp_b, next_a, next_b, bad_lane,
+                                expected_code);
       end
 
       if (!matched) begin
@@ -530,12 +546,16 @@
 
   task automatic write_register(input logic [3:0] address, input logic [31:0] data);
     access_t result;
+    int index;
+    if (address == ADDR_CTRL) begin
+      request_ctrl(data, index);
+      return;
+    end
     csr_access(1'b1, address, data, result);
     if (result.error) begin
       fail($sformatf("write of 0x%08h to address 0x%0h was refused", data, address));
     end
     case (address)
-      ADDR_CTRL: mirror_mute = data[0];
       ADDR_TABLE_ADDR: mirror_table_addr = {21'b0, data[10:0]};
       ADDR_WDATA_LO: mirror_lo = data;
       ADDR_WDATA_HI: mirror_hi = data;
@@ -568,8 +588,12 @@
     end
   endtask
 
+  function automatic logic [31:0] ctrl_value();
+    return {30'b0, mirror_dwa_off, mirror_mute};
+  endfunction
+
   task automatic check_registers();
-    expect_register(ADDR_CTRL, {31'b0, mirror_mute});
+    expect_register(ADDR_CTRL, ctrl_value());
     expect_register(ADDR_TABLE_ADDR, mirror_table_addr);
     expect_register(ADDR_WDATA_LO, mirror_lo);
     expect_register(ADDR_WDATA_HI, mirror_hi);
@@ -579,7 +603,7 @@
   task automatic read_info();
     logic [31:0] info;
     read_register(ADDR_INFO, info);
-    if (info[31:16] !== 16'hDC60 || info[15:8] !== 8'd15 || info[7:5] !== 3'b0) begin
+    if (info[31:16] !== 16'hDC60 || info[15:8] !== 8'd15 || info[7:5] !== 3'd1) begin
       fail($sformatf("INFO reads 0x%08h", info));
     end
     coef_width = int'(info[4:0]);
@@ -636,60 +660,89 @@
     bin_mask = bin_mask | bin_set;
   endtask
 
-  // MUTE CONTROL
-  // The edge at which the samples change is found by the output check and must lie
-  // between the request and the acknowledge of the write.
-  task automatic request_mute(input bit mute, output int index);
-    access_t result;
-    mute_change_t change;
+  // CONTROL CHANGES
+  // Every CTRL write is queued for the output check, which finds the group where MUTE
+  // and DWA_OFF change. That group must lie between the request and the acknowledge.
+  task automatic push_change(input logic [31:0] data, output int index);
+    ctrl_change_t change;
     @(negedge clk_csr);
-    change.target = mute;
+    change.target_mute = data[0];
+    change.target_dwa_off = data[1];
     change.req_edge = core_edge;
     change.ack_edge = 0;
     change.acked = 1'b0;
     change.resolved = 1'b0;
     change.switch_edge = -1;
     change.ambiguous = 1'b0;
+    change.switch_rp_a = -1;
+    change.switch_rp_b = -1;
     index = changes.size();
     changes.push_back(change);
-    csr_access(1'b1, ADDR_CTRL, {31'b0, mute}, result);
+  endtask
+
+  task automatic request_ctrl(input logic [31:0] data, output int index);
+    access_t result;
+    push_change(data, index);
+    csr_access(1'b1, ADDR_CTRL, data, result);
     if (result.error) begin
-      fail("mute write was refused");
+      fail($sformatf("CTRL write of 0x%08h was refused", data));
     end
     changes[index].ack_edge = result.ack_edge;
     changes[index].acked = 1'b1;
-    mirror_mute = mute;
+    mirror_mute = data[0];
+    mirror_dwa_off = data[1];
   endtask
 
-  task automatic finish_mute(input int index, output int switch_edge, output bit ambiguous);
+  task automatic finish_ctrl(input int index, output int switch_edge, output bit ambiguous);
     repeat (LATENCY + 4) @(negedge clk_core);
     if (!changes[index].resolved) begin
-      fail("the samples did not change between the request and acknowledge of the mute write");
+      fail("the samples did not change between the request and acknowledge of the CTRL write");
     end
     switch_edge = changes[index].switch_edge;
     ambiguous = changes[index].ambiguous;
     if (ambiguous) begin
-      $display("mute %0d by edge %0d, not resolved by the samples", changes[index].target, switch_edge);
+      $display("mute %0d DWA_OFF %0d by edge %0d, not resolved by the samples", changes[index].target_mute,
+               changes[index].target_dwa_off, switch_edge);
     end else begin
-      $display("mute %0d from the sample at edge %0d, request at edge %0d, acknowledge at edge %0d",
-               changes[index].target, switch_edge, changes[index].req_edge, changes[index].ack_edge);
+      $display("mute %0d DWA_OFF %0d from the sample at edge %0d, request at edge %0d, acknowledge at edge %0d",
+               changes[index].target_mute, changes[index].target_dwa_off, switch_edge, changes[index].req_edge,
+               changes[index].ack_edge);
       if (switch_edge <= changes[index].req_edge || switch_edge > changes[index].ack_edge) begin
-        fail($sformatf("mute took effect at edge %0d, outside request %0d to acknowledge %0d",
+        fail($sformatf("CTRL took effect at edge %0d, outside request %0d to acknowledge %0d",
                        switch_edge, changes[index].req_edge, changes[index].ack_edge));
       end
     end
   endtask
 
-  task automatic set_mute(input bit mute);
+  // The directed cases need the switching group itself to tell the old setting from the new.
+  task automatic finish_exact(input int index, output int switch_edge);
+    bit ambiguous;
+    finish_ctrl(index, switch_edge, ambiguous);
+    if (ambiguous) begin
+      fail("the CTRL change was not seen on cell_code");
+    end
+  endtask
+
+  task automatic change_exact(input bit mute, input bit dwa_off, output int index);
+    int switch_edge;
+    request_ctrl({30'b0, dwa_off, mute}, index);
+    finish_exact(index, switch_edge);
+  endtask
+
+  task automatic set_ctrl(input bit mute, input bit dwa_off);
     int index;
     int switch_edge;
     bit ambiguous;
-    if (mute == mirror_mute) begin
-      write_register(ADDR_CTRL, {31'b0, mute});
-      return;
+    bit changed;
+    changed = (mute != mirror_mute) || (dwa_off != mirror_dwa_off);
+    request_ctrl({30'b0, dwa_off, mute}, index);
+    if (changed) begin
+      finish_ctrl(index, switch_edge, ambiguous);
     end
-    request_mute(mute, index);
-    finish_mute(index, switch_edge, ambiguous);
+  endtask
+
+  task automatic set_mute(input bit mute);
+    set_ctrl(mute, mirror_dwa_off);
   endtask
 
   // STATUS.MUTED rises 15 edges after the first forced sample. A read that saw 1 must
@@ -706,14 +759,16 @@
     end
   endtask
 
-  task automatic mute_and_wait(input int first_delay);
+  // The mute write also sets DWA_OFF, so the last live group shows whether both bits
+  // changed on the same sample.
+  task automatic flush_and_wait(input bit dwa_off, input int first_delay);
     access_t result;
     int index;
     int switch_edge;
     bit ambiguous;
     int reads;
-    request_mute(1'b1, index);
-    finish_mute(index, switch_edge, ambiguous);
+    request_ctrl({30'b0, dwa_off, 1'b1}, index);
+    finish_ctrl(index, switch_edge, ambiguous);
     repeat (first_delay) @(negedge clk_core);
     reads = 0;
     do begin
@@ -731,6 +786,10 @@
     end while (result.rdata[0] !== 1'b1);
   endtask
 
+  task automatic mute_and_wait(input int first_delay);
+    flush_and_wait(mirror_dwa_off, first_delay);
+  endtask
+
   task automatic unmute();
     set_mute(1'b0);
     expect_register(ADDR_STATUS, 32'h0);
@@ -743,6 +802,7 @@
     reset_edge = core_edge + 1;
     reset_applied = 1'b0;
     mirror_mute = 1'b1;
+    mirror_dwa_off = 1'b0;
     mirror_table_addr = '0;
     mirror_lo = '0;
     mirror_hi = '0;
@@ -753,6 +813,10 @@
 
   task automatic csr_reset(input int cycles);
     @(negedge clk_csr);
+    csr_reset_now(cycles);
+  endtask
+
+  task automatic csr_reset_now(input int cycles);
     #0.5;
     rst_csr_n = 1'b0;
     csr_req = 1'b0;
@@ -932,7 +996,11 @@
     end
     unmute();
     sweep_step = 0;
-    stream(STREAM_SWEEP, 2 * 128);
+    stream(STREAM_SWEEP, 128);
+    set_ctrl(1'b0, 1'b1);
+    stream(STREAM_SWEEP, 128);
+    set_ctrl(1'b0, 1'b0);
+    stream(STREAM_SWEEP, 32);
   endtask
 
   task automatic run_table();
@@ -975,33 +1043,124 @@
     expect_register(ADDR_TABLE_ADDR, 32'h0000_07FF);
     write_register(ADDR_WDATA_LO, 32'hA5C3_0FF0);
     write_register(ADDR_WDATA_HI, 32'h5A3C_F00F);
+    write_register(ADDR_CTRL, 32'hFFFF_FFFD);
+    expect_register(ADDR_CTRL, 32'h1);
     write_register(ADDR_CTRL, 32'hFFFF_FFFF);
-    mirror_mute = 1'b1;
     check_registers();
     expect_register(ADDR_STATUS, 32'h1);
 
+    // unmute into the bypass, then rotate again
     unmute();
-    stream(STREAM_RANDOM, 300);
+    stream(STREAM_RANDOM, 150);
+    set_ctrl(1'b0, 1'b0);
+    stream(STREAM_RANDOM, 150);
+  endtask
+
+  // DWA_OFF set and cleared in live traffic. rp must be off zero when the bypass starts
+  // and must have moved when it ends, so the first rotated group shows that rp advanced.
+  task automatic bypass_in_traffic(input int cycles);
+    int first;
+    int last;
+    stream_mode = STREAM_RANDOM;
+    change_exact(1'b0, 1'b1, first);
+    if (changes[first].switch_rp_a == 0 || changes[first].switch_rp_b == 0) begin
+      fail("the bypass started with rp at zero");
+    end
+    stream(STREAM_RANDOM, cycles);
+    change_exact(1'b0, 1'b0, last);
+    if (changes[last].switch_rp_a == changes[first].switch_rp_a
+        || changes[last].switch_rp_b == changes[first].switch_rp_b) begin
+      fail("rp did not move through the bypass");
+    end
+    $display("bypass from rp %0d/%0d to rp %0d/%0d", changes[first].switch_rp_a, changes[first].switch_rp_b,
+             changes[last].switch_rp_a, changes[last].switch_rp_b);
   endtask
 
   task automatic run_mute();
+    bit [4:0] off_at_mute;
+    bit [4:0] off_while_muted;
+    bit [4:0] off_at_unmute;
+    int index;
+    off_at_mute = 5'b11001;
+    off_while_muted = 5'b10110;
+    off_at_unmute = 5'b00101;
     start(16'h8420);
     for (int round = 0; round < 5; round++) begin
       stream(STREAM_RANDOM, 20 + random_below(40));
-      mute_and_wait(round * 3);
+      flush_and_wait(off_at_mute[round], round * 3);
       stream_mode = STREAM_RANDOM;
       repeat (random_range(5, 40)) @(negedge clk_core);
-      set_mute(1'b1);
+      set_ctrl(1'b1, off_while_muted[round]);
+      expect_register(ADDR_CTRL, ctrl_value());
       expect_register(ADDR_STATUS, 32'h1);
       if (round == 2) begin
         table_write(8'h35, nominal_table[8'h35] ^ 64'h0000_0010_0000_0020);
       end
-      unmute();
-      expect_register(ADDR_CTRL, 32'h0);
+      change_exact(1'b0, off_at_unmute[round], index);
+      expect_register(ADDR_STATUS, 32'h0);
+      expect_register(ADDR_CTRL, ctrl_value());
     end
+
+    stream(STREAM_RANDOM, 30);
+    bypass_in_traffic(40);
+    stream(STREAM_RANDOM, 20);
+    bypass_in_traffic(3);
     stream(STREAM_RANDOM, 100);
   endtask
 
+  // The first DWA_OFF write lands a few cycles before the end of the flush for delay 0
+  // and moves past it one core cycle per step. The unmute keeps the last value in
+  // force on even steps and changes it on odd ones.
+  task automatic flush_with_dwa_writes(input int delay);
+    access_t result;
+    int index;
+    int first;
+    int second;
+    int unmute_index;
+    int switch_edge;
+    bit ambiguous;
+    request_ctrl({30'b0, mirror_dwa_off, 1'b1}, index);
+    repeat (delay) @(negedge clk_core);
+    request_ctrl({30'b0, !mirror_dwa_off, 1'b1}, first);
+    csr_access(1'b0, ADDR_STATUS, '0, result);
+    request_ctrl({30'b0, !mirror_dwa_off, 1'b1}, second);
+    finish_ctrl(index, switch_edge, ambiguous);
+    if (ambiguous) begin
+      fail("the mute write was not seen on cell_code");
+    end
+    $display("flush ends at edge %0d, DWA_OFF %0d written from edge %0d to %0d, %0d from edge %0d to %0d",
+             switch_edge + LATENCY, changes[first].target_dwa_off, changes[first].req_edge, changes[first].ack_edge,
+             changes[second].target_dwa_off, changes[second].req_edge, changes[second].ack_edge);
+    if (result.error) begin
+      fail("STATUS read was refused");
+    end
+    check_muted_timing(result.rdata[0], result.req_edge, result.ack_edge, switch_edge + LATENCY, "STATUS");
+    expect_register(ADDR_STATUS, 32'h1);
+    expect_register(ADDR_CTRL, ctrl_value());
+    change_exact(1'b0, mirror_dwa_off ^ (delay % 2 == 1), unmute_index);
+  endtask
+
+  // The same sweep with an unmute that also changes DWA_OFF, whose edge the first live
+  // group shows.
+  task automatic flush_with_dwa_unmute(input int delay);
+    int index;
+    int unmute_index;
+    int switch_edge;
+    bit ambiguous;
+    request_ctrl({30'b0, mirror_dwa_off, 1'b1}, index);
+    repeat (delay) @(negedge clk_core);
+    request_ctrl({30'b0, !mirror_dwa_off, 1'b0}, unmute_index);
+    finish_ctrl(index, switch_edge, ambiguous);
+    if (ambiguous) begin
+      fail("the mute write was not seen on cell_code");
+    end
+    finish_exact(unmute_index, switch_edge);
+    $display("flush ends at edge %0d, unmute with DWA_OFF %0d took effect at edge %0d",
+             changes[index].switch_edge + LATENCY, mirror_dwa_off, switch_edge - 1);
+    expect_register(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_CTRL, ctrl_value());
+  endtask
+
   // A faster register clock reaches the flush window, which lasts 16 core cycles and
   // is shorter than two accesses at 4 ns.
   task automatic run_flush();
@@ -1026,19 +1185,19 @@
         write_register(ADDR_WDATA_LO, staged[31:0]);
         write_register(ADDR_WDATA_HI, staged[63:32]);
       end
-      request_mute(1'b1, index);
+      request_ctrl({30'b0, mirror_dwa_off, 1'b1}, index);
 
       if (round % 3 == 2) begin
-        // unmute while the flush runs
-        request_mute(1'b0, second);
-        finish_mute(index, switch_edge, ambiguous);
-        finish_mute(second, switch_edge, ambiguous);
+        // unmute while the flush runs, into the bypass once
+        request_ctrl({30'b0, round == 5, 1'b0}, second);
+        finish_ctrl(index, switch_edge, ambiguous);
+        finish_ctrl(second, switch_edge, ambiguous);
         $display("unmute requested at edge %0d, MUTED due from edge %0d",
                  changes[second].req_edge, changes[index].switch_edge + LATENCY);
         expect_register(ADDR_STATUS, 32'h0);
         repeat (40) @(negedge clk_core);
         expect_register(ADDR_STATUS, 32'h0);
-        expect_register(ADDR_CTRL, 32'h0);
+        expect_register(ADDR_CTRL, ctrl_value());
         continue;
       end
 
@@ -1052,7 +1211,7 @@
         csr_access(1'b0, ADDR_STATUS, '0, result);
         observed.push_back(result);
       end
-      finish_mute(index, switch_edge, ambiguous);
+      finish_ctrl(index, switch_edge, ambiguous);
       foreach (observed[entry]) begin
         if (commit && entry == 0) begin
           if (!ambiguous) begin
@@ -1079,6 +1238,16 @@
       read_register(ADDR_INFO, data);
       unmute();
     end
+
+    // DWA_OFF written during the flush and around the cycle it ends
+    for (int step = 0; step < 16; step++) begin
+      stream(STREAM_RANDOM, 20 + random_below(30));
+      if (step % 2 == 0) begin
+        flush_with_dwa_writes(step / 2);
+      end else begin
+        flush_with_dwa_unmute(step / 2);
+      end
+    end
     stream(STREAM_RANDOM, 100);
   endtask
 
@@ -1114,8 +1283,8 @@
     expect_register(ADDR_STATUS, 32'h0);
     stream(STREAM_RANDOM, 50);
 
-    // muted, the table is unchanged
-    mute_and_wait(0);
+    // muted, the table and DWA_OFF are unchanged
+    flush_and_wait(1'b1, 0);
     check_unknown_addresses();
     expect_register(ADDR_STATUS, 32'h1);
     check_registers();
@@ -1123,6 +1292,8 @@
       check_word(copy, target);
     end
     check_word(6, 8'h0b);
+    write_register(ADDR_CTRL, 32'h1);
+    expect_register(ADDR_CTRL, 32'h1);
     unmute();
     stream(STREAM_RANDOM, 60);
   endtask
@@ -1168,10 +1339,33 @@
     end
   endtask
 
+  // Core reset in cycle `offset` of a CTRL write that sets DWA_OFF while muted. Whether
+  // or not the write took effect, the reset clears the bit.
+  task automatic core_reset_during_ctrl(input int offset);
+    access_t result;
+    fork
+      csr_access(1'b1, ADDR_CTRL, 32'h3, result);
+      begin
+        wait (csr_req === 1'b1);
+        repeat (offset) @(negedge clk_core);
+        core_reset(8);
+      end
+    join
+    if (!result.done) begin
+      fail("CTRL write did not complete across a core reset");
+    end
+    if (offset <= 1 && !result.error) begin
+      fail($sformatf("CTRL write requested %0d core cycles before core reset was not refused", offset));
+    end
+    first_access_after_core_reset();
+  endtask
+
   task automatic run_core_reset();
     access_t result;
     start(16'h0204);
     stream(STREAM_RANDOM, 80);
+    set_ctrl(1'b0, 1'b1);
+    stream(STREAM_RANDOM, 20);
 
     // long reset in mid-traffic, accesses refused inside it
     fork
@@ -1180,7 +1374,7 @@
         repeat (4) @(negedge clk_core);
         csr_access(1'b0, ADDR_CTRL, '0, result);
         if (!result.error) fail("read during core reset was not refused");
-        csr_access(1'b1, ADDR_CTRL, 32'h0, result);
+        csr_access(1'b1, ADDR_CTRL, 32'h2, result);
         if (!result.error) fail("write during core reset was not refused");
         csr_access(1'b1, ADDR_TABLE_ADDR, 32'h55, result);
         if (!result.error) fail("write during core reset was not refused");
@@ -1201,6 +1395,9 @@
     for (int offset = 0; offset < 30; offset += 2) begin
       core_reset_during_access(1'b0, offset, 8'(16 * (offset % 16) + 9));
     end
+    for (int offset = 0; offset < 14; offset++) begin
+      core_reset_during_ctrl(offset);
+    end
     unmute();
     stream(STREAM_RANDOM, 100);
   endtask
@@ -1230,7 +1427,7 @@
         0: csr_access(1'b1, ADDR_WDATA_LO, data, result);
         1: csr_access(1'b1, ADDR_TABLE_ADDR, data, result);
         2: csr_access(1'b1, ADDR_TABLE_WRITE, '0, result);
-        default: csr_access(1'b1, ADDR_CTRL, {31'b0, mirror_mute}, result);
+        default: csr_access(1'b1, ADDR_CTRL, ctrl_value() ^ 32'h2, result);
       endcase
       begin
         wait (csr_req === 1'b1);
@@ -1261,20 +1458,77 @@
           check_word(copy, address);
         end
       end
-      default: ;
+      default: begin
+        // only DWA_OFF differs, and the groups are muted
+        read_register(ADDR_CTRL, data);
+        if (data !== ctrl_value() && data !== (ctrl_value() ^ 32'h2)) begin
+          fail($sformatf("CTRL reads 0x%08h after a dropped write", data));
+        end
+        write_register(ADDR_CTRL, data ^ 32'h2);
+      end
     endcase
-    expect_register(ADDR_CTRL, {31'b0, mirror_mute});
+    expect_register(ADDR_CTRL, ctrl_value());
+  endtask
+
+  // rst_csr_n in clk_csr cycle `offset` of a live CTRL write that sets MUTE and clears
+  // DWA_OFF. Both change on one group or neither does, and CTRL tells which. Offset -1
+  // resets just after the register clock has taken the request, which drops it.
+  task automatic csr_reset_during_ctrl(input int offset);
+    access_t result;
+    logic [31:0] previous;
+    int index;
+    int switch_edge;
+    bit ambiguous;
+    previous = ctrl_value();
+    push_change(32'h1, index);
+    fork
+      csr_access(1'b1, ADDR_CTRL, 32'h1, result);
+      begin
+        wait (csr_req === 1'b1);
+        if (offset < 0) begin
+          @(posedge clk_csr);
+          csr_reset_now(6);
+        end else begin
+          repeat (offset) @(negedge clk_csr);
+          csr_reset(6);
+        end
+      end
+    join
+
+    csr_access(1'b0, ADDR_CTRL, '0, result);
+    if (result.error) begin
+      fail("CTRL read after rst_csr_n was refused");
+    end
+    if (result.rdata === 32'h1) begin
+      changes[index].ack_edge = result.ack_edge;
+      changes[index].acked = 1'b1;
+      mirror_mute = 1'b1;
+      mirror_dwa_off = 1'b0;
+      finish_ctrl(index, switch_edge, ambiguous);
+      $display("CTRL write cut in cycle %0d took effect", offset);
+      set_ctrl(1'b0, previous[1]);
+    end else if (result.rdata === previous) begin
+      if (changes[index].resolved || change_head != index) begin
+        fail("the groups changed, but CTRL kept its value");
+      end
+      changes[index].resolved = 1'b1;
+      change_head++;
+      $display("CTRL write cut in cycle %0d was dropped", offset);
+    end else begin
+      fail($sformatf("CTRL reads 0x%08h after a cut write of 0x00000001 over 0x%08h", result.rdata, previous));
+    end
   endtask
 
   task automatic run_csr_reset();
     start(16'h2010);
     stream(STREAM_RANDOM, 60);
+    set_ctrl(1'b0, 1'b1);
 
     // idle reset in mid-traffic, access in the first cycle after
     write_register(ADDR_TABLE_ADDR, 32'h0000_0321);
     write_register(ADDR_WDATA_HI, 32'hCAFE_F00D);
     csr_reset(10);
-    expect_register(ADDR_CTRL, 32'h0);
+    expect_register(ADDR_CTRL, 32'h2);
     check_registers();
     stream(STREAM_RANDOM, 40);
 
@@ -1282,16 +1536,23 @@
     for (int offset = 0; offset < 12; offset++) begin
       csr_reset_during_access(offset % 2, offset);
     end
+    for (int offset = -1; offset < 12; offset += 2) begin
+      csr_reset_during_ctrl(offset);
+    end
+    stream(STREAM_RANDOM, 20);
+    set_ctrl(1'b0, 1'b0);
 
     // the same while muted, with table writes
-    mute_and_wait(0);
+    flush_and_wait(1'b1, 0);
     for (int offset = 0; offset < 12; offset++) begin
       csr_reset_during_access(offset % 4, offset);
       csr_reset_during_access(2, offset);
     end
     check_registers();
-    unmute();
-    stream(STREAM_RANDOM, 100);
+    set_ctrl(1'b0, 1'b1);
+    stream(STREAM_RANDOM, 60);
+    set_ctrl(1'b0, 1'b0);
+    stream(STREAM_RANDOM, 60);
   endtask
 
   // random traffic and register accesses build up state before each minimum reset
@@ -1299,11 +1560,12 @@
     logic [31:0] data;
     stream_mode = STREAM_RANDOM;
     for (int index = 0; index < accesses; index++) begin
-      case (random_below(5))
+      case (random_below(6))
         0: write_register(ADDR_WDATA_LO, random_word());
         1: write_register(ADDR_WDATA_HI, random_word());
         2: write_register(ADDR_TABLE_ADDR, random_word());
         3: read_register(ADDR_INFO, data);
+        4: write_register(ADDR_CTRL, random_word() & 32'hFFFF_FFFE);
         default: check_registers();
       endcase
     end
@@ -1314,6 +1576,7 @@
     busy_phase(6);
 
     // core reset alone
+    set_ctrl(1'b0, 1'b1);
     repeat (random_below(9)) @(negedge clk_core);
     core_reset(8);
     first_access_after_core_reset();
@@ -1321,14 +1584,23 @@
     unmute();
     busy_phase(6);
 
-    // register-port reset alone
+    // register-port reset alone, live and muted
+    set_ctrl(1'b0, 1'b1);
     repeat (random_below(5)) @(negedge clk_core);
     csr_reset(6);
-    expect_register(ADDR_CTRL, 32'h0);
+    expect_register(ADDR_CTRL, 32'h2);
     check_registers();
     busy_phase(4);
+    flush_and_wait(1'b1, 0);
+    repeat (random_below(5)) @(negedge clk_core);
+    csr_reset(6);
+    expect_register(ADDR_CTRL, 32'h3);
+    check_registers();
+    unmute();
+    busy_phase(4);
 
     // both together
+    set_ctrl(1'b0, 1'b1);
     repeat (random_below(9)) @(negedge clk_core);
     fork
       core_reset(8);
