deliberate test bug: BIST_STATUS of a lane answers from the lane's own flags while its start is pending, as the frozen RTL does, so the bench's bist_status run must fail

--- a/build/eco_src/rtl/rre_registers.sv
+++ b/build/eco_src/rtl/rre_registers.sv
@@ -86,12 +86,10 @@
         if (32'(address_lane) < LANES) begin
           if (request_address[7:3] == REG_BIST_STATUS[7:3]) begin
             register_known = 1'b1;
-            read_data[15] = bist_active[address_lane];
-            if (!bist_pending[address_lane]) begin
-              read_data[14] = lane_bist_done[address_lane];
-              read_data[13] = lane_bist_pass[address_lane];
-              read_data[5:0] = lane_bist_fail[address_lane];
-            end
+            read_data[15] = lane_bist_busy[address_lane];
+            read_data[14] = lane_bist_done[address_lane];
+            read_data[13] = lane_bist_pass[address_lane];
+            read_data[5:0] = lane_bist_fail[address_lane];
           end
           if (request_address[7:3] == REG_DROP_COUNT[7:3]) begin
             register_known = 1'b1;
@@ -139,9 +137,8 @@
   end
 
   // bist start and running lanes
-  // a lane counts as running, and its status reads as a start, from the accepted start
-  // until its own busy flag is seen, because the start can wait behind arms and cancels
-  // on the lane control path and the flag comes back through the lane's register stages
+  // a lane counts as running from the accepted start until its own busy flag is seen,
+  // because the flag comes back through the lane's register stages
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bist_valid <= 1'b0;
