`timescale 1ns/1ps
// Memory self-test on the vcp_chip netlist
module vcp_mbist_tb;

  localparam real CLK_PERIOD_NS = 7.45;
  localparam real TCK_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int LIMIT_CYCLES = 8000;
  // March C- makes 10 operations a row, 5 of them writes and 5 reads
  localparam int ROWS = 256;
  localparam int WRITES_PER_PORT = 5 * ROWS;
  localparam int READS_PER_PORT = 5 * ROWS;
  // four single-port SRAMs and six two-port ones
  localparam int SRAM_PORTS = 4 + 2 * 6;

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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // port monitors on every SRAM instance of the netlist
  bind RM_IHPSG13_1P_256x64_c2_bm_bist vcp_bist_port_monitor u_port_a_monitor (
    .bist_clk(A_BIST_CLK),
    .bist_enable(A_BIST_EN),
    .mem_enable(A_BIST_MEN),
    .write_enable(A_BIST_WEN),
    .read_enable(A_BIST_REN)
  );
  bind RM_IHPSG13_1P_256x32_c2_bm_bist vcp_bist_port_monitor u_port_a_monitor (
    .bist_clk(A_BIST_CLK),
    .bist_enable(A_BIST_EN),
    .mem_enable(A_BIST_MEN),
    .write_enable(A_BIST_WEN),
    .read_enable(A_BIST_REN)
  );
  bind RM_IHPSG13_2P_256x32_c2_bm_bist vcp_bist_port_monitor u_port_a_monitor (
    .bist_clk(A_BIST_CLK),
    .bist_enable(A_BIST_EN),
    .mem_enable(A_BIST_MEN),
    .write_enable(A_BIST_WEN),
    .read_enable(A_BIST_REN)
  );
  bind RM_IHPSG13_2P_256x32_c2_bm_bist vcp_bist_port_monitor u_port_b_monitor (
    .bist_clk(B_BIST_CLK),
    .bist_enable(B_BIST_EN),
    .mem_enable(B_BIST_MEN),
    .write_enable(B_BIST_WEN),
    .read_enable(B_BIST_REN)
  );

  // Each monitor reports its counts here when asked
  event report;
  int port_counts[string][2];

  function automatic void record_port(input string port, input int writes, input int reads);
    port_counts[port][0] = writes;
    port_counts[port][1] = reads;
  endfunction

  int errors = 0;
  int cycles = 0;
  int fail_cycle = -1;

  task automatic fail(input string message);
    errors++;
    $display("MISS %s", message);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);

    // A stuck bit on port B of one variable SRAM is the bad input
    if ($test$plusargs("stuck_bit")) begin
      $display("bad input: bit 7 of B_DOUT stuck at 0 in lane 2 var_high");
      force dut.\u_core.gen_lane[2].u_lane.u_var_high.u_macro .B_DOUT[7] = 1'b0;
    end

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done=%b mbist_fail=%b before the self-test", mbist_done, mbist_fail));
    end

    #1.0;
    mbist_en = 1'b1;
    while (mbist_done !== 1'b1 && cycles < LIMIT_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (mbist_fail !== 1'b0 && fail_cycle < 0) begin
        fail_cycle = cycles;
        fail($sformatf("mbist_fail=%b at cycle %0d", mbist_fail, cycles));
      end
    end
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done not high within %0d cycles", LIMIT_CYCLES));
    end
    repeat (8) @(negedge clk);
    if (mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_fail=%b after mbist_done", mbist_fail));
    end

    // every port saw the whole March
    -> report;
    #1.0;
    if (port_counts.num() != SRAM_PORTS) begin
      fail($sformatf("%0d SRAM ports reported, expected %0d", port_counts.num(), SRAM_PORTS));
    end
    foreach (port_counts[port]) begin
      $display("%s %0d writes %0d reads", port, port_counts[port][0], port_counts[port][1]);
      if (port_counts[port][0] < WRITES_PER_PORT || port_counts[port][1] < READS_PER_PORT) begin
        fail($sformatf("%s saw %0d writes and %0d reads, expected %0d and %0d",
          port, port_counts[port][0], port_counts[port][1], WRITES_PER_PORT, READS_PER_PORT));
      end
    end

    // done and fail fall with mbist_en
    mbist_en = 1'b0;
    repeat (8) @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done=%b mbist_fail=%b after mbist_en fell", mbist_done, mbist_fail));
    end

    if (errors > 0) begin
      $error("check-mbist-sim: FAIL %0d misses, done after %0d cycles", errors, cycles);
    end else begin
      $display("check-mbist-sim: PASS mbist_done after %0d clk cycles, mbist_fail low, %0d SRAM ports each saw %0d writes and %0d reads",
        cycles, port_counts.num(), WRITES_PER_PORT, READS_PER_PORT);
    end
    $finish;
  end

endmodule
