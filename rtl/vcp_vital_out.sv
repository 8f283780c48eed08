// Divider, date tick and the vital output registers.
// A 20-bit divider runs from reset. The date tick is registered when the
// divider's low 10 + TICK_SEL bits are all ones. The output registers load
// only on strobe edges, every second cycle, where each enabled vital output
// takes one divider bit while the checker reports healthy.
module vcp_vital_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       out_rst_n,
  input  logic [3:0] tick_sel,
  input  logic [7:0] out_enable,
  input  logic       healthy,
  input  logic       fault,
  output logic       tick,
  output logic [7:0] vital_out,
  output logic       fault_n
);

  localparam int DIVIDER_WIDTH = 20;
  localparam int TICK_SEL_MAX = 10;

  // divider
  logic [DIVIDER_WIDTH-1:0] divider;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= '0;
    end else begin
      divider <= divider + 1'b1;
    end
  end

  // date tick
  logic [3:0]               tick_select;
  logic [DIVIDER_WIDTH-1:0] tick_mask;
  logic                     tick_due;

  assign tick_select = (tick_sel > 4'(TICK_SEL_MAX)) ? 4'(TICK_SEL_MAX) : tick_sel;
  assign tick_mask = ~({DIVIDER_WIDTH{1'b1}} << (5'd10 + 5'(tick_select)));
  assign tick_due = ((divider & tick_mask) == tick_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= tick_due;
    end
  end

  // output registers
  // These take the output reset, which asserts without a clock, so the pins
  // stop at once when rst_n falls.
  logic strobe;

  assign strobe = divider[0];

  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      vital_out <= '0;
      fault_n <= 1'b0;
    end else if (strobe) begin
      vital_out <= {8{healthy}} & out_enable & divider[14:7];
      fault_n <= ~fault;
    end
  end

  // two-cycle output paths
  // The pins are constrained as two-cycle paths. This holds because a change
  // on one edge is never followed by a change on the next.
  // The output reset disables the check, since its assertion may follow a
  // strobe edge by less than a cycle.
  /* verilator lint_off SYNCASYNCNET */
  output_hold : assert property (
    @(posedge clk) disable iff (!out_rst_n)
    $changed({vital_out, fault_n}) |=> $stable({vital_out, fault_n})
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
