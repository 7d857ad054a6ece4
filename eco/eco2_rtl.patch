diff -ru a/rtl/ier_seq.sv b/rtl/ier_seq.sv
--- a/rtl/ier_seq.sv
+++ b/rtl/ier_seq.sv
@@ -218,6 +218,7 @@
   logic               dwell_parity;
   logic [8*LANES-1:0] dwell_chan;
   logic [8*LANES-1:0] taken_set;
+  logic               late_take;
 
   // Boundary of a new request
   logic [9:0]  lead_sum;
@@ -324,10 +325,26 @@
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
+    // channels, so hop_sync loads it again. A dwell that started with the sync copies it
+    // one cycle later, through late_take.
+    if (hop_sync && hop_taken) begin
+      announced_chan <= hop_taken ? hop_taken_set : taken_set;
+    end
+  end
+
+  // Late take into a dwell that started with its sync, which leaves announced low
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late_take <= 1'b0;
+    end else begin
+      late_take <= hop_sync & hop_taken & ~announced;
+    end
   end
 
   // Block records: dwell parity and block index within its dwell
