// Running signature of the lane results.
// Each step's lane results are summed with the date terms removed, reduced
// modulo A in two folding stages that use 2^31 = 19 (mod A), and added modulo A
// into the running signature, which restarts on the first step of a run.
module vcp_signature
  import vcp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES*48-1:0] lane_result,
  input  logic                lane_valid,
  input  logic                lane_first,
  input  logic [15:0]         seq_date,
  output logic [30:0]         sig_value,
  output logic                sig_valid
);

  // Date terms of one step, -LANES*D
  // D changes only at the start of a run, so the term is registered ahead of
  // the lane sum and keeps it a plain add of registers. It is kept just wide
  // enough for its sign and extended in the sum.
  localparam int OFFSET_WIDTH = 17 + $clog2(LANES);

  logic [OFFSET_WIDTH-1:0] date_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      date_offset <= '0;
    end else begin
      date_offset <= OFFSET_WIDTH'(0) - OFFSET_WIDTH'(LANES) * OFFSET_WIDTH'(seq_date);
    end
  end

  // Edge 7: lane sum
  logic [49:0] lane_sum;

  always_comb begin
    lane_sum = 50'($signed(date_offset));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum = lane_sum + 50'(lane_result[48*lane+:48]);
    end
  end

  logic [49:0] total;
  logic        valid_7;
  logic        first_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      valid_7 <= 1'b0;
      first_7 <= 1'b0;
    end else begin
      total <= lane_sum;
      valid_7 <= lane_valid;
      first_7 <= lane_first;
    end
  end

  // Edge 8: first fold, below 2^32
  logic [31:0] folded;
  logic        valid_8;
  logic        first_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      folded <= '0;
      valid_8 <= 1'b0;
      first_8 <= 1'b0;
    end else begin
      folded <= 32'(total[30:0]) + 32'(total[49:31]) * 32'(CODE_A_FOLD);
      valid_8 <= valid_7;
      first_8 <= first_7;
    end
  end

  // Edge 9: second fold and one conditional subtraction of A
  // w + 19 reaches 2^31 exactly when w >= A, and its low bits are then w - A.
  logic [30:0] second_fold;
  logic [31:0] second_fold_wrapped;
  logic [30:0] residue;
  logic        valid_9;
  logic        first_9;

  assign second_fold = folded[30:0] + (folded[31] ? 31'(CODE_A_FOLD) : 31'd0);
  assign second_fold_wrapped = 32'(folded[30:0]) + (folded[31] ? 32'(2 * CODE_A_FOLD) : 32'(CODE_A_FOLD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
      valid_9 <= 1'b0;
      first_9 <= 1'b0;
    end else begin
      residue <= second_fold_wrapped[31] ? second_fold_wrapped[30:0] : second_fold;
      valid_9 <= valid_8;
      first_9 <= first_8;
    end
  end

  // Edge 10: S = (S + R) mod A, with S taken as 0 on a run's first step
  logic [30:0] previous;
  logic [30:0] signature_sum;
  logic [31:0] signature_wrapped;

  assign previous = first_9 ? 31'd0 : sig_value;
  assign signature_sum = previous + residue;
  assign signature_wrapped = 32'(previous) + 32'(residue) + 32'(CODE_A_FOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_value <= '0;
      sig_valid <= 1'b0;
    end else begin
      sig_valid <= valid_9;
      if (valid_9) begin
        sig_value <= signature_wrapped[31] ? signature_wrapped[30:0] : signature_sum;
      end
    end
  end

endmodule
