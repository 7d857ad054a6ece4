diff -ru a/rtl/ier_seq.sv b/rtl/ier_seq.sv
--- a/rtl/ier_seq.sv
+++ b/rtl/ier_seq.sv
@@ -327,6 +327,16 @@
       if (start_now) begin
         dwell_chan <= (sync_now && !announced) ? (hop_taken ? hop_taken_set : taken_set) : announced_chan;
       end
+
+      // A set taken in the cycle before hop_sync arrives one cycle after the channels were
+      // latched, so it is loaded again here. Announced low means the dwell started with the
+      // sync.
+      if (hop_sync && hop_taken) begin
+        announced_chan <= hop_taken_set;
+        if (!announced) begin
+          dwell_chan <= hop_taken_set;
+        end
+      end
     end
   end
 
