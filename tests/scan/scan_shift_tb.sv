// Scan shift, capture and shift again through all eight chains of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int CHECKED_BITS = 32;
  localparam int POWER_FRAMES = 128;
  localparam int MAX_BITS = 4096;
  localparam realtime TCK_HALF = 5ns;
  localparam realtime SETTLE = 2ns;

  typedef enum int {
    EMPTY,
    SHIFT,
    CAPTURE
  } frame_mode_t;

  logic       clk;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire  [7:0] vital_out;
  wire        fault_n;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  logic       scan_en;
  logic       test_mode;
  logic       mbist_en;
  wire        mbist_done;
  wire        mbist_fail;
  logic       tck;

  vcp_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .vital_out(vital_out),
    .fault_n(fault_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .tck(tck)
  );

  initial begin
    tck = 1'b0;
    forever begin
      #TCK_HALF;
      tck = ~tck;
    end
  end

  // Output settling
  // The latest change of a scan output or the frame marker to a known value
  // after the tck edge before it. Every output must settle before the strobe.
  // Changes to X are left out: they belong to capture responses, which are
  // not compared, and a register whose capture clock is unknown goes to X
  // late, whenever its inputs move.
  realtime last_edge;
  realtime latest_change;

  task automatic note_change(logic value);
    if (rst_n === 1'b1 && (value === 1'b0 || value === 1'b1) && $realtime - last_edge > latest_change) begin
      latest_change = $realtime - last_edge;
    end
  endtask

  always @(posedge tck) begin
    last_edge = $realtime;
  end

  // Scan outputs compared later than the strobe have that time to settle,
  // and are judged by the compare alone.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_scan_out
    always @(scan_out[chain]) begin
      if (compare <= strobe) begin
        note_change(scan_out[chain]);
      end
    end
  end

  always @(mbist_done) begin
    note_change(mbist_done);
  end

  // Chain lengths from the scan description
  int length [CHAINS];
  int longest;

  // Tester state
  // shifts counts the shift pulses each chain has had, captured the count at
  // its last capture. A bit shifted in as number i leaves scan_out after
  // shift number i + length, unless a capture came in between.
  bit          pattern [CHAINS][MAX_BITS];
  int          shifts [CHAINS];
  int          captured [CHAINS];
  int          checked [CHAINS];
  int          errors;
  frame_mode_t mode;
  logic        sampled;
  logic        marker;
  realtime     strobe;
  realtime     compare;

  // A scan output is compared at +compare_ps after its group's edge, which
  // may come after later tck edges of other groups. The next shift of the
  // same group is a whole group period later.
  task automatic compare_scan_out(int chain, int shift, logic expected);
    fork
      begin
        #(compare - strobe);
        if (scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $error("chain %0d after shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
          errors++;
        end
      end
    join_none
  endtask

  task automatic drive_scan_in(int chain);
    scan_in[chain] = pattern[chain][shifts[chain] % MAX_BITS];
  endtask

  // One tck edge of the current frame; phase 3 ends it
  task automatic run_edge(int phase);
    bit group_pulse [GROUPS];
    bit marker_toggle;

    @(posedge tck);
    #strobe;
    for (int group = 0; group < GROUPS; group++) begin
      group_pulse[group] = (mode == SHIFT && group == phase) || (mode == CAPTURE && phase == 3);
    end

    marker_toggle = mbist_done !== marker;
    if (marker_toggle !== group_pulse[0]) begin
      $error("frame marker %s on edge %0d of a %s frame", marker_toggle ? "toggled" : "held", phase, mode.name());
      errors++;
    end
    marker = mbist_done;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!group_pulse[chain / 2]) begin
        continue;
      end
      if (mode == CAPTURE) begin
        captured[chain] = shifts[chain];
        continue;
      end
      shifts[chain]++;
      if (shifts[chain] - length[chain] >= captured[chain]) begin
        checked[chain]++;
        compare_scan_out(chain, shifts[chain], pattern[chain][(shifts[chain] - length[chain]) % MAX_BITS]);
      end
      drive_scan_in(chain);
    end

    // The sampler takes scan_en on the frame's last edge, and a changed value
    // gives one frame without pulses.
    if (phase == 3) begin
      if (scan_en !== sampled) begin
        mode = EMPTY;
      end else begin
        mode = scan_en ? SHIFT : CAPTURE;
      end
      sampled = scan_en;
    end
  endtask

  task automatic run_frames(int count);
    repeat (count) begin
      for (int phase = 0; phase < 4; phase++) begin
        run_edge(phase);
      end
    end
  endtask

  int before_check [CHAINS];

  task automatic expect_checked(string step, int least);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] - before_check[chain] < least) begin
        $error("%s: chain %0d checked %0d bits, expected at least %0d", step, chain,
          checked[chain] - before_check[chain], least);
        errors++;
      end
      before_check[chain] = checked[chain];
    end
  endtask

  initial begin
    int seed;
    int strobe_ps;
    int compare_ps;
    string vcd_file;

    clk = 1'b0;
    rst_n = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b1;
    mbist_en = 1'b0;
    errors = 0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Strobe after each tck edge, for the outputs and the next inputs. With
    // annotated delays the outputs settle through the clock tree and the
    // output pads, so a timed run strobes late in the tck period.
    if ($value$plusargs("strobe_ps=%d", strobe_ps)) begin
      strobe = strobe_ps * 1ps;
    end else begin
      strobe = SETTLE;
    end
    if (strobe <= 0 || strobe >= 2 * TCK_HALF) begin
      $fatal(1, "strobe %0t outside the tck period", strobe);
    end
    // Scan outputs may take up to the group period less their 18 ns output
    // budget, which a timed run asks for with +compare_ps=22000.
    if ($value$plusargs("compare_ps=%d", compare_ps)) begin
      compare = compare_ps * 1ps;
    end else begin
      compare = strobe;
    end
    if (compare < strobe || compare >= 8 * TCK_HALF) begin
      $fatal(1, "scan output compare %0t before the strobe or outside the group period", compare);
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom_range(1, 0));
      end
      shifts[chain] = 0;
      captured[chain] = 0;
      checked[chain] = 0;
      before_check[chain] = 0;
      drive_scan_in(chain);
    end

    // Reset, in capture: group 0 pulses on every frame's last edge
    repeat (8) @(posedge tck);
    #SETTLE;
    rst_n = 1'b1;

    // Frame phase from the marker on mbist_done
    repeat (4) @(posedge tck);
    marker = mbist_done;
    if (marker !== 1'b0 && marker !== 1'b1) begin
      $fatal(1, "mbist_done is %b after reset", marker);
    end
    fork
      begin
        @(mbist_done);
      end
      begin
        repeat (12) @(posedge tck);
        $fatal(1, "mbist_done does not toggle in capture");
      end
    join_any
    disable fork;
    // on to the strobe of the edge that toggled it
    if (last_edge + strobe > $realtime) begin
      #(last_edge + strobe - $realtime);
    end
    marker = mbist_done;
    sampled = 1'b0;
    mode = CAPTURE;
    $display("frame phase found at %0t", $realtime);

    // Every scan_en change below comes just after a frame's last edge. One
    // more capture frame, an empty frame for the change, then shift.
    scan_en = 1'b1;
    run_frames(2 + longest + CHECKED_BITS);
    expect_checked("first shift", CHECKED_BITS);

    // scan_en low for one frame: two empty frames and no capture, so the
    // chains must go on where they stopped
    scan_en = 1'b0;
    run_frames(1);
    scan_en = 1'b1;
    run_frames(2 + CHECKED_BITS);
    expect_checked("shift across a pause", CHECKED_BITS);

    // A shift frame, an empty frame and one capture frame, then an empty
    // frame and the response shifted out behind a new pattern
    scan_en = 1'b0;
    run_frames(2);
    scan_en = 1'b1;
    run_frames(2 + longest + CHECKED_BITS);
    expect_checked("shift after capture", CHECKED_BITS);

    // Shift power window
    // The chains hold random bits by now, so this stretch is pure shifting.
    // Only the netlist's own nets are dumped, from the window's start, and the
    // shift IR check takes its activity from them.
    if ($value$plusargs("shift_vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      run_frames(POWER_FRAMES);
      $dumpflush;
      expect_checked("shift power window", POWER_FRAMES);
      $display("shift power window: %0d frames dumped to %s", POWER_FRAMES, vcd_file);
    end

    // compares still pending
    #(compare);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d shifts, %0d bits checked", chain, length[chain], shifts[chain], checked[chain]);
    end
    $display("latest output change %.3f ns after a tck edge, strobe at %.3f ns, scan outputs compared at %.3f ns",
      latest_change, strobe, compare);
    if (latest_change >= strobe) begin
      $error("an output changed after the strobe");
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
