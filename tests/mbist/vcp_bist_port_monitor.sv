// Counts the BIST writes and reads at the pins of one SRAM port
module vcp_bist_port_monitor (
  input logic bist_clk,
  input logic bist_enable,
  input logic mem_enable,
  input logic write_enable,
  input logic read_enable
);

  int writes = 0;
  int reads = 0;

  // Pins are sampled half a cycle before the edge that the SRAM takes them on
  always @(negedge bist_clk) begin
    if (bist_enable === 1'b1 && mem_enable === 1'b1) begin
      if (write_enable === 1'b1) begin
        writes++;
      end
      if (read_enable === 1'b1) begin
        reads++;
      end
    end
  end

  always @(vcp_mbist_tb.report) begin
    vcp_mbist_tb.record_port($sformatf("%m"), writes, reads);
  end

endmodule
