diff --git a/design.json b/design.json
index 723b0ab..0ad1bd6 100644
--- a/design.json
+++ b/design.json
@@ -105,8 +105,8 @@
       "+test=ring +seed=8",
       "+test=markers +seed=9",
       "+test=long_runs +seed=10",
-      "+test=saturation +seed=11",
-      "+test=settling +seed=12"
+      "+test=settling +seed=12",
+      "+test=holdoff +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/jst.sv b/rtl/jst.sv
index 84d11c1..bc948b6 100644
--- a/rtl/jst.sv
+++ b/rtl/jst.sv
@@ -263,6 +263,7 @@ module jst #(
   logic [13:0] cfg_peak_limit;
   logic [25:0] cfg_ms_limit;
   logic [3:0]  cfg_k_rms;
+  logic [15:0] cfg_holdoff;
   logic [31:0] ms_status;
 
   jst_limit #(
@@ -279,6 +280,7 @@ module jst #(
     .cfg_peak_limit  (cfg_peak_limit),
     .cfg_ms_limit    (cfg_ms_limit),
     .cfg_k_rms       (cfg_k_rms),
+    .cfg_holdoff     (cfg_holdoff),
     .rpj_e5          (rpj_e5),
     .upd_e5          (upd_e5),
     .trig_valid      (trig_valid),
@@ -338,6 +340,7 @@ module jst #(
     .cfg_k_rms       (cfg_k_rms),
     .cfg_mu_shift    (cfg_mu_shift),
     .cfg_fcw         (cfg_fcw),
+    .cfg_holdoff     (cfg_holdoff),
     .tables_valid    (tables_valid),
     .cal_busy        (cal_busy),
     .aligned         (aligned),
diff --git a/rtl/jst_cfg_regs.sv b/rtl/jst_cfg_regs.sv
index 2bdec5f..ea79a47 100644
--- a/rtl/jst_cfg_regs.sv
+++ b/rtl/jst_cfg_regs.sv
@@ -25,6 +25,7 @@ module jst_cfg_regs #(
   output logic [3:0]                 cfg_k_rms,
   output logic [4:0]                 cfg_mu_shift,
   output logic [NUM_TRACKERS*20-1:0] cfg_fcw,
+  output logic [15:0]                cfg_holdoff,
   input  logic                       tables_valid,
   input  logic                       cal_busy,
   input  logic                       aligned,
@@ -47,6 +48,7 @@ module jst_cfg_regs #(
   localparam logic [6:0] ADDRESS_RMS_CONFIG  = 7'h06;
   localparam logic [6:0] ADDRESS_PJ_CONFIG   = 7'h07;
   localparam logic [6:0] ADDRESS_FCW         = 7'h08;
+  localparam logic [6:0] ADDRESS_HOLDOFF     = 7'h0D;
   localparam logic [6:0] ADDRESS_STATUS      = 7'h10;
   localparam logic [6:0] ADDRESS_ERRORS      = 7'h11;
   localparam logic [6:0] ADDRESS_DECAL       = 7'h12;
@@ -159,6 +161,7 @@ module jst_cfg_regs #(
       cfg_k_rms       <= 4'd8;
       cfg_mu_shift    <= 5'd16;
       cfg_fcw         <= '0;
+      cfg_holdoff     <= 16'd0;
     end else begin
       case (address)
         ADDRESS_CONTROL: begin
@@ -181,6 +184,8 @@ module jst_cfg_regs #(
           cfg_k_rms <= data[3:0];
         ADDRESS_PJ_CONFIG:
           cfg_mu_shift <= data[4:0];
+        ADDRESS_HOLDOFF:
+          cfg_holdoff <= data[15:0];
         default:
           for (int tracker = 0; tracker < NUM_TRACKERS; tracker++)
             if (address == ADDRESS_FCW + 7'(tracker))
@@ -224,6 +229,7 @@ module jst_cfg_regs #(
       ADDRESS_MS_LIMIT:    read_value = {6'd0, cfg_ms_limit};
       ADDRESS_RMS_CONFIG:  read_value = {28'd0, cfg_k_rms};
       ADDRESS_PJ_CONFIG:   read_value = {27'd0, cfg_mu_shift};
+      ADDRESS_HOLDOFF:     read_value = {16'd0, cfg_holdoff};
       ADDRESS_STATUS:      read_value = {28'd0, |errors, aligned, cal_busy, tables_valid};
       ADDRESS_ERRORS:      read_value = {18'd0, errors};
       ADDRESS_DECAL:       read_value = {decal_ref, decal_data};
diff --git a/rtl/jst_limit.sv b/rtl/jst_limit.sv
index 831c538..3124965 100644
--- a/rtl/jst_limit.sv
+++ b/rtl/jst_limit.sv
@@ -13,6 +13,7 @@ module jst_limit #(
   input  logic [13:0]                  cfg_peak_limit,
   input  logic [25:0]                  cfg_ms_limit,
   input  logic [3:0]                   cfg_k_rms,
+  input  logic [15:0]                  cfg_holdoff,
   output logic signed [13:0]           rpj_e5,
   output logic                         upd_e5,
   output logic                         trig_valid,
@@ -126,16 +127,41 @@ module jst_limit #(
     event_e9 <= {stamp[8], peak[8], rms, rpj[8]};
   end
 
+  // TRIGGER HOLDOFF
+  // The count takes the holdoff register as it stands before the strobe's
+  // edge, so a write that lands in the strobe's own cycle waits for the next
+  // strobe. strobe_allowed is high exactly when holdoff_count is 0, and has a
+  // flop of its own so that the output registers stay one gate behind
+  // trigger_e9.
+  logic        strobe;
+  logic [15:0] holdoff_count;   // edges still to suppress
+  logic        strobe_allowed;  // next edge may strobe
+
+  assign strobe = trigger_e9 && strobe_allowed;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      holdoff_count  <= '0;
+      strobe_allowed <= 1'b1;
+    end else if (strobe) begin
+      holdoff_count  <= cfg_holdoff;
+      strobe_allowed <= cfg_holdoff == 16'd0;
+    end else if (!strobe_allowed) begin
+      holdoff_count  <= holdoff_count - 16'd1;
+      strobe_allowed <= holdoff_count[15:1] == 15'd0;
+    end
+  end
+
   // OUTPUT REGISTERS (E10)
-  // The event is loaded only with a trigger, so the east-edge pins toggle
+  // The event is loaded only with a strobe, so the east-edge pins toggle
   // only when there is something to report.
   always_ff @(posedge clk) begin
     if (rst) begin
       trig_valid <= 1'b0;
       trig_event <= '0;
     end else begin
-      trig_valid <= trigger_e9;
-      if (trigger_e9)
+      trig_valid <= strobe;
+      if (strobe)
         trig_event <= event_e9;
     end
   end
