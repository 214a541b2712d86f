# ----------------------------------------------------------------------------
# xcor_revb_trace.patch  Early-exit lines in the trace monitor
# ----------------------------------------------------------------------------

--- a/tb/xcor_trace_mon.sv
+++ b/tb/xcor_trace_mon.sv
@@ -13,6 +13,7 @@
   int cycle = 0;
   int origin = 0;
   bit active = 1'b0;
+  bit exited = 1'b0;
 
   // Sampled on the falling edge, where every register of the cycle is settled
   always @(negedge `XCOR_TRACE_ROOT.clk_core) begin
@@ -21,6 +22,7 @@
     if (`XCOR_TRACE_ROOT.u_sequencer.accept) begin
       origin <= cycle;
       active <= 1'b1;
+      exited <= 1'b0;
       $display("XTRACE start grid=%0d window=%0d apass=%0d",
                `XCOR_TRACE_ROOT.u_sequencer.cfg_grid_count,
                `XCOR_TRACE_ROOT.u_sequencer.cfg_window,
@@ -48,6 +50,20 @@
                  `XCOR_TRACE_ROOT.u_fft.u_issue.issue_stage,
                  `XCOR_TRACE_ROOT.u_fft.u_issue.issue_bfly);
       end
+
+      // Early-exit comparison of each hypothesis, and the first cycle of its stop
+      if (`XCOR_TRACE_ROOT.u_sequencer.record) begin
+        $display("XTRACE record %0d %0d code=%0d enable=%0d threshold=%0d", cycle - origin,
+                 `XCOR_TRACE_ROOT.u_sequencer.hyp_index,
+                 `XCOR_TRACE_ROOT.u_sequencer.det_peak_code,
+                 `XCOR_TRACE_ROOT.u_sequencer.cfg_exit_enable,
+                 `XCOR_TRACE_ROOT.u_sequencer.cfg_exit_threshold);
+      end
+      if (`XCOR_TRACE_ROOT.u_sequencer.early_exit && !exited) begin
+        exited <= 1'b1;
+        $display("XTRACE exit %0d", cycle - origin);
+      end
+
       if (`XCOR_TRACE_ROOT.u_sequencer.search_done) begin
         active <= 1'b0;
         $display("XTRACE done %0d ref=%0d hyp=%0d", cycle - origin,
