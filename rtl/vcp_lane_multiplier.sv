// Scale of a codeword by the 8-bit constant, left in carry-save form
module vcp_lane_multiplier (
  input  logic [7:0]  scale,
  input  logic [47:0] operand,
  output logic [47:0] product_sum,
  output logic [47:0] product_carry
);

  function automatic logic [47:0] csa_sum(
    input logic [47:0] a,
    input logic [47:0] b,
    input logic [47:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [47:0] csa_carry(
    input logic [47:0] a,
    input logic [47:0] b,
    input logic [47:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // partial products, modulo 2^48
  logic [47:0] partial [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = scale[i] ? (operand << i) : '0;
    end
  end

  // eight rows to six
  logic [47:0] sum_1a;
  logic [47:0] carry_1a;
  logic [47:0] sum_1b;
  logic [47:0] carry_1b;

  assign sum_1a = csa_sum(partial[0], partial[1], partial[2]);
  assign carry_1a = csa_carry(partial[0], partial[1], partial[2]);
  assign sum_1b = csa_sum(partial[3], partial[4], partial[5]);
  assign carry_1b = csa_carry(partial[3], partial[4], partial[5]);

  // six rows to four
  logic [47:0] sum_2a;
  logic [47:0] carry_2a;
  logic [47:0] sum_2b;
  logic [47:0] carry_2b;

  assign sum_2a = csa_sum(sum_1a, carry_1a, sum_1b);
  assign carry_2a = csa_carry(sum_1a, carry_1a, sum_1b);
  assign sum_2b = csa_sum(carry_1b, partial[6], partial[7]);
  assign carry_2b = csa_carry(carry_1b, partial[6], partial[7]);

  // four rows to three
  logic [47:0] sum_3;
  logic [47:0] carry_3;

  assign sum_3 = csa_sum(sum_2a, carry_2a, sum_2b);
  assign carry_3 = csa_carry(sum_2a, carry_2a, sum_2b);

  // three rows to two
  assign product_sum = csa_sum(sum_3, carry_3, carry_2b);
  assign product_carry = csa_carry(sum_3, carry_3, carry_2b);

endmodule
