deliberate test bug: a read of FLAGS leaves NEW_STATUS set.
The flag then reads set on every later FLAGS read, so software takes
every poll for a new status.

diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index a33be69..ac81069 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -347,8 +347,6 @@ module ring_node #(
             new_status <= 1'b0;
         end else if (status_update) begin
             new_status <= 1'b1;
-        end else if (flags_read) begin
-            new_status <= 1'b0;
         end
     end
 
