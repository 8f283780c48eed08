--- a/tb/vcp_tb.sv
+++ b/tb/vcp_tb.sv
@@ -69,7 +69,7 @@
   localparam int ST_MBIST_DONE = 8;
   localparam int ST_MBIST_FAIL = 9;
 
-  localparam logic [31:0] CHIP_ID = 32'h56430103;
+  localparam logic [31:0] CHIP_ID = 32'h56430203;
   localparam int MEM_PROGRAM = 0;
   localparam int MEM_VARIABLE = 1;
   localparam int MEM_REFERENCE = 2;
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
@@ -1213,7 +1232,8 @@
   endtask
 
   // review: R4 read during a run, R5 image written across a run boundary
-  // and a write after COMMIT, R6 test modes after a fault
+  // and a write or a second COMMIT after COMMIT, R6 test modes after a
+  // fault, then a second COMMIT meeting the swap
   task automatic test_review();
     bit          faulted;
     logic [31:0] status;
@@ -1277,10 +1297,32 @@
         if (l != 0 || i != 0)
           mem_write(MEM_VARIABLE, l, 8'hF0 + i, image_word(l, 3, i));
     commit_image();
+    spi_frame(NOP, 16'h0, 64'h0);
+    check(!reply_rejected(), "a single COMMIT rejected");
     wait_runs(3, faulted);
     check(!faulted, "fault in run 2");
     check_run(2);
 
+    // A second COMMIT before the swap is rejected and must lose neither the
+    // pending swap nor its image. One with bit 0 clear is accepted.
+    read_status(status);
+    check(status[ST_COMMIT_PENDING] && !status[ST_WRITE_REJECTED],
+          $sformatf("STATUS after a single COMMIT 0x%08h", status));
+    bank_before = status[ST_ACTIVE_BANK];
+    reg_write(REG_COMMIT, 32'h1);
+    spi_frame(NOP, 16'h0, 64'h0);
+    check(reply_rejected() && !reply_valid(), "second COMMIT while COMMIT_PENDING not rejected, or VALID kept");
+    read_status(status);
+    check(status[ST_WRITE_REJECTED] && status[ST_COMMIT_PENDING] && status[ST_ACTIVE_BANK] == bank_before,
+          $sformatf("STATUS after a second COMMIT 0x%08h", status));
+    reg_write(REG_COMMIT, 32'h0);
+    spi_frame(NOP, 16'h0, 64'h0);
+    check(!reply_rejected(), "COMMIT with bit 0 clear rejected");
+    reg_write(REG_FLAG_CLEAR, 32'h1);
+    read_status(status);
+    check(!status[ST_WRITE_REJECTED] && status[ST_COMMIT_PENDING],
+          $sformatf("STATUS after FLAG_CLEAR with a swap pending 0x%08h", status));
+
     // A write into the input window after COMMIT and before the swap
     read_status(status);
     check(status[ST_COMMIT_PENDING], "COMMIT_PENDING not set after COMMIT");
@@ -1308,6 +1350,11 @@
     wait_runs(4, faulted);
     check(!faulted, "run 3 faulted after a rejected input write");
     check_run(3);
+    read_status(status);
+    check(!status[ST_COMMIT_PENDING] && status[ST_ACTIVE_BANK] != bank_before,
+          $sformatf("STATUS after run 3 0x%08h: image 3 not swapped in once", status));
+    for (int l = 0; l < lanes; l++)
+      expect_row(MEM_VARIABLE, l, 8'hE0, image_word(l, 3, 0), "image 3 after a rejected second COMMIT");
     period_check = 0;
 
     // R6: a fault, then a pass through test mode, then the self-test
@@ -1402,6 +1449,89 @@
     check(fault_n === 1'b1, "R6: fault_n not high after rst_n");
     read_status(status);
     check(status[9:0] == 10'h0, $sformatf("R6: STATUS after rst_n 0x%08h", status));
+
+    // A second COMMIT meeting the swap, on a program that reads no inputs,
+    // so that a swap back harms no run
+    load_quiet_program();
+    tick_sel = 2;
+    reg_write(REG_OUTPUT_ENABLE, 32'hFF);
+    reg_write(REG_CONTROL, control_word(1));
+    wait_runs(1, faulted);
+    check(!faulted, "fault in the first run of the quiet program");
+    period_check = 1;
+    wait_cycles(tick_period() + 100);
+    if (!phase_known()) begin
+      fail("divider phase unknown, no COMMIT placed at a swap");
+      finish_run();
+    end
+    for (int offset = -2; offset <= 2; offset++)
+      commit_at_swap(offset, (offset + 2) % lanes);
+    period_check = 0;
+    expect_fault_cause(32'h0, 32'hFFFF_FFFF, "COMMIT at the swap");
+  endtask
+
+  // A second COMMIT that takes effect on edge d, while the first one waits
+  // for the run that starts on edge s = d + swap_offset. The swap at s must
+  // bring in the first COMMIT's image. The second COMMIT is accepted only
+  // if s came at least one edge before d, and then swaps back at the run
+  // after.
+  task automatic commit_at_swap(input int swap_offset, input int lane);
+    logic [31:0] status;
+    logic [63:0] word;
+    logic        bank;
+    longint      next_tick;
+    longint      swap_edge;
+    bit          accepted;
+    bit          flagged;
+    string       what;
+    accepted = swap_offset < 0;
+    flagged = swap_offset == -1;
+    word = pattern(600 + swap_offset);
+    if (swap_offset == 0)
+      what = "second COMMIT with s = d";
+    else
+      what = $sformatf("second COMMIT with s = d%s%0d", swap_offset < 0 ? "-" : "+", swap_offset < 0 ? -swap_offset : swap_offset);
+
+    // The first COMMIT follows a tick, so it waits for the next one.
+    next_tick = tick_edge_before(edge_count) + tick_period();
+    while (edge_count < next_tick + 2)
+      @(posedge clk);
+    swap_edge = next_tick + tick_period() + 1;
+    mem_write(MEM_VARIABLE, lane, 8'hF0, word);
+    reg_write(REG_COMMIT, 32'h1);
+    read_status(status);
+    check(status[ST_COMMIT_PENDING] && !status[ST_WRITE_REJECTED] && status[ST_HEALTHY],
+          $sformatf("%s: STATUS before it 0x%08h", what, status));
+    bank = status[ST_ACTIVE_BANK];
+
+    // At s = d-1 a rejected input write goes first, so that the accepted
+    // COMMIT is seen to clear REJECTED and to keep WRITE_REJECTED and a
+    // cleared VALID.
+    if (flagged)
+      mem_write(MEM_VARIABLE, lane, 8'hF1, ~word);
+    frame_decoded_at(swap_edge - swap_offset, WRITE_REG, {8'h00, REG_COMMIT}, 64'h1);
+    if (flagged)
+      check(reply_rejected() && !reply_valid(), {what, ": input write before it not rejected"});
+    spi_frame(NOP, 16'h0, 64'h0);
+    check(reply_rejected() == !accepted && reply_valid() == (accepted && !flagged),
+          $sformatf("%s: rejected %0d, valid %0d", what, reply_rejected(), reply_valid()));
+    read_status(status);
+    check(status[ST_ACTIVE_BANK] != bank, $sformatf("%s: no swap, STATUS 0x%08h", what, status));
+    check(status[ST_COMMIT_PENDING] == accepted && status[ST_WRITE_REJECTED] == (!accepted || flagged),
+          $sformatf("%s: STATUS after the swap 0x%08h", what, status));
+    expect_row(MEM_VARIABLE, lane, 8'hE0, word, {what, ": first image after the swap"});
+
+    // Only an accepted COMMIT swaps again at the next run
+    while (edge_count < swap_edge + tick_period() + 2)
+      @(posedge clk);
+    read_status(status);
+    check(!status[ST_COMMIT_PENDING] && status[ST_ACTIVE_BANK] == (accepted ? bank : !bank) && status[ST_HEALTHY],
+          $sformatf("%s: STATUS after the next run 0x%08h", what, status));
+    if (!accepted || flagged) begin
+      reg_write(REG_FLAG_CLEAR, 32'h1);
+      read_status(status);
+      check(!status[ST_WRITE_REJECTED], $sformatf("%s: FLAG_CLEAR left STATUS 0x%08h", what, status));
+    end
   endtask
 
   // wrap: runs across the date 65535 -> 0
