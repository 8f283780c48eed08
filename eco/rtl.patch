--- a/rtl/vcp_host_if.sv
+++ b/rtl/vcp_host_if.sv
@@ -157,6 +157,7 @@
   logic lane_missing;
   logic memory_rejected;
   logic date_rejected;
+  logic commit_rejected;
   logic request_rejected;
   logic write_rejected_now;
 
@@ -170,10 +171,15 @@
                          | (is_write_mem & active_window)
                          | (is_write_mem & inactive_window & commit_pending);
   assign date_rejected = is_write_reg & (register_address == REG_DATE) & (run_enable | seq_busy);
+  // A second image committed before the first has swapped in would be lost
+  // without a trace, so it is rejected like a DATE write during a run. The
+  // rejection also keeps commit_request low.
+  assign commit_rejected = is_write_reg & (register_address == REG_COMMIT) & data[0] & commit_pending;
   assign request_rejected = ~(is_nop | is_write_reg | is_read_reg | is_memory)
                           | (is_memory & memory_rejected)
-                          | date_rejected;
-  assign write_rejected_now = (is_write_mem & memory_rejected) | date_rejected;
+                          | date_rejected
+                          | commit_rejected;
+  assign write_rejected_now = (is_write_mem & memory_rejected) | date_rejected | commit_rejected;
 
   logic accept;
   logic register_write;
@@ -287,7 +293,7 @@
 
   always_comb begin
     case (register_address)
-      REG_ID:            register_word = {16'h5643, 8'h01, 8'(LANES)};
+      REG_ID:            register_word = {16'h5643, 8'h02, 8'(LANES)};
       REG_CONTROL:       register_word = {8'b0, last_step, 4'b0, tick_sel, 7'b0, run_enable};
       REG_STATUS:        register_word = {22'b0, mbist_fail, mbist_done, test_entry, write_rejected,
                                           seq_bank, commit_pending, seq_busy, armed, healthy, fault};
