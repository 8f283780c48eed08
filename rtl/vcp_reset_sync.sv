// Reset synchronizers for clk and tck, with the test-mode bypass
module vcp_reset_sync (
  input  logic clk,
  input  logic tck,
  // rst_n is sampled by the core reset flops and clears the other two
  // synchronizers asynchronously, on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_mode,
  output logic core_rst_n,
  output logic out_rst_n,
  output logic tck_rst_n
);

  // core reset
  // Neither flop has an asynchronous reset, so the core reset asserts and
  // releases on clk edges only. Every SRAM input register then sees it on the
  // same edge, and no write is cut in half.
  logic core_first;
  logic core_second;

  always_ff @(posedge clk) begin
    core_first <= rst_n;
    core_second <= core_first;
  end

  // The bypass multiplexers are kept as cells, so case analysis on test_mode
  // cuts the raw pin from the core in the functional modes.
  vcp_test_mux u_core_bypass (
    .data_0(core_second),
    .data_1(rst_n),
    .select(test_mode),
    .data_out(core_rst_n)
  );

  // output reset
  logic out_sync_n;

  vcp_sync #(
    .RESET_VALUE(1'b0)
  ) u_out_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(1'b1),
    .data_out(out_sync_n)
  );

  vcp_test_mux u_out_bypass (
    .data_0(out_sync_n),
    .data_1(rst_n),
    .select(test_mode),
    .data_out(out_rst_n)
  );

  // tck reset
  // Never bypassed, so the phase counter always starts on a known edge.
  vcp_sync #(
    .RESET_VALUE(1'b0)
  ) u_tck_sync (
    .clk(tck),
    .rst_n(rst_n),
    .data_in(1'b1),
    .data_out(tck_rst_n)
  );

endmodule
