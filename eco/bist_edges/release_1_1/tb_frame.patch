--- a/tb/vcp_tb.sv
+++ b/tb/vcp_tb.sv
@@ -684,6 +684,25 @@
     frame_jitter = 1;
   endtask
 
+  // A frame whose last rising SCK edge falls in the middle of the cycle
+  // before edge decode_edge - 3, so that it takes effect on decode_edge, the
+  // fourth clk edge after it.
+  task automatic frame_decoded_at(input longint decode_edge, input logic [7:0] command, input logic [15:0] address,
+                                  input logic [63:0] data);
+    realtime last_edge;
+    realtime start;
+    last_edge = edge_at(decode_edge - 4) + period_ns / 2.0;
+    start = last_edge - 4400.0;
+    check(start > $realtime && start >= cs_rise_time + 100.0, "no time left to place a frame before its decode edge");
+    if (start > $realtime)
+      #(start - $realtime);
+    frame_jitter = 0;
+    spi_frame(command, address, data);
+    frame_jitter = 1;
+    check(last_edge_time > last_edge - 0.01 && last_edge_time < last_edge + 0.01,
+          $sformatf("frame for decode edge %0d ended at %0.3f ns, not %0.3f ns", decode_edge, last_edge_time, last_edge));
+  endtask
+
   // Leaving a test mode: rst_n falls while test_mode is still high and rises
   // only after it has fallen, with the least reset length on each side.
   task automatic leave_test_mode();
