diff --git a/rtl/jst_ingress.sv b/rtl/jst_ingress.sv
index 00bbe20..42fdb6f 100644
--- a/rtl/jst_ingress.sv
+++ b/rtl/jst_ingress.sv
@@ -27,6 +27,7 @@ module jst_ingress
 );
 
   localparam int FILL_WAIT_LIMIT = 28;   // words, as the core sees the fill
+  localparam int FILL_SETTLED    = (FILL_DROP_ABOVE + FILL_REPEAT_BELOW) / 2;   // 6, mid-window
 
   typedef enum logic [1:0] {
     SEARCH,
@@ -128,6 +129,7 @@ module jst_ingress
   logic [3:0] fill_high;
   logic [3:0] fill_low;
   logic [3:0] fill_limit;
+  logic [3:0] fill_settled;
 
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
@@ -137,6 +139,7 @@ module jst_ingress
       fill_high[lane]    = fill[lane] > 6'(FILL_DROP_ABOVE);
       fill_low[lane]     = fill[lane] < 6'(FILL_REPEAT_BELOW);
       fill_limit[lane]   = fill[lane] >= 6'(FILL_WAIT_LIMIT);
+      fill_settled[lane] = fill[lane] >= 6'(FILL_SETTLED);
     end
   end
 
@@ -158,6 +161,14 @@ module jst_ingress
   assign wait_full    = (state == SEARCH || state == START) && |(head_marker & fill_limit);
   assign wait_expired = wait_timeout || wait_full;
 
+  // Markers already waiting, every fill inside the window: the search cycle
+  // that sees all four is the first turn of the marker round and takes lane
+  // 0's marker, no later than the merge would have taken it, so that a
+  // realignment leaves every fill where the merge would have left it.
+  logic waiting_start;
+
+  assign waiting_start = state == SEARCH && all_markers && !(|fill_low) && !lane_reset_seen && !wait_expired;
+
   // ROUND KIND
   logic       marker_round;
   logic       idle_round;
@@ -208,6 +219,8 @@ module jst_ingress
       pop_count[lane] = 2'd0;
       if (head_valid[lane] && ((state == SEARCH && !head_marker[lane]) || wait_expired))
         pop_count[lane] = 2'd1;
+      if (waiting_start && lane == 0)
+        pop_count[lane] = 2'd1;
       if (turn_check && phase == 2'(lane)) begin
         if (turn_taken && drop_round)
           pop_count[lane] = 2'd2;
@@ -224,12 +237,14 @@ module jst_ingress
     end else begin
       case (state)
         SEARCH:
-          if (all_markers && !lane_reset_seen && !wait_expired)
+          if (waiting_start)
+            state <= MERGE;
+          else if (all_markers && !lane_reset_seen && !wait_expired)
             state <= START;
         START:
           if (lane_reset_seen || wait_expired)
             state <= SEARCH;
-          else if (wait_count == 6'(START_CYCLES - 1))
+          else if (wait_count == 6'(START_CYCLES - 1) || (phase == 2'd3 && &fill_settled))
             state <= MERGE;
         default:
           if (lane_reset_seen || turn_error)
@@ -243,15 +258,20 @@ module jst_ingress
   always_ff @(posedge clk) begin
     if (rst)
       phase <= '0;
+    else if (waiting_start)
+      phase <= 2'd1;
     else if (state == SEARCH && all_markers)
       phase <= '0;
     else
       phase <= phase + 2'd1;
   end
 
-  // One counter bounds the wait for markers and times the start. The merge
-  // begins four rounds after the last marker is seen, so that the smallest
-  // fill starts inside the drop and repeat window.
+  // One counter bounds the wait for markers and times the start. Unless the
+  // markers were already waiting (waiting_start), the merge begins at the end
+  // of the first settling round in which every lane's fill has reached the
+  // middle of the drop and repeat window, and at the latest four rounds after
+  // the last marker is seen, so that the smallest fill starts inside the
+  // window.
   always_ff @(posedge clk) begin
     if (rst)
       wait_count <= '0;
@@ -268,7 +288,7 @@ module jst_ingress
       first_round <= 1'b0;
       drop_mode   <= 1'b0;
       wait_mode   <= 1'b0;
-    end else if (state == START) begin
+    end else if (state == START || waiting_start) begin
       word_index  <= '0;
       first_round <= 1'b1;
       drop_mode   <= 1'b0;
