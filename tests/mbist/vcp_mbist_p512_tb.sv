`timescale 1ns/1ps
// Memory self-test on the netlist of the 512-step derivative
module vcp_mbist_p512_tb;

  localparam real CLK_PERIOD_NS = 7.45;
  localparam real TCK_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int LIMIT_CYCLES = 8000;
  // 10 x 512 on port A, 10 x 256 on port B, and 22 cycles of the controller
  localparam int MBIST_CYCLES = 7702;
  // March C- writes every row five times and reads it five times
  localparam int OPERATIONS_PER_ROW = 5;
  // port A of the three program SRAMs and the reference SRAM
  localparam int LONG_PORTS = 4;
  localparam int LONG_ROWS = 512;
  // both ports of the six variable SRAMs
  localparam int SHORT_PORTS = 12;
  localparam int SHORT_ROWS = 256;
  // the bit that a planted fault holds at 0
  localparam int PROGRAM_FAULT_BIT = 37;
  localparam int REFERENCE_FAULT_BIT = 17;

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

  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  // row monitors on every SRAM port of the netlist
  bind RM_IHPSG13_1P_512x64_c2_bm_bist vcp_bist_row_monitor #(
    .ROWS(512),
    .ADDRESS_WIDTH(9)
  ) u_port_a_monitor (
    .bist_clk(A_BIST_CLK),
    .bist_enable(A_BIST_EN),
    .mem_enable(A_BIST_MEN),
    .write_enable(A_BIST_WEN),
    .read_enable(A_BIST_REN),
    .address(A_BIST_ADDR)
  );
  bind RM_IHPSG13_1P_512x32_c2_bm_bist vcp_bist_row_monitor #(
    .ROWS(512),
    .ADDRESS_WIDTH(9)
  ) u_port_a_monitor (
    .bist_clk(A_BIST_CLK),
    .bist_enable(A_BIST_EN),
    .mem_enable(A_BIST_MEN),
    .write_enable(A_BIST_WEN),
    .read_enable(A_BIST_REN),
    .address(A_BIST_ADDR)
  );
  bind RM_IHPSG13_2P_256x32_c2_bm_bist vcp_bist_row_monitor #(
    .ROWS(256),
    .ADDRESS_WIDTH(8)
  ) u_port_a_monitor (
    .bist_clk(A_BIST_CLK),
    .bist_enable(A_BIST_EN),
    .mem_enable(A_BIST_MEN),
    .write_enable(A_BIST_WEN),
    .read_enable(A_BIST_REN),
    .address(A_BIST_ADDR)
  );
  bind RM_IHPSG13_2P_256x32_c2_bm_bist vcp_bist_row_monitor #(
    .ROWS(256),
    .ADDRESS_WIDTH(8)
  ) u_port_b_monitor (
    .bist_clk(B_BIST_CLK),
    .bist_enable(B_BIST_EN),
    .mem_enable(B_BIST_MEN),
    .write_enable(B_BIST_WEN),
    .read_enable(B_BIST_REN),
    .address(B_BIST_ADDR)
  );

  // Each monitor reports here when asked
  event report;
  int port_rows[string];
  int port_writes[string];
  int port_reads[string];
  int port_odd_rows[string];
  int port_first_odd_row[string];
  int port_unknown[string];

  function automatic void record_port(input string port, input int rows, input int writes, input int reads,
                                      input int odd_rows, input int first_odd_row, input int unknown_addresses);
    port_rows[port] = rows;
    port_writes[port] = writes;
    port_reads[port] = reads;
    port_odd_rows[port] = odd_rows;
    port_first_odd_row[port] = first_odd_row;
    port_unknown[port] = unknown_addresses;
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISS %s", message);
  endtask

  // Bad inputs: a cell stuck at 0 in a row of a 512-row memory. The cell is
  // cleared on every falling clk edge, between the write and the read of a
  // March element.
  int program_fault_row = -1;
  int reference_fault_row = -1;

  always @(negedge clk) begin
    if (program_fault_row >= 0) begin
      dut.\u_core.gen_lane[2].u_lane.u_program.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[program_fault_row][PROGRAM_FAULT_BIT] = 1'b0;
    end
    if (reference_fault_row >= 0) begin
      dut.\u_core.u_checker.u_reference.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[reference_fault_row][REFERENCE_FAULT_BIT] = 1'b0;
    end
  end

  initial begin
    longint start_edge;
    longint done_edge;
    int cycles;
    int long_ports;
    int short_ports;
    bit fail_reported;

    $timeformat(-9, 2, " ns", 12);

    if ($value$plusargs("program_fault_row=%d", program_fault_row)) begin
      $display("bad input: bit %0d of row %0d of lane 2's program SRAM stuck at 0", PROGRAM_FAULT_BIT, program_fault_row);
    end
    if ($value$plusargs("reference_fault_row=%d", reference_fault_row)) begin
      $display("bad input: bit %0d of row %0d of the reference SRAM stuck at 0", REFERENCE_FAULT_BIT, reference_fault_row);
    end

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done=%b mbist_fail=%b before the self-test", mbist_done, mbist_fail));
    end

    // mbist_en rises between edges and the pins are sampled at falling
    // edges. The count runs from the edge that first samples mbist_en high
    // to the edge that raises mbist_done, both included.
    @(negedge clk);
    mbist_en = 1'b1;
    start_edge = edge_count + 1;
    fail_reported = 1'b0;
    while (mbist_done !== 1'b1 && edge_count - start_edge + 1 < LIMIT_CYCLES) begin
      @(negedge clk);
      if (mbist_fail !== 1'b0 && !fail_reported) begin
        fail($sformatf("mbist_fail=%b at cycle %0d", mbist_fail, edge_count - start_edge + 1));
        fail_reported = 1'b1;
      end
    end
    done_edge = edge_count;
    cycles = done_edge - start_edge + 1;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done not high within %0d cycles", LIMIT_CYCLES));
    end else if (cycles != MBIST_CYCLES) begin
      fail($sformatf("mbist_done after %0d cycles, not %0d", cycles, MBIST_CYCLES));
    end
    repeat (8) @(negedge clk);
    if (mbist_fail !== 1'b0 && !fail_reported) begin
      fail($sformatf("mbist_fail=%b after mbist_done", mbist_fail));
    end
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done=%b while mbist_en is still high", mbist_done));
    end

    // every row of every port saw the whole March, and no more
    -> report;
    #1.0;
    long_ports = 0;
    short_ports = 0;
    foreach (port_rows[port]) begin
      $display("%s: %0d rows, %0d writes, %0d reads", port, port_rows[port], port_writes[port], port_reads[port]);
      if (port_rows[port] == LONG_ROWS) begin
        long_ports++;
      end else if (port_rows[port] == SHORT_ROWS) begin
        short_ports++;
      end
      if (port_odd_rows[port] != 0) begin
        fail($sformatf("%s: %0d of %0d rows did not see %0d writes and %0d reads, the first is row %0d",
          port, port_odd_rows[port], port_rows[port], OPERATIONS_PER_ROW, OPERATIONS_PER_ROW, port_first_odd_row[port]));
      end
      if (port_unknown[port] != 0) begin
        fail($sformatf("%s: %0d accesses with an unknown address", port, port_unknown[port]));
      end
    end
    if (long_ports != LONG_PORTS || short_ports != SHORT_PORTS) begin
      fail($sformatf("%0d ports of 512 rows and %0d of 256 reported, expected %0d and %0d",
        long_ports, short_ports, LONG_PORTS, SHORT_PORTS));
    end

    // done and fail fall with mbist_en
    mbist_en = 1'b0;
    repeat (8) @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done=%b mbist_fail=%b after mbist_en fell", mbist_done, mbist_fail));
    end

    if (errors > 0) begin
      $error("check-mbist-sim: FAIL %0d misses", errors);
    end else begin
      $display("check-mbist-sim: PASS mbist_done after %0d clk cycles, mbist_fail low, %0d ports saw 512 rows and %0d ports 256, each row %0d writes and %0d reads",
        cycles, long_ports, short_ports, OPERATIONS_PER_ROW, OPERATIONS_PER_ROW);
    end
    $finish;
  end

endmodule
