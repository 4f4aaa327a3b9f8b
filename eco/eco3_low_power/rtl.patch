--- a/rtl/dsc_class.sv
+++ b/rtl/dsc_class.sv
@@ -39,6 +39,7 @@
   output window_t                     win,
   output logic                        wedge_end,
   output logic [8:0]                  end_wedge,
+  input  logic                        update_busy,
   output logic                        busy
 );
 
@@ -68,6 +69,7 @@
 
   logic       start_now;
   logic       open_now;
+  logic       stop_now;
   logic       closing;
   logic [7:0] count_now;
   logic       measured;
@@ -80,6 +82,8 @@
   logic [6:0] pend_index;
   logic [8:0] pend_wedge;
   logic       end_pending;
+  logic       end_busy;
+  logic       stop_held;
   logic       accept;
 
   // classification
@@ -126,7 +130,8 @@
   // measured cycles and window boundaries of the S2 pair
   assign start_now = wedge_start_s2 & run_s2;
   assign open_now = start_now | (wedge_open & run_s2);
-  assign closing = wedge_open & (start_now | ~run_s2);
+  assign stop_now = (wedge_open & ~run_s2) | stop_held;
+  assign closing = (wedge_open & start_now) | (stop_now & ~end_busy);
   assign count_now = start_now ? 8'd0 : win_count;
   assign measured = open_now & tgt_ready_s2 & read_gate_s2 & (count_now < 8'(MAX_WINDOWS));
   assign first = measured & ~(win_active & ~start_now & ~sector_sync_s2);
@@ -186,20 +191,26 @@
   // the sums follow win_last_s3 after a fixed time, and a stale pulse after a reset is ignored
   assign accept = corr_valid & window_pending;
 
+  // a stop's close waits while an earlier wedge end is pending or being written, because a
+  // stop can follow a wedge start by a few cycles and the engines take one end at a time
+  assign end_busy = end_pending | wedge_end | update_busy;
+
   // the wedge end waits until its last window has been classified
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       window_pending <= 1'b0;
       end_pending <= 1'b0;
+      stop_held <= 1'b0;
       wedge_end <= 1'b0;
     end else begin
       window_pending <= last | (window_pending & ~accept);
       end_pending <= closing | (end_pending & window_pending);
+      stop_held <= stop_now & end_busy;
       wedge_end <= end_pending & ~window_pending;
     end
   end
 
-  assign busy = wedge_open | window_pending | end_pending | wedge_end;
+  assign busy = wedge_open | window_pending | end_pending | wedge_end | stop_held;
 
   // classifier rules. the offset run restarts with window 0 of every wedge, which also
   // covers a run start, and run_step is never 0, so an n_offset of 0 acts as 1
--- a/rtl/turda_dsc.sv
+++ b/rtl/turda_dsc.sv
@@ -141,6 +141,7 @@
   logic class_busy;
   logic stats_busy;
   logic dmap_busy;
+  logic update_busy;
   logic scan_busy;
   logic [15:0] drop_count;
 
@@ -151,6 +152,7 @@
   logic clear_req;
   logic run_active;
   logic running;
+  logic running_fabric;
   logic clear_start;
   logic clear_busy;
   logic clear_ack;
@@ -208,8 +210,12 @@
 
   assign scan_out = '0;
   assign scan_busy = class_busy | stats_busy | dmap_busy;
+  assign update_busy = stats_busy | dmap_busy;
   assign lms_clk_en = lms_active | coef_wr;
 
+  // a stopped word clock must not hold RUNNING high
+  assign running_fabric = running & wrst_n;
+
   turda_adc u_adc (
     .clk (adc_clk),
     .en  (adc_en_pin),
@@ -408,6 +414,7 @@
     .win            (win),
     .wedge_end      (wedge_end),
     .end_wedge      (end_wedge),
+    .update_busy    (update_busy),
     .busy           (class_busy)
   );
 
@@ -623,7 +630,7 @@
     .settings      (settings_fab),
     .run_req       (run_req),
     .clear_req     (clear_req),
-    .running_w     (running),
+    .running_w     (running_fabric),
     .clear_ack_w   (clear_ack),
     .adc_en_pin    (adc_en_pin),
     .adc_cfg_pin   (adc_cfg_pin),
