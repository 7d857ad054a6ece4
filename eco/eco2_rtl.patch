diff -ru a/rtl/ier_seq.sv b/rtl/ier_seq.sv
--- a/rtl/ier_seq.sv
+++ b/rtl/ier_seq.sv
@@ -218,6 +218,8 @@
   logic               dwell_parity;
   logic [8*LANES-1:0] dwell_chan;
   logic [8*LANES-1:0] taken_set;
+  logic               late_take;
+  logic               sync_q;
 
   // Boundary of a new request
   logic [9:0]  lead_sum;
@@ -261,6 +263,7 @@
       dwell_first     <= '0;
       dwell_parity    <= 1'b0;
       hop_sync        <= 1'b0;
+      sync_q          <= 1'b0;
       dwells_started  <= '0;
       strobes_merged  <= '0;
     end else if (rise) begin
@@ -269,10 +272,12 @@
       dwell_first     <= '0;
       dwell_parity    <= 1'b0;
       hop_sync        <= 1'b0;
+      sync_q          <= 1'b0;
       dwells_started  <= '0;
       strobes_merged  <= '0;
     end else begin
       hop_sync <= sync_now;
+      sync_q   <= sync_now;
 
       if (strobe_rise && request_pending) begin
         strobes_merged <= strobes_merged + 16'd1;
@@ -324,10 +329,27 @@
       if (sync_now) begin
         announced_chan <= hop_taken ? hop_taken_set : taken_set;
       end
-      if (start_now) begin
+      if (start_now || late_take) begin
         dwell_chan <= (sync_now && !announced) ? (hop_taken ? hop_taken_set : taken_set) : announced_chan;
       end
     end
+
+    // A set taken in the cycle before hop_sync arrives one cycle after sync_now latched the
+    // channels, so they load it again in the cycle of hop_sync. A dwell that started with
+    // the sync copies it one cycle later, through late_take. sync_q is hop_sync's copy
+    // beside these registers, since hop_sync stands by its port.
+    if (sync_q && hop_taken) begin
+      announced_chan <= hop_taken ? hop_taken_set : taken_set;
+    end
+  end
+
+  // Late take into a dwell that started with its sync, which leaves announced low
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late_take <= 1'b0;
+    end else begin
+      late_take <= sync_q & hop_taken & ~announced;
+    end
   end
 
   // Block records: dwell parity and block index within its dwell
