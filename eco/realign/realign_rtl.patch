diff --git a/rtl/jst_ingress.sv b/rtl/jst_ingress.sv
index 00bbe20..b4037b6 100644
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
 
@@ -229,7 +232,7 @@ module jst_ingress
         START:
           if (lane_reset_seen || wait_expired)
             state <= SEARCH;
-          else if (wait_count == 6'(START_CYCLES - 1))
+          else if (wait_count == 6'(START_CYCLES - 1) || (phase == 2'd3 && &fill_settled))
             state <= MERGE;
         default:
           if (lane_reset_seen || turn_error)
@@ -250,8 +253,11 @@ module jst_ingress
   end
 
   // One counter bounds the wait for markers and times the start. The merge
-  // begins four rounds after the last marker is seen, so that the smallest
-  // fill starts inside the drop and repeat window.
+  // begins at the end of the first settling round in which every lane's fill
+  // has reached the middle of the drop and repeat window, and at the latest
+  // four rounds after the last marker is seen, so that the smallest fill
+  // starts inside the window. Markers that were already waiting with such a
+  // fill settle for one round.
   always_ff @(posedge clk) begin
     if (rst)
       wait_count <= '0;
