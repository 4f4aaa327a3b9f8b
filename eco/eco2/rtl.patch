--- a/rtl/dsc_class.sv
+++ b/rtl/dsc_class.sv
@@ -91,6 +91,10 @@
   logic [3:0] run_step;
   logic [3:0] run_next;
   logic [1:0] code;
+  // count base of the last accepted window, kept for a rule-1 window away from window 0
+  logic [3:0] kept_run;
+  logic       kept_select;
+  logic [3:0] run_count;
 
   always_ff @(posedge clk) begin
     wedge_num_s1 <= wedge_num_s0;
@@ -204,10 +208,14 @@
   // classifier rules. the offset run restarts with window 0 of every wedge, which also
   // covers a run start, and run_step is never 0, so an n_offset of 0 acts as 1
   // a media defect reaches both readers, so the energy of either track can carry rule 1
+  // Rule 1 leaves the run count as it was. offset_run still clears there and is reloaded
+  // from kept_run in the cycles after, so the select stays off the rule-1 term.
   assign cross_hit = $signed({s_ma[CORR_X_W-1], s_ma}) >= $signed({1'b0, t_cross});
   assign main_hit = ({1'b0, s_mm} >= t_main) | ({1'b0, s_aa} >= t_main);
   assign adj_hit = {1'b0, s_aa} >= t_adj;
-  assign run_base = (pend_index == 7'd0) ? 4'd0 : offset_run;
+  assign kept_select = (win.code == 2'b01) & (win.index != 7'd0);
+  assign run_count = kept_select ? kept_run : offset_run;
+  assign run_base = (pend_index == 7'd0) ? 4'd0 : run_count;
   assign run_step = (run_base == 4'd15) ? 4'd15 : run_base + 4'd1;
 
   always_comb begin
@@ -229,9 +237,14 @@
       offset_run <= '0;
     end else begin
       win_valid <= accept;
-      if (accept) begin
-        offset_run <= run_next;
-      end
+      offset_run <= accept ? run_next : run_count;
+    end
+  end
+
+  // no reset, since the first window after a reset is window 0, whose base is 0
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      kept_run <= run_count;
     end
   end
 
--- a/rtl/dsc_pkg.sv
+++ b/rtl/dsc_pkg.sv
@@ -23,7 +23,7 @@
   localparam int CORR_SQ_W = 23;
   localparam int CORR_X_W = 24;
 
-  localparam logic [31:0] ID_VALUE = 32'h0D5C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0D5C_0101;
 
   // word-access request kinds
   typedef enum logic [1:0] {
