# ----------------------------------------------------------------------------
# xcor_revb.patch  Early exit of revision B in the RTL
# ----------------------------------------------------------------------------

--- a/rtl/xcor.sv
+++ b/rtl/xcor.sv
@@ -156,6 +156,8 @@
   logic [31:0]      cfg_rate_step;
   logic [7:0]       cfg_fraction;
   logic [7:0]       cfg_window;
+  logic             cfg_exit_enable;
+  logic [7:0]       cfg_exit_threshold;
   logic             search_start;
   logic             search_abort;
   logic             burst_release;
@@ -165,6 +167,7 @@
   logic             hyp_done;
   logic             search_done;
   logic             search_aborted;
+  logic             early_exit;
   logic [5:0]       hyp_index;
 
   // results
@@ -409,6 +412,8 @@
     .cfg_rate_step     (cfg_rate_step),
     .cfg_fraction      (cfg_fraction),
     .cfg_window        (cfg_window),
+    .cfg_exit_enable   (cfg_exit_enable),
+    .cfg_exit_threshold (cfg_exit_threshold),
     .search_start      (search_start),
     .search_abort      (search_abort),
     .owner             (owner),
@@ -418,6 +423,7 @@
     .hyp_done          (hyp_done),
     .search_done       (search_done),
     .search_aborted    (search_aborted),
+    .early_exit        (early_exit),
     .hyp_index         (hyp_index),
     .last_index        (last_index),
     .last_peak_mant    (last_peak_mant),
@@ -470,12 +476,15 @@
     .cfg_rate_step     (cfg_rate_step),
     .cfg_fraction      (cfg_fraction),
     .cfg_window        (cfg_window),
+    .cfg_exit_enable   (cfg_exit_enable),
+    .cfg_exit_threshold (cfg_exit_threshold),
     .search_start      (search_start),
     .search_abort      (search_abort),
     .burst_release     (burst_release),
     .busy              (busy),
     .owner             (owner),
     .search_aborted    (search_aborted),
+    .early_exit        (early_exit),
     .hyp_index         (hyp_index),
     .search_done       (search_done),
     .hyp_done          (hyp_done),
--- a/rtl/xcor_regs.sv
+++ b/rtl/xcor_regs.sv
@@ -23,6 +23,8 @@
   output logic [31:0]      cfg_rate_step,
   output logic [7:0]       cfg_fraction,
   output logic [7:0]       cfg_window,
+  output logic             cfg_exit_enable,
+  output logic [7:0]       cfg_exit_threshold,
 
   // search control and status
   output logic             search_start,
@@ -31,6 +33,7 @@
   input  logic             busy,
   input  logic [1:0]       owner,
   input  logic             search_aborted,
+  input  logic             early_exit,
   input  logic [5:0]       hyp_index,
 
   // interrupt causes
@@ -89,7 +92,7 @@
   localparam logic [9:0] ADDR_LAST_CODE     = 10'h01C;
   localparam logic [9:0] ADDR_A_EXPONENT    = 10'h020;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5843_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5843_0002;
 
   logic        clk_gated;
   logic        write_access;
@@ -117,7 +120,7 @@
     case (reg_addr)
       ADDR_ID:            reg_rdata = BLOCK_ID;
       ADDR_CTRL:          reg_rdata = 32'd0;
