--- a/rtl/vcp_host_if.sv
+++ b/rtl/vcp_host_if.sv
@@ -175,6 +175,15 @@
                           | date_rejected;
   assign write_rejected_now = (is_write_mem & memory_rejected) | date_rejected;
 
+  // self-test cut-off
+  // The collars hand the SRAM ports to the self-test one edge after
+  // bist_active rises, so a request still waiting for its grant, or whose
+  // grant takes effect on that edge, would reach a port that no longer
+  // listens. It is dropped and answered as rejected.
+  logic cut_off;
+
+  assign cut_off = bist_active & host_request;
+
   logic accept;
   logic register_write;
   logic register_read;
@@ -230,16 +239,22 @@
       read_valid <= 1'b0;
       write_rejected <= 1'b0;
     end else begin
-      if (decode_pending && !is_nop) begin
+      if (cut_off) begin
+        rejected <= 1'b1;
+      end else if (decode_pending && !is_nop) begin
         rejected <= request_rejected;
       end
-      if (read_capture) begin
+      if (cut_off) begin
+        read_valid <= 1'b0;
+      end else if (read_capture) begin
         read_valid <= 1'b1;
       end else if (decode_pending && (is_read_mem || request_rejected)) begin
         read_valid <= 1'b0;
       end
       if (decode_pending && write_rejected_now) begin
         write_rejected <= 1'b1;
+      end else if (cut_off && host_write) begin
+        write_rejected <= 1'b1;
       end else if (register_write && register_address == REG_FLAG_CLEAR && data[0]) begin
         write_rejected <= 1'b0;
       end
@@ -270,11 +285,11 @@
       if (memory_accept) begin
         host_request <= 1'b1;
         host_write <= is_write_mem;
-      end else if (host_grant) begin
+      end else if (host_grant || cut_off) begin
         host_request <= 1'b0;
       end
       host_row <= physical_row;
-      read_wait <= {read_wait[1:0], host_request & host_grant & ~host_write};
+      read_wait <= {read_wait[1:0], host_request & host_grant & ~host_write & ~bist_active};
     end
   end
 
--- a/rtl/vcp_sequencer.sv
+++ b/rtl/vcp_sequencer.sv
@@ -45,10 +45,12 @@
   logic       issuing;
 
   // run start and host arbitration
+  // The host interface drops a request that meets the self-test, so it gets
+  // no grant then.
   assign run_request = (tick & run_enable) | tick_waiting;
   assign grant_recent = host_grant | (|grant_history);
   assign run_start = run_request & run_enable & ~bist_active & ~seq_busy & ~grant_recent;
-  assign grant_now = host_request & ~seq_busy & ~run_request & ~grant_recent;
+  assign grant_now = host_request & ~seq_busy & ~run_request & ~grant_recent & ~bist_active;
 
   // A tick that finds the sequencer busy or a host access in progress waits
   // here. The self-test drops it, since the memories no longer hold a program.
--- a/rtl/vcp_mbist.sv
+++ b/rtl/vcp_mbist.sv
@@ -182,6 +182,9 @@
   end
 
   // status
+  // A flag rises only while enable is high. The state goes idle on the edge
+  // after enable falls and the flags clear one edge later, so a flag that has
+  // risen holds for at least the two cycles of the pins' output budget.
   logic any_fail;
 
   assign any_fail = |bist_fail;
@@ -191,10 +194,10 @@
       status_done <= 1'b0;
       status_fail <= 1'b0;
     end else begin
-      status_done <= state == STATE_DONE;
+      status_done <= (state == STATE_DONE) & (enable | status_done);
       if (state == STATE_IDLE || state == STATE_START) begin
         status_fail <= 1'b0;
-      end else if (any_fail) begin
+      end else if (any_fail && enable) begin
         status_fail <= 1'b1;
       end
     end
