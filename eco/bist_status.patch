--- a/designs/rre_top.json
+++ b/designs/rre_top.json
@@ -65,7 +65,8 @@
       "+test=random +seed=2",
       "+test=interleave",
       "+test=reset",
-      "+test=config"
+      "+test=config",
+      "+test=bist_status"
     ]
   },
   "spec": "doc/spec.rst",
--- a/rtl/rre_registers.sv
+++ b/rtl/rre_registers.sv
@@ -86,10 +86,12 @@
         if (32'(address_lane) < LANES) begin
           if (request_address[7:3] == REG_BIST_STATUS[7:3]) begin
             register_known = 1'b1;
-            read_data[15] = lane_bist_busy[address_lane];
-            read_data[14] = lane_bist_done[address_lane];
-            read_data[13] = lane_bist_pass[address_lane];
-            read_data[5:0] = lane_bist_fail[address_lane];
+            read_data[15] = bist_active[address_lane];
+            if (!bist_pending[address_lane]) begin
+              read_data[14] = lane_bist_done[address_lane];
+              read_data[13] = lane_bist_pass[address_lane];
+              read_data[5:0] = lane_bist_fail[address_lane];
+            end
           end
           if (request_address[7:3] == REG_DROP_COUNT[7:3]) begin
             register_known = 1'b1;
@@ -137,8 +139,9 @@
   end
 
   // bist start and running lanes
-  // a lane counts as running from the accepted start until its own busy flag is seen,
-  // because the flag comes back through the lane's register stages
+  // a lane counts as running, and its status reads as a start, from the accepted start
+  // until its own busy flag is seen, because the start can wait behind arms and cancels
+  // on the lane control path and the flag comes back through the lane's register stages
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bist_valid <= 1'b0;
--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -1971,6 +1971,7 @@
       "positions": cycle_limit = 60000;
       "random": cycle_limit = 60000;
       "workload": cycle_limit = 500000;
+      "bist_status": cycle_limit = 80000;
       default: cycle_limit = 40000;
     endcase
     build_tables();
@@ -1988,6 +1989,7 @@
       "interleave": test_interleave();
       "reset": test_reset();
       "config": test_config();
+      "bist_status": test_bist_status();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     final_checks();
--- a/tb/rre_tb_tests.svh
+++ b/tb/rre_tb_tests.svh
@@ -1647,3 +1647,85 @@
     check_bist_time(all_lanes);
     write_register(REG_LANE_ENABLE, all_lanes);
   endtask
+
+  // A bist start for an idle disabled lane, with a rebuild in another lane cancelled in each cycle
+  // from ten before the start to ten after it. The status read that follows the start at the least
+  // spacing must see the start, even when the start waits behind the cancel on the lane control path.
+  task automatic test_bist_status();
+    HostRead read;
+    ExpectedRecord record;
+    int lane;
+    int other_lanes;
+    int tag;
+    string results;
+
+    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
+    lane = 1;
+    other_lanes = ((1 << LANES) - 1) & ~(1 << lane);
+    write_register(REG_T_PROGRAM, 16'hFFFF);
+    write_register(REG_T_ERASE, 16'hFFFF);
+    write_register(REG_WAIT_THRESHOLD, 0);
+    write_register(REG_LANE_ENABLE, other_lanes);
+    set_group(1, 1 << 2, OP_PROGRAM);
+    wait_events();
+    wait_requests();
+
+    // an earlier bist leaves done and pass set
+    write_register(REG_BIST_START, lane);
+    wait_requests();
+    check_bist_time(1 << lane);
+
+    tag = 60;
+    results = "";
+    for (int offset = -10; offset <= 10; offset++) begin
+      read = race_read(tag++, 0, ORIGINAL_MANUAL);
+      read.pages_held = 1;
+      issue(read);
+      wait_decision(read);
+      if (read.decision != DECIDE_REBUILD || read.lane == lane) begin
+        fail($sformatf("offset %0d: %s decided %0d in lane %0d, expected a rebuild outside lane %0d", offset,
+                       read_name(read), read.decision, read.lane, lane));
+        return;
+      end
+      while (read.prq_count < 6)
+        @(negedge clk);
+
+      // rdc and req idle, so that each word is taken in the cycle after it is offered
+      rdc_quiet();
+      while (cycle - last_request_cycle < 8 || !req_ready)
+        @(negedge clk);
+      if (offset < 0) begin
+        send_original(read, RDC_GOOD);
+        wait_cycles(-offset);
+      end
+      write_register(REG_BIST_START, lane);
+      read_register(REG_BIST_STATUS + lane, record);
+      if (offset >= 0) begin
+        wait_cycles(offset);
+        send_original(read, RDC_GOOD);
+      end
+      wait_completion(read);
+      while (!record.seen)
+        @(negedge clk);
+
+      if (read.original_cycle - bist_start_cycle[lane] != offset)
+        fail($sformatf("bench: the original of %s was taken %0d cycles after the BIST start, planned %0d",
+                       read_name(read), read.original_cycle - bist_start_cycle[lane], offset));
+      if (record.accept_cycle - bist_start_cycle[lane] != 6)
+        fail($sformatf("bench: the BIST_STATUS read was taken %0d cycles after the start, expected 6",
+                       record.accept_cycle - bist_start_cycle[lane]));
+      if (!read.cancelled)
+        fail($sformatf("offset %0d: the rebuild of %s was not cancelled", offset, read_name(read)));
+      if (record.observed != 16'h8000)
+        fail($sformatf("offset %0d: BIST_STATUS of lane %0d read %0d cycles after the start returns %04h, expected 8000 (busy, done, pass and fail mask clear)",
+                       offset, lane, record.accept_cycle - bist_start_cycle[lane], record.observed));
+      results = $sformatf("%s %0d:%04h", results, offset, record.observed);
+
+      // the cancelled context absorbs its pages while the bist runs
+      read.pages_held = 0;
+      wait_pages(read);
+      check_bist_time(1 << lane);
+    end
+    $display("bist_status: status read six cycles after each start, by cancel offset:%s", results);
+    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);
+  endtask
