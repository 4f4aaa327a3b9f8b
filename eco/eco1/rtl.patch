--- a/rtl/dsc_class.sv
+++ b/rtl/dsc_class.sv
@@ -178,8 +178,9 @@
 
   // classifier rules. the offset run restarts with window 0 of every wedge, which also
   // covers a run start, and run_step is never 0, so an n_offset of 0 acts as 1
+  // a media defect reaches both readers, so the energy of either track can carry rule 1
   assign cross_hit = $signed({s_ma[CORR_X_W-1], s_ma}) >= $signed({1'b0, t_cross});
-  assign main_hit = {1'b0, s_mm} >= t_main;
+  assign main_hit = ({1'b0, s_mm} >= t_main) | ({1'b0, s_aa} >= t_main);
   assign adj_hit = {1'b0, s_aa} >= t_adj;
   assign run_base = (pend_index == 7'd0) ? 4'd0 : offset_run;
   assign run_step = (run_base == 4'd15) ? 4'd15 : run_base + 4'd1;
