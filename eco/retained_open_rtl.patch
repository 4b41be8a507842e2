The incoming frame counts in STATUS.RETAINED from its first accepted event
instead of from its first beat, so that a beat without an accepted event
leaves RETAINED as it was. A frame with no events is counted when it ends.

--- a/rtl/pewter_ingest_receive.sv
+++ b/rtl/pewter_ingest_receive.sv
@@ -230,7 +230,7 @@
       if (frame_complete) begin
         frame_open <= 1'b0;
       end
-      if (head_valid && phase == ISSUE_FIRST) begin
+      if (accept && !stall) begin
         frame_open <= 1'b1;
       end
       if (accept && !stall) begin
