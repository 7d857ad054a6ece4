diff -ru a/rtl/hakea_ier.sv b/rtl/hakea_ier.sv
--- a/rtl/hakea_ier.sv
+++ b/rtl/hakea_ier.sv
@@ -70,6 +70,8 @@
   logic [15:0]         dwells_started;
   logic [15:0]         strobes_merged;
   logic                en_rise;
+  logic                enable_rise;
+  logic                hop_replaced;
 
   // Table windows
   logic                tw_req;
@@ -180,6 +182,7 @@
     .clearing       (clearing),
     .noset          (noset),
     .hop_valid      (hop_valid),
+    .hop_replaced   (hop_replaced),
     .dwells_started (dwells_started),
     .strobes_merged (strobes_merged),
     .scan_start     (scan_start),
@@ -228,6 +231,7 @@
     .tw_ack           (tw_ack),
     .tw_rdata         (tw_rdata),
     .en_rise          (en_rise),
+    .enable_rise      (enable_rise),
     .lane_ctl         (lane_ctl)
   );
 
@@ -285,6 +289,7 @@
     .clk           (clk_core),
     .rst_n         (core_rst_n),
     .cfg_enable    (cfg_enable),
+    .enable_rise   (enable_rise),
     .cfg_shift     (cfg_shift),
     .upd_start     (upd_start),
     .upd_count     (upd_count),
@@ -295,6 +300,7 @@
     .hop_ready     (hop_ready),
     .hop_taken     (hop_taken),
     .hop_taken_set (hop_taken_set),
+    .hop_replaced  (hop_replaced),
     .clearing      (clearing),
     .noset         (noset),
     .scan_start    (scan_start),
diff -ru a/rtl/ier_quality.sv b/rtl/ier_quality.sv
--- a/rtl/ier_quality.sv
+++ b/rtl/ier_quality.sv
@@ -10,6 +10,7 @@
   input  logic                 rst_n,
 
   input  logic                 cfg_enable,
+  input  logic                 enable_rise,
   input  logic [2:0]           cfg_shift,
 
   input  logic                 upd_start,
@@ -22,6 +23,7 @@
   input  logic                 hop_ready,
   output logic                 hop_taken,
   output logic [8*LANES-1:0]   hop_taken_set,
+  output logic                 hop_replaced,
 
   output logic                 clearing,
   output logic                 noset,
@@ -388,4 +390,25 @@
     end
   end
 
+  // Replaced set
+  // A new set loaded over one that is offered and not taken in the same cycle marks the
+  // replacement. ENABLE rising clears the mark, as it clears DWELLS.
+  logic offer_load;
+
+  assign offer_load = (state == OFFER) & best_valid[LANES-1] & cfg_enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hop_replaced <= 1'b0;
+    end else if (enable_rise) begin
+      hop_replaced <= 1'b0;
+    end else if (offer_load && hop_valid && !hop_ready) begin
+      hop_replaced <= 1'b1;
+    end
+  end
+
+  // A set taken in the cycle that a new one loads is no replacement
+  take_is_not_replacement: assert property (@(posedge clk) disable iff (!rst_n)
+    offer_load && hop_valid && hop_ready && !hop_replaced |=> !hop_replaced);
+
 endmodule
diff -ru a/rtl/ier_regs.sv b/rtl/ier_regs.sv
--- a/rtl/ier_regs.sv
+++ b/rtl/ier_regs.sv
@@ -33,6 +33,7 @@
   input  logic                 clearing,
   input  logic                 noset,
   input  logic                 hop_valid,
+  input  logic                 hop_replaced,
   input  logic [15:0]          dwells_started,
   input  logic [15:0]          strobes_merged,
   input  logic [7:0]           scan_start,
@@ -231,7 +232,7 @@
       8'd3: reg_rdata[7:0] = cfg_hop_lead;
       8'd4: reg_rdata[8*LANES-1:0] = cfg_chan;
       8'd5: begin
-        reg_rdata[3:0] = {hop_valid, noset, clearing, cfg_enable};
+        reg_rdata[4:0] = {hop_replaced, hop_valid, noset, clearing, cfg_enable};
         reg_error      = access_write;
       end
       8'd6: begin
diff -ru a/rtl/ier_seq.sv b/rtl/ier_seq.sv
--- a/rtl/ier_seq.sv
+++ b/rtl/ier_seq.sv
@@ -47,6 +47,7 @@
   output logic [31:0]          tw_rdata,
 
   output logic                 en_rise,
+  output logic                 enable_rise,
 
   output ier_pkg::lane_ctl_t   lane_ctl
 );
@@ -92,6 +93,7 @@
 
   assign rise    = cfg_enable & ~enable_q;
   assign running = cfg_enable & enable_q;
+  assign enable_rise = rise;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
