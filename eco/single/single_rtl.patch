diff --git a/rtl/jst.sv b/rtl/jst.sv
index bc948b6..5b8e94a 100644
--- a/rtl/jst.sv
+++ b/rtl/jst.sv
@@ -264,6 +264,9 @@ module jst #(
   logic [25:0] cfg_ms_limit;
   logic [3:0]  cfg_k_rms;
   logic [15:0] cfg_holdoff;
+  logic        cfg_single;
+  logic        cfg_arm;
+  logic        armed;
   logic [31:0] ms_status;
 
   jst_limit #(
@@ -281,6 +284,9 @@ module jst #(
     .cfg_ms_limit    (cfg_ms_limit),
     .cfg_k_rms       (cfg_k_rms),
     .cfg_holdoff     (cfg_holdoff),
+    .cfg_single      (cfg_single),
+    .cfg_arm         (cfg_arm),
+    .armed           (armed),
     .rpj_e5          (rpj_e5),
     .upd_e5          (upd_e5),
     .trig_valid      (trig_valid),
@@ -341,6 +347,9 @@ module jst #(
     .cfg_mu_shift    (cfg_mu_shift),
     .cfg_fcw         (cfg_fcw),
     .cfg_holdoff     (cfg_holdoff),
+    .cfg_single      (cfg_single),
+    .cfg_arm         (cfg_arm),
+    .armed           (armed),
     .tables_valid    (tables_valid),
     .cal_busy        (cal_busy),
     .aligned         (aligned),
diff --git a/rtl/jst_cfg_regs.sv b/rtl/jst_cfg_regs.sv
index ea79a47..6235fcb 100644
--- a/rtl/jst_cfg_regs.sv
+++ b/rtl/jst_cfg_regs.sv
@@ -26,6 +26,9 @@ module jst_cfg_regs #(
   output logic [4:0]                 cfg_mu_shift,
   output logic [NUM_TRACKERS*20-1:0] cfg_fcw,
   output logic [15:0]                cfg_holdoff,
+  output logic                       cfg_single,
+  output logic                       cfg_arm,
+  input  logic                       armed,
   input  logic                       tables_valid,
   input  logic                       cal_busy,
   input  logic                       aligned,
@@ -57,6 +60,11 @@ module jst_cfg_regs #(
   localparam logic [6:0] ADDRESS_ADJUST      = 7'h15;
   localparam logic [6:0] ADDRESS_BUILD       = 7'h16;
 
+  // CONTROL AND STATUS BITS
+  localparam int BIT_SINGLE = 7;
+  localparam int BIT_ARM    = 10;
+  localparam int BIT_ARMED  = 7;
+
   // REQUEST SYNCHRONIZERS
   // These are left out of the core reset so that a request still high from
   // before the reset is seen as high, and is not taken for a new one.
@@ -162,11 +170,13 @@ module jst_cfg_regs #(
       cfg_mu_shift    <= 5'd16;
       cfg_fcw         <= '0;
       cfg_holdoff     <= 16'd0;
+      cfg_single      <= 1'b0;
     end else begin
       case (address)
         ADDRESS_CONTROL: begin
           cfg_trig_enable <= data[0];
           cfg_pj_enable   <= data[1];
+          cfg_single      <= data[BIT_SINGLE];
         end
         ADDRESS_CAL_CONFIG:
           cfg_cal_k <= data[2:0];
@@ -205,6 +215,10 @@ module jst_cfg_regs #(
     end
   end
 
+  // The arm command goes straight to the armed flop in the limit unit, which
+  // takes it in the write's own cycle.
+  assign cfg_arm = write_pending && address == ADDRESS_CONTROL && data[BIT_ARM];
+
   // EVENT COUNTER
   logic [31:0] events;
 
@@ -221,7 +235,10 @@ module jst_cfg_regs #(
   always_comb begin
     read_value = '0;
     case (address)
-      ADDRESS_CONTROL:     read_value = {30'd0, cfg_pj_enable, cfg_trig_enable};
+      ADDRESS_CONTROL: begin
+        read_value = {30'd0, cfg_pj_enable, cfg_trig_enable};
+        read_value[BIT_SINGLE] = cfg_single;
+      end
       ADDRESS_CAL_CONFIG:  read_value = {29'd0, cfg_cal_k};
       ADDRESS_TIE_CONFIG:  read_value = {28'd0, cfg_tie_shift};
       ADDRESS_DDJ_CONFIG:  read_value = {16'd0, cfg_min_count, 4'd0, cfg_s_max};
@@ -230,7 +247,10 @@ module jst_cfg_regs #(
       ADDRESS_RMS_CONFIG:  read_value = {28'd0, cfg_k_rms};
       ADDRESS_PJ_CONFIG:   read_value = {27'd0, cfg_mu_shift};
       ADDRESS_HOLDOFF:     read_value = {16'd0, cfg_holdoff};
-      ADDRESS_STATUS:      read_value = {28'd0, |errors, aligned, cal_busy, tables_valid};
+      ADDRESS_STATUS: begin
+        read_value = {28'd0, |errors, aligned, cal_busy, tables_valid};
+        read_value[BIT_ARMED] = cfg_single && armed;
+      end
       ADDRESS_ERRORS:      read_value = {18'd0, errors};
       ADDRESS_DECAL:       read_value = {decal_ref, decal_data};
       ADDRESS_EVENTS:      read_value = events;
diff --git a/rtl/jst_limit.sv b/rtl/jst_limit.sv
index 3124965..304d34c 100644
--- a/rtl/jst_limit.sv
+++ b/rtl/jst_limit.sv
@@ -14,6 +14,9 @@ module jst_limit #(
   input  logic [25:0]                  cfg_ms_limit,
   input  logic [3:0]                   cfg_k_rms,
   input  logic [15:0]                  cfg_holdoff,
+  input  logic                         cfg_single,
+  input  logic                         cfg_arm,
+  output logic                         armed,
   output logic signed [13:0]           rpj_e5,
   output logic                         upd_e5,
   output logic                         trig_valid,
@@ -137,7 +140,7 @@ module jst_limit #(
   logic [15:0] holdoff_count;   // edges still to suppress
   logic        strobe_allowed;  // next edge may strobe
 
-  assign strobe = trigger_e9 && strobe_allowed;
+  assign strobe = trigger_e9 && strobe_allowed && (!cfg_single || armed);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -152,6 +155,23 @@ module jst_limit #(
     end
   end
 
+  // SINGLE SHOT
+  // A re-arm in the cycle of a disarming strobe wins, so that a write from the
+  // controller is never lost.
+  always_ff @(posedge clk) begin
+    if (rst)
+      armed <= 1'b0;
+    else if (cfg_arm)
+      armed <= 1'b1;
+    else if (cfg_single && strobe)
+      armed <= 1'b0;
+  end
+
+  rearm_wins: assert property (
+    @(posedge clk) disable iff (rst !== 1'b0)
+    cfg_arm && cfg_single && strobe |=> armed
+  );
+
   // OUTPUT REGISTERS (E10)
   // The event is loaded only with a strobe, so the east-edge pins toggle
   // only when there is something to report.
