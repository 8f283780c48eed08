// Counts the BIST writes and reads of each row at one SRAM port
module vcp_bist_row_monitor #(
  parameter int ROWS = 256,
  parameter int ADDRESS_WIDTH = 8
) (
  input logic                     bist_clk,
  input logic                     bist_enable,
  input logic                     mem_enable,
  input logic                     write_enable,
  input logic                     read_enable,
  input logic [ADDRESS_WIDTH-1:0] address
);

  int row_writes [ROWS];
  int row_reads [ROWS];
  int unknown_addresses = 0;

  // Pins are sampled half a cycle before the edge that the SRAM takes them on
  always @(negedge bist_clk) begin
    if (bist_enable === 1'b1 && mem_enable === 1'b1 && (write_enable === 1'b1 || read_enable === 1'b1)) begin
      if ($isunknown(address)) begin
        unknown_addresses++;
      end else begin
        if (write_enable === 1'b1) begin
          row_writes[address]++;
        end
        if (read_enable === 1'b1) begin
          row_reads[address]++;
        end
      end
    end
  end

  // Totals, and the rows that did not see exactly the given number of
  // writes and reads
  always @(vcp_mbist_p512_tb.report) begin
    int writes;
    int reads;
    int odd_rows;
    int first_odd_row;
    writes = 0;
    reads = 0;
    odd_rows = 0;
    first_odd_row = -1;
    for (int row = 0; row < ROWS; row++) begin
      writes += row_writes[row];
      reads += row_reads[row];
      if (row_writes[row] != vcp_mbist_p512_tb.OPERATIONS_PER_ROW || row_reads[row] != vcp_mbist_p512_tb.OPERATIONS_PER_ROW) begin
        odd_rows++;
        if (first_odd_row < 0) begin
          first_odd_row = row;
        end
      end
    end
    vcp_mbist_p512_tb.record_port($sformatf("%m"), ROWS, writes, reads, odd_rows, first_odd_row, unknown_addresses);
  end

endmodule
