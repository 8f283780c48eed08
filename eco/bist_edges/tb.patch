--- a/tb/vcp_tb.sv
+++ b/tb/vcp_tb.sv
@@ -1796,6 +1796,288 @@
     end
     leave_test_mode();
     reset_chip();
+
+    // Memory requests and mbist_done at the edges of the self-test
+    requests_behind_run();
+    read_at_self_test_entry();
+    done_at_self_test_exit();
+  endtask
+
+  // A memory request that meets the start of the self-test must be carried
+  // out whole or not at all: VALID with its own row's word, or REJECTED with
+  // VALID clear.
+  int answered_valid;
+  int answered_rejected;
+
+  task automatic check_cut_read(input int row, input logic [63:0] expected, input string what);
+    if (reply_valid() && !reply_rejected() && reply[71:64] == 8'(row) && reply[63:0] == expected)
+      answered_valid++;
+    else if (reply_rejected() && !reply_valid())
+      answered_rejected++;
+    else
+      fail($sformatf("%s: valid %0d, rejected %0d, ROW 0x%02h, DATA 0x%016h, expected REJECTED or the row's 0x%016h",
+                     what, reply_valid(), reply_rejected(), reply[71:64], reply[63:0], expected));
+  endtask
+
+  // Variable rows of lane 1 for requests that wait for a run
+  localparam int WAIT_ROW = 8'h20;
+  localparam int WAIT_OTHER_ROW = 8'h21;
+
+  // A request on WAIT_ROW decoded at edge n + 29 of the next run, which it
+  // must wait for, with mbist_en sampled high on edges n + entry_offset to
+  // n + exit_offset - 1. The NOP frame that follows the run and the
+  // self-test shows the answer. mbist_en changes at a falling edge, where
+  // edge_count is settled, so that e and f are exact.
+  task automatic request_behind_run(input logic [7:0] command, input logic [63:0] data, input int entry_offset,
+                                    input int exit_offset);
+    longint next_tick;
+    next_tick = tick_edge_before(edge_count) + tick_period();
+    while (edge_at(next_tick + 25) - 4400.0 < $realtime + 100.0 || edge_at(next_tick + 25) - 4400.0 < cs_rise_time + 100.0)
+      next_tick += tick_period();
+    frame_decoded_at(next_tick + 29, command, mem_address(MEM_VARIABLE, 1, WAIT_ROW), data);
+    @(negedge clk);
+    while (edge_count + 1 < next_tick + entry_offset)
+      @(negedge clk);
+    mbist_en = 1'b1;
+    while (edge_count + 1 < next_tick + exit_offset)
+      @(negedge clk);
+    mbist_en = 1'b0;
+    while (edge_count < next_tick + exit_offset + 20 || edge_count < next_tick + 300)
+      @(posedge clk);
+    spi_frame(NOP, 16'h0, 64'h0);
+  endtask
+
+  // Requests decoded early in a 256-step run, on memories that the
+  // self-test has cleared. The self-test starts while one waits, 15 cycles
+  // after its decode and then on each edge around the run's end, where the
+  // grant meets it. The first read keeps the self-test on past the run's
+  // end, which clears WAIT_ROW again, while every other try leaves it after
+  // 12 cycles, before its first element has reached WAIT_ROW, so the row
+  // can be read back.
+  task automatic requests_behind_run();
+    logic [63:0] wait_word;
+    logic [63:0] other_word;
+    logic [63:0] word;
+    logic [31:0] status;
+    bit          faulted;
+    bit          other_read;
+    bit          cut;
+    int          writes_carried;
+    int          writes_rejected;
+    string       outcomes;
+    wait_word = pattern(1300);
+    other_word = pattern(1301);
+
+    // Step 0 of each lane writes its constant to variable row 0 with the
+    // run's date, and steps 1 to 5 load the constant again. The cleared rows
+    // after them are LOADs of row 0 with k = 0 and age 0, whose result is the
+    // date alone, so the cleared reference rows match at any date.
+    for (int l = 0; l < lanes; l++) begin
+      mem_write(MEM_PROGRAM, l, 0, {2'd0, 8'd1, 2'd3, 8'(QUIET_ROW), 1'b1, 8'd0, 35'd0});
+      for (int s = 1; s <= 5; s++)
+        mem_write(MEM_PROGRAM, l, s, quiet_word(35'd0));
+      mem_write(MEM_VARIABLE, l, QUIET_ROW, {16'h0, CODE_A * 48'(l + 1)});
+    end
+    last_step = 255;
+    tick_sel = 0;
+    mem_write(MEM_VARIABLE, 1, WAIT_ROW, wait_word);
+    mem_write(MEM_VARIABLE, 1, WAIT_OTHER_ROW, other_word);
+    reg_write(REG_OUTPUT_ENABLE, 32'hFF);
+    reg_write(REG_CONTROL, control_word(1));
+    wait_runs(1, faulted);
+    check(!faulted, "fault in the first 256-step run on cleared memories");
+    period_check = 1;
+    wait_cycles(tick_period() + 100);
+    if (!phase_known()) begin
+      fail("divider phase unknown, no request placed in a run");
+      finish_run();
+    end
+    answered_valid = 0;
+    answered_rejected = 0;
+
+    // Read with the self-test on from n + 45 to past the grant
+    expect_row(MEM_VARIABLE, 1, WAIT_OTHER_ROW, other_word, "other row before a read that waits for a run");
+    request_behind_run(READ_MEM, 64'h0, 45, 291);
+    check_cut_read(WAIT_ROW, wait_word, "read waiting for a run, self-test from n + 45");
+    mem_write(MEM_VARIABLE, 1, WAIT_ROW, wait_word);
+    mem_write(MEM_VARIABLE, 1, WAIT_OTHER_ROW, other_word);
+
+    // Write with the self-test on from n + 45 for 12 cycles
+    word = pattern(1302);
+    request_behind_run(WRITE_MEM, word, 45, 57);
+    check(reply_rejected() && !reply_valid(),
+          $sformatf("write waiting for a run, self-test from n + 45: rejected %0d, valid %0d", reply_rejected(), reply_valid()));
+    read_status(status);
+    check(status[ST_WRITE_REJECTED], $sformatf("write cut off by the self-test: STATUS 0x%08h", status));
+    reg_write(REG_FLAG_CLEAR, 32'h1);
+    expect_row(MEM_VARIABLE, 1, WAIT_ROW, wait_word, "row after a write cut off by the self-test");
+    other_read = 1;
+
+    // A read and a write for each e from n + 266 to n + 269. A run of 256
+    // steps ends, with BUSY clearing, at n + 269, and the grant on the edge
+    // after it meets the self-test within that range.
+    writes_carried = 0;
+    writes_rejected = 0;
+    outcomes = "";
+    for (int entry = 266; entry <= 269; entry++) begin
+      if (other_read)
+        expect_row(MEM_VARIABLE, 1, WAIT_OTHER_ROW, other_word, "other row before a read that waits for a run");
+      request_behind_run(READ_MEM, 64'h0, entry, entry + 12);
+      check_cut_read(WAIT_ROW, wait_word, $sformatf("read waiting for a run, self-test from n + %0d", entry));
+      other_read = reply_valid();
+      outcomes = {outcomes, $sformatf(" %0d:%s", entry, reply_valid() ? "V" : "R")};
+
+      word = pattern(1309 + entry);
+      request_behind_run(WRITE_MEM, word, entry, entry + 12);
+      cut = reply_rejected();
+      outcomes = {outcomes, cut ? "R" : "C"};
+      check(!cut || !reply_valid(), $sformatf("write with the self-test from n + %0d: rejected and valid", entry));
+      read_status(status);
+      check(status[ST_WRITE_REJECTED] == cut,
+            $sformatf("write with the self-test from n + %0d: REJECTED %0d, STATUS 0x%08h", entry, cut, status));
+      if (cut) begin
+        writes_rejected++;
+        reg_write(REG_FLAG_CLEAR, 32'h1);
+      end else begin
+        writes_carried++;
+        wait_word = word;
+      end
+      expect_row(MEM_VARIABLE, 1, WAIT_ROW, wait_word, $sformatf("row after a write with the self-test from n + %0d", entry));
+      other_read = 1;
+    end
+    period_check = 0;
+    reg_write(REG_CONTROL, control_word(0));
+    $display("NOTE requests waiting for a run, e - n and the answers (read V or R, write C carried out or R):%s", outcomes);
+    $display("NOTE requests waiting for a run: %0d reads answered with the row's word, %0d rejected; %0d writes carried out, %0d rejected",
+             answered_valid, answered_rejected, writes_carried, writes_rejected);
+  endtask
+
+  // mbist_en rises in the middle of a frame, so a process of its own
+  // raises it
+  realtime entry_rise_time;
+  longint  entry_edge;
+  bit      entry_over;
+
+  // Program reads decoded from three cycles after to seven cycles before the
+  // edge e that first samples mbist_en high, with mbist_en rising in
+  // half-cycle steps. The port has read another row last, which is the word
+  // that a read carried out on the self-test's port would return. Each
+  // self-test is left after 24 cycles, long before its first element reaches
+  // either row.
+  localparam int ENTRY_ROW = 8'h59;
+  localparam int LAST_READ_ROW = 8'hC3;
+  localparam logic [63:0] ENTRY_WORD = 64'h908F_8C68_A38A_7296;
+  localparam logic [63:0] LAST_READ_WORD = 64'h8BD6_852A_CEDD_E1C8;
+
+  task automatic read_at_self_test_entry();
+    longint decode_edge;
+    bit     other_read;
+    string  outcomes;
+    pulse_reset(reset_ns);
+    mem_write(MEM_PROGRAM, 2, ENTRY_ROW, ENTRY_WORD);
+    mem_write(MEM_PROGRAM, 2, LAST_READ_ROW, LAST_READ_WORD);
+    answered_valid = 0;
+    answered_rejected = 0;
+    other_read = 1;
+    outcomes = "";
+    for (int step = -5; step <= 14; step++) begin
+      if (other_read)
+        expect_row(MEM_PROGRAM, 2, LAST_READ_ROW, LAST_READ_WORD, "other row before a read at the self-test's start");
+      decode_edge = edge_count + 660;
+      entry_rise_time = edge_at(decode_edge) - (0.25 + 0.5 * step) * period_ns;
+      entry_over = 0;
+      fork
+        begin
+          #(entry_rise_time - $realtime);
+          mbist_en = 1'b1;
+          entry_edge = edge_count + 1;
+          #(24.0 * period_ns);
+          mbist_en = 1'b0;
+          entry_over = 1;
+        end
+      join_none
+      frame_decoded_at(decode_edge, READ_MEM, mem_address(MEM_PROGRAM, 2, ENTRY_ROW), 64'h0);
+      spi_frame(NOP, 16'h0, 64'h0);
+      wait (entry_over == 1);
+      check_cut_read(ENTRY_ROW, ENTRY_WORD, $sformatf("read with d - e = %0d", decode_edge - entry_edge));
+      outcomes = {outcomes, $sformatf(" %0d:%s", decode_edge - entry_edge, reply_valid() ? "V" : "R")};
+      other_read = reply_valid();
+    end
+    $display("NOTE reads at the self-test's start, d - e and the answer (V with the row's word, R rejected):%s", outcomes);
+    $display("NOTE reads at the self-test's start: %0d answered with the row's word, %0d rejected", answered_valid,
+             answered_rejected);
+    check(answered_valid > 0 && answered_rejected > 0, "reads at the self-test's start never met both outcomes");
+    expect_row(MEM_PROGRAM, 2, ENTRY_ROW, ENTRY_WORD, "row after reads at the self-test's start");
+  endtask
+
+  // mbist_en falls on each edge f from e + MBIST_CYCLES - 7 to
+  // e + MBIST_CYCLES + 3, around the edge e + MBIST_CYCLES - 1 on which a
+  // whole self-test raises mbist_done. That edge must raise it when f comes
+  // after the edge before it, and then it must hold until f + 3. Neither pin
+  // may be high for one cycle alone, since both are two-cycle paths.
+  task automatic done_at_self_test_exit();
+    longint start_edge;
+    longint exit_edge;
+    longint done_edge;
+    longint rise_edge [2];
+    longint first_done_rise;
+    longint done_fall;
+    logic   sample [2];
+    logic   previous [2];
+    string  pins [2] = '{"mbist_done", "mbist_fail"};
+    for (int offset = -7; offset <= 3; offset++) begin
+      wait_cycles(10);
+      @(negedge clk);
+      mbist_en = 1'b1;
+      start_edge = edge_count + 1;
+      done_edge = start_edge + MBIST_CYCLES - 1;
+      exit_edge = start_edge + MBIST_CYCLES + offset;
+      first_done_rise = -1;
+      done_fall = -1;
+      for (int p = 0; p < 2; p++) begin
+        previous[p] = 1'b0;
+        rise_edge[p] = -1;
+      end
+      while (edge_count < exit_edge + 6) begin
+        @(negedge clk);
+        if (edge_count + 1 == exit_edge)
+          mbist_en = 1'b0;
+        sample[0] = mbist_done;
+        sample[1] = mbist_fail;
+        for (int p = 0; p < 2; p++) begin
+          if (sample[p] === 1'b1 && previous[p] !== 1'b1) begin
+            rise_edge[p] = edge_count;
+            if (p == 1)
+              fail($sformatf("mbist_fail rose at e + %0d in a passing self-test", edge_count - start_edge));
+          end
+          if (sample[p] !== 1'b1 && previous[p] === 1'b1) begin
+            check(edge_count - rise_edge[p] >= 2,
+                  $sformatf("%s high for one cycle only, at e + %0d, with mbist_en low at e + %0d", pins[p],
+                            rise_edge[p] - start_edge, exit_edge - start_edge));
+            if (p == 0)
+              done_fall = edge_count;
+          end
+          if (edge_count >= exit_edge + 3)
+            check(sample[p] === 1'b0, $sformatf("%s not low at e + %0d, with mbist_en low at e + %0d", pins[p],
+                                                edge_count - start_edge, exit_edge - start_edge));
+          previous[p] = sample[p];
+        end
+        if (sample[0] === 1'b1 && first_done_rise < 0)
+          first_done_rise = edge_count;
+      end
+      if (exit_edge >= done_edge - 1)
+        check(first_done_rise == done_edge,
+              $sformatf("mbist_en low at e + %0d: mbist_done rose at e + %0d, not at e + %0d", exit_edge - start_edge,
+                        first_done_rise - start_edge, done_edge - start_edge));
+      else
+        check(first_done_rise < 0, $sformatf("mbist_en low at e + %0d: mbist_done rose at e + %0d",
+                                             exit_edge - start_edge, first_done_rise - start_edge));
+      if (first_done_rise < 0)
+        $display("NOTE mbist_en low at e + %0d: mbist_done stays low", exit_edge - start_edge);
+      else
+        $display("NOTE mbist_en low at e + %0d: mbist_done high from e + %0d to e + %0d", exit_edge - start_edge,
+                 first_done_rise - start_edge, done_fall - start_edge - 1);
+    end
   endtask
 
   // Dispatch and watchdog
