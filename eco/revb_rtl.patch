diff --git a/rtl/vtl_core.sv b/rtl/vtl_core.sv
index 0e9b854..550c6bc 100644
--- a/rtl/vtl_core.sv
+++ b/rtl/vtl_core.sv
@@ -456,6 +456,7 @@ module vtl_core
   logic [7:0] cov_filt_addr;
   logic [31:0] cov_filt_wdata;
   logic filt_busy;
+  logic filt_half_dropped;
   logic [31:0] filt_cycles;
   logic [11:0] lane_skip;
   logic [15:0] filt_epoch;
@@ -501,6 +502,7 @@ module vtl_core
     .xfer_done      (seq_xfer_done),
     .xfer_dropped   (seq_xfer_dropped),
     .busy           (filt_busy),
+    .half_dropped   (filt_half_dropped),
     .filter_cycles  (filt_cycles),
     .lane_skip      (lane_skip),
     .last_epoch     (filt_epoch),
@@ -612,6 +614,7 @@ module vtl_core
     .lane_reset_active (lane_reset_active),
     .filt_reset_active (filt_reset_active),
     .filt_busy         (filt_busy),
+    .filt_half_dropped (filt_half_dropped),
     .filt_epoch        (filt_epoch),
     .meas_pub_half     (meas_pub_half),
     .meas_pub_valid    (meas_pub_valid),
diff --git a/rtl/vtl_host_bridge.sv b/rtl/vtl_host_bridge.sv
index a22faeb..f2a39a2 100644
--- a/rtl/vtl_host_bridge.sv
+++ b/rtl/vtl_host_bridge.sv
@@ -27,6 +27,7 @@ module vtl_host_bridge
   input  logic              lane_reset_active,
   input  logic              filt_reset_active,
   input  logic              filt_busy,
+  input  logic              filt_half_dropped,
   input  logic [15:0]       filt_epoch,
   input  logic              meas_pub_half,
   input  logic              meas_pub_valid,
@@ -160,7 +161,7 @@ module vtl_host_bridge
     case (access_addr)
       REG_ID: reg_rdata = CHIP_ID;
       REG_CTRL: reg_rdata = {27'd0, ctrl_irq_en, ctrl_pps_en, ctrl_filt_rst, ctrl_lane_rst, ctrl_filt_run};
-      REG_STATUS: reg_rdata = {filt_epoch, 10'd0, rate_waiting, mbist_fail, mbist_done, filt_busy, filt_reset_active, lane_reset_active};
+      REG_STATUS: reg_rdata = {filt_epoch, 9'd0, filt_half_dropped, rate_waiting, mbist_fail, mbist_done, filt_busy, filt_reset_active, lane_reset_active};
       REG_LANE_EN: reg_rdata = {20'd0, lane_en};
       REG_LANE_BAND: reg_rdata = {20'd0, lane_band};
       REG_MEAS_PUB: reg_rdata = {meas_pub_epoch, 14'd0, meas_pub_valid, meas_pub_half};
diff --git a/rtl/vtl_pkg.sv b/rtl/vtl_pkg.sv
index 165fb45..fc0a102 100644
--- a/rtl/vtl_pkg.sv
+++ b/rtl/vtl_pkg.sv
@@ -32,6 +32,6 @@ package vtl_pkg;
   localparam logic [9:0] REG_HOST_CODE_RATE = 10'h010;
   localparam logic [9:0] REG_HOST_CARR_RATE = 10'h011;
   localparam logic [9:0] REG_HOST_RATE_GO = 10'h012;
-  localparam logic [31:0] CHIP_ID = 32'h564C5401;
+  localparam logic [31:0] CHIP_ID = 32'h564C5402;
 
 endpackage
diff --git a/rtl/vtl_sequencer.sv b/rtl/vtl_sequencer.sv
index e78fa9b..749b1a8 100644
--- a/rtl/vtl_sequencer.sv
+++ b/rtl/vtl_sequencer.sv
@@ -45,6 +45,7 @@ module vtl_sequencer #(
 
   // Status for the host bridge
   output logic        busy,
+  output logic        half_dropped,
   output logic [31:0] filter_cycles,
   output logic [11:0] lane_skip,
   output logic [15:0] last_epoch,
@@ -415,6 +416,15 @@ module vtl_sequencer #(
     end
   end
 
+  // Flag a half ready that arrives during a running cycle
+  always_ff @(posedge clk_core or negedge rst_filt_n) begin
+    if (!rst_filt_n) begin
+      half_dropped <= 1'b0;
+    end else if ((toggle_sync ^ toggle_seen) & busy & filt_run & ~mbist_active) begin
+      half_dropped <= 1'b1;
+    end
+  end
+
   // Datapath clock, stopped while the engine waits in WAITH with no event
   logic datapath_enable;
 
