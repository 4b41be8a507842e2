The csr run reads STATUS.RETAINED after an empty beat, after beats of
malformed nibbles alone, after the first events of a frame and after frames
with no events.

--- a/tb/pewter_ttc_tb.sv
+++ b/tb/pewter_ttc_tb.sv
@@ -1164,6 +1164,8 @@
     bit [31:0] data;
     bit [1:0] response;
     start_engine();
+    ev_queue.push_back(make_beat(0, 0, 8'h00, 0));
+    expect_retained(0, "an empty beat without ev_tlast after READY");
 
     // reset values
     csr_expect(ADDRESS_ID, ID_VALUE);
@@ -1254,9 +1256,46 @@
     csr_expect(ADDRESS_STATUS, 32'h1 | (3 << 3));
     csr_expect(ADDRESS_FRAMES, 3);
     run_scan_capture_access();
+    run_retained_beats();
     end_run();
   endtask
 
+  task automatic expect_retained(int frames, string after);
+    bit [31:0] status;
+    bit [1:0] response;
+    wait_idle();
+    csr_read(ADDRESS_STATUS, status, response);
+    if (response !== OKAY || status !== {23'd0, 6'(frames), 3'b001}) begin
+      fail($sformatf("STATUS.RETAINED %0d (STATUS 0x%08h response %b) after %s, expected %0d",
+                     status[8:3], status, response, after, frames));
+    end
+  endtask
+
+  // Frames 0 to 2 are retained. RETAINED takes in the incoming frame at its
+  // first accepted event, or at its end if it has none.
+  task automatic run_retained_beats();
+    ev_queue.push_back(make_beat(0, 0, 8'h00, 0));
+    expect_retained(3, "an empty beat without ev_tlast");
+    ev_queue.push_back(make_beat(0, 0, 8'h00, 1));
+    expect_retained(4, "an empty beat ending a frame with no events");
+    csr_expect(ADDRESS_FRAMES, 4);
+
+    ev_queue.push_back(make_beat(make_event(20, 5, 1), make_event(24, 6, 2), 8'h03, 0));
+    expect_retained(4, "a beat with tkeep 0x03 alone");
+    ev_queue.push_back(make_beat(make_event(20, 5, 1), make_event(24, 6, 2), 8'h30, 0));
+    expect_retained(4, "a beat with tkeep 0x30 alone");
+    csr_expect(ADDRESS_DROPS, 2);
+    ev_queue.push_back(make_beat(make_event(30, 5, 1), make_event(31, 6, 2), 8'hFF, 0));
+    expect_retained(5, "the first events of a frame");
+    ev_queue.push_back(make_beat(0, 0, 8'h00, 1));
+    expect_retained(5, "the end of that frame");
+    csr_expect(ADDRESS_FRAMES, 5);
+
+    ev_queue.push_back(make_beat(0, 0, 8'h00, 1));
+    expect_retained(6, "a frame of one empty beat");
+    csr_expect(ADDRESS_FRAMES, 6);
+  endtask
+
   // The master is idle whenever the test mode changes, because it counts one lite_clk edge
   // between two of its steps.
   task automatic run_scan_capture_access();