-      ADDR_STATUS:        reg_rdata = {10'd0, hyp_index, 12'd0, search_aborted, owner, busy};
+      ADDR_STATUS:        reg_rdata = {10'd0, hyp_index, 11'd0, early_exit, search_aborted, owner, busy};
       ADDR_IRQ_STATUS:    reg_rdata = {26'd0, irq_status};
       ADDR_IRQ_ENABLE:    reg_rdata = {26'd0, irq_enable};
       ADDR_GRID_COUNT:    reg_rdata = {26'd0, cfg_grid_count};
@@ -126,7 +129,7 @@
       ADDR_RATE_START:    reg_rdata = cfg_rate_start;
       ADDR_RATE_STEP:     reg_rdata = cfg_rate_step;
       ADDR_DETECT:        reg_rdata = {16'd0, cfg_window, cfg_fraction};
-      ADDR_EARLY_EXIT:    reg_rdata = 32'd0;
+      ADDR_EARLY_EXIT:    reg_rdata = {16'd0, cfg_exit_threshold, 7'd0, cfg_exit_enable};
       ADDR_CYCLES_REF:    reg_rdata = {12'd0, ref_cycles};
       ADDR_CYCLES_HYP:    reg_rdata = {16'd0, hyp_cycles_max};
       ADDR_BURST_COUNT:   reg_rdata = {20'd0, burst_count};
@@ -226,4 +229,16 @@
     end
   end
 
+  // Early-exit settings are written during a search as well. The sequencer
+  // uses them from its next comparison.
+  always_ff @(posedge clk_gated or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_exit_enable    <= 1'b0;
+      cfg_exit_threshold <= 8'd0;
+    end else if (write_access && reg_addr == ADDR_EARLY_EXIT) begin
+      cfg_exit_enable    <= reg_wdata[0];
+      cfg_exit_threshold <= reg_wdata[15:8];
+    end
+  end
+
 endmodule
--- a/rtl/xcor_sequencer.sv
+++ b/rtl/xcor_sequencer.sv
@@ -15,6 +15,8 @@
   input  logic [31:0] cfg_rate_step,
   input  logic [7:0]  cfg_fraction,
   input  logic [7:0]  cfg_window,
+  input  logic        cfg_exit_enable,
+  input  logic [7:0]  cfg_exit_threshold,
 
   // search control and status
   input  logic        search_start,
@@ -26,6 +28,7 @@
   output logic        hyp_done,
   output logic        search_done,
   output logic        search_aborted,
+  output logic        early_exit,
   output logic [5:0]  hyp_index,
 
   // results
@@ -115,6 +118,7 @@
   logic [5:0] grid_last;
   logic       better;
   logic       record;
+  logic       exit_now;
 
   assign busy            = (state != IDLE);
   assign accept          = search_start & ~busy & (owner == OWNER_SAMPLES | owner == OWNER_SPECTRA);
@@ -123,6 +127,7 @@
   assign grid_last       = (cfg_grid_count == 6'd0) ? 6'd0 : cfg_grid_count - 6'd1;
   assign last_hypothesis = (hyp_index == grid_last);
   assign record          = (state == S_WAIT) & det_search_done & ~stop;
+  assign exit_now        = cfg_exit_enable & (det_peak_code > cfg_exit_threshold);
 
   // A start or load step is dropped once the stop is set. The search then
   // ends one cycle later without touching another unit.
@@ -130,7 +135,10 @@
   assign hyp_load         = (state == HYP_LOAD) & ~stop;
   assign det_search_start = (state == S_START) & ~stop;
   assign search_done      = (state == FINISH);
-  assign seq_stop         = stop;
+
+  // The exit stop joins the abort stop in the issue hold. It is also read as
+  // STATUS.EARLY_EXIT, so it stays set until the next accepted start.
+  assign seq_stop         = stop | early_exit;
 
   logic [4:0] a_exp [4];
 
@@ -138,6 +146,7 @@
     if (!rst_n) begin
       state          <= IDLE;
       stop           <= 1'b0;
+      early_exit     <= 1'b0;
       pass_kind      <= KIND_A;
       pass_block     <= 2'd0;
       hyp_index      <= 6'd0;
@@ -160,6 +169,7 @@
         IDLE: begin
           if (accept) begin
             stop           <= 1'b0;
+            early_exit     <= 1'b0;
             search_aborted <= 1'b0;
             pass_block     <= 2'd0;
             hyp_index      <= 6'd0;
@@ -235,14 +245,15 @@
 
         S_WAIT: begin
           if (det_search_done) begin
-            if (stop || last_hypothesis) begin
+            if (stop || last_hypothesis || exit_now) begin
               state <= FINISH;
             end else begin
               state <= HYP_LOAD;
             end
             if (!stop) begin
-              hyp_done  <= 1'b1;
-              pass_kind <= KIND_B;
+              hyp_done   <= 1'b1;
+              pass_kind  <= KIND_B;
+              early_exit <= exit_now;
             end
           end
         end
@@ -258,7 +269,7 @@
         end
       endcase
 
-      if (record && !last_hypothesis) begin
+      if (record && !last_hypothesis && !exit_now) begin
         hyp_index <= hyp_index + 6'd1;
       end
     end
