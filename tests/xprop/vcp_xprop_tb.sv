`timescale 1ns/1ps
// Four-state reset check of the vcp_chip netlist
module vcp_xprop_tb;

  localparam real CLK_PERIOD_NS = 7.45;
  localparam real TCK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 60.0;
  localparam int CHECK_CYCLES = 400;

  logic       clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic       mbist_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire        spi_miso;
  wire  [7:0] vital_out;
  wire        fault_n;
  wire  [7:0] scan_out;
  wire        mbist_done;
  wire        mbist_fail;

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

  // tck may stop in functional operation, so one run holds it low
  logic tck_running = 1'b1;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  always #(TCK_PERIOD_NS / 2.0) begin
    if (tck_running) begin
      tck = ~tck;
    end
  end

  wire [11:0] control_outputs = {vital_out, fault_n, spi_miso, mbist_done, mbist_fail};

  int unknown_samples = 0;
  int samples = 0;

  task automatic sample(input string phase);
    samples++;
    if ($isunknown(control_outputs)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("%t %s: vital_out=%b fault_n=%b spi_miso=%b mbist_done=%b mbist_fail=%b",
          $realtime, phase, vital_out, fault_n, spi_miso, mbist_done, mbist_fail);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);
    if ($test$plusargs("tck_stopped")) begin
      tck_running = 1'b0;
    end

    // The netlist starts from X with clocks running and rst_n high, then
    // gets one reset pulse of the shortest length that the interface allows.
    repeat (20) @(posedge clk);
    $display("before reset: vital_out=%b fault_n=%b spi_miso=%b mbist_done=%b mbist_fail=%b",
      vital_out, fault_n, spi_miso, mbist_done, mbist_fail);
    #1.3;
    rst_n = 1'b0;
    #(RESET_NS);

    // While rst_n is low the outputs are cleared at once, so the end of the
    // shortest pulse is the first sample.
    sample("end of reset");
    if (vital_out !== 8'h00 || fault_n !== 1'b0) begin
      $display("vital_out=%b fault_n=%b, expected low while rst_n is low", vital_out, fault_n);
      unknown_samples++;
    end
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      sample("after reset");
    end

    if (unknown_samples > 0) begin
      $error("check-xprop: FAIL %0d of %0d samples had an unknown control output, tck %s",
        unknown_samples, samples, tck_running ? "running" : "stopped");
    end else begin
      $display("check-xprop: PASS no control output unknown in %0d samples from the end of a %0.0f ns reset, tck %s",
        samples, RESET_NS, tck_running ? "running" : "stopped");
    end
    $finish;
  end

endmodule
