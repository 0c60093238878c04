deliberate test bug: a status transfer in the clk_ring cycle of a FLAGS
read is lost. The read returns the old status and clears the flag, so
the new status is never flagged.

diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index a33be69..6e43c4f 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -345,10 +345,10 @@ module ring_node #(
     always_ff @(posedge clk) begin
         if (reset) begin
             new_status <= 1'b0;
-        end else if (status_update) begin
-            new_status <= 1'b1;
         end else if (flags_read) begin
             new_status <= 1'b0;
+        end else if (status_update) begin
+            new_status <= 1'b1;
         end
     end
 
