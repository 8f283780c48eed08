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

  assign core_rst_n = test_mode ? rst_n : core_second;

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

  assign out_rst_n = test_mode ? rst_n : out_sync_n;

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
