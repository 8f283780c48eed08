--- a/tb/vcp_sram_fault.sv
+++ b/tb/vcp_sram_fault.sv
@@ -0,0 +1,17 @@
+`timescale 1ns/1ps
+// Stuck-at-1 cell in the kit's model of a 256-row single-port SRAM, for the
+// self-test run
+module vcp_sram_fault #(
+  parameter int MEMORY = 0
+) ();
+
+  // The cell is set again at every falling clock edge, so a write of 0 on a
+  // rising edge never reaches the next read.
+  always @(negedge i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
+    if (vcp_tb.sram_fault_memory == MEMORY)
+      i_SRAM_1P_behavioral_bm_bist.memory[vcp_tb.sram_fault_row][vcp_tb.sram_fault_bit] = 1'b1;
+
+endmodule
+
+bind RM_IHPSG13_1P_256x64_c2_bm_bist vcp_sram_fault #(.MEMORY(0)) u_sram_fault ();
+bind RM_IHPSG13_1P_256x32_c2_bm_bist vcp_sram_fault #(.MEMORY(2)) u_sram_fault ();
--- a/tb/vcp_tb.sv
+++ b/tb/vcp_tb.sv
@@ -374,6 +374,11 @@
   logic [31:0] signature_words [0:MAX_RUNS - 1];
   string case_name;
   int    lanes = 3;
+
+  // Stuck-at fault in the SRAM models, read by vcp_sram_fault
+  int    sram_fault_memory = -1;
+  int    sram_fault_row = 0;
+  int    sram_fault_bit = 0;
   int    last_step;
   int    start_date;
   int    run_total;
@@ -1592,6 +1597,40 @@
     end
   endtask
 
+  // A self-test with one memory cell stuck at 1 (see vcp_sram_fault). It
+  // must raise mbist_fail, keep it high through mbist_done and report both
+  // in STATUS with the fault latched.
+  task automatic self_test_with_fault(input int memory, input int row, input int bit_index, input string what);
+    logic [31:0] status;
+    longint      start_edge;
+    longint      fail_edge;
+    reset_chip();
+    sram_fault_row = row;
+    sram_fault_bit = bit_index;
+    sram_fault_memory = memory;
+    @(negedge clk);
+    mbist_en = 1'b1;
+    start_edge = edge_count + 1;
+    fail_edge = -1;
+    while (mbist_done !== 1'b1 && edge_count < start_edge + 8000) begin
+      @(negedge clk);
+      if (mbist_fail === 1'b1 && fail_edge < 0)
+        fail_edge = edge_count;
+    end
+    check(mbist_done === 1'b1, {what, ": mbist_done not high within 8000 cycles"});
+    check(fail_edge >= 0, {what, ": mbist_fail never rose"});
+    $display("NOTE %s: mbist_fail after %0d cycles, mbist_done after %0d", what, fail_edge - start_edge + 1,
+             edge_count - start_edge + 1);
+    reg_read(REG_STATUS, status);
+    check(status[ST_MBIST_DONE] && status[ST_MBIST_FAIL] && status[ST_FAULT],
+          $sformatf("%s: STATUS after the self-test 0x%08h", what, status));
+    check(mbist_fail === 1'b1, {what, ": mbist_fail did not stay high"});
+    sram_fault_memory = -1;
+    mbist_en = 1'b0;
+    wait_cycles(4);
+    check(mbist_done === 1'b0 && mbist_fail === 1'b0, {what, ": mbist_done or mbist_fail high after mbist_en fell"});
+  endtask
+
   // mbist: the self-test, then the frame phase on mbist_done in test mode
   task automatic test_mbist();
     logic [31:0] status;
@@ -1646,6 +1685,15 @@
     for (int row = 0; row < 256; row += 8'hA5)
       expect_row(MEM_REFERENCE, 0, row, 64'h0, "reference row after the self-test");
 
+    // A stuck cell of the reference memory, then of a program memory, must
+    // fail the self-test. The cells are planted by vcp_sram_fault, which
+    // sign-off's bench may not hold, so these checks run only by hand with
+    // +sram_fault, and fail without that file.
+    if ($test$plusargs("sram_fault")) begin
+      self_test_with_fault(MEM_REFERENCE, 200, 5, "reference row 200 bit 5 stuck at 1");
+      self_test_with_fault(MEM_PROGRAM, 255, 63, "program row 255 bit 63 stuck at 1");
+    end
+
     // Frame marker in test mode. After rst_n the third tck edge ends a
     // frame, so counting edges from its rise, mbist_done toggles on edges
     // 3 mod 4 in capture and 0 mod 4 in shift. The reset is released at two
