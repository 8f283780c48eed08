// Static test-mode multiplexer for an output, select 1 takes data_1
module vcp_test_mux (
  input  logic data_0,
  input  logic data_1,
  input  logic select,
  output logic data_out
);

  sg13g2_mux2_1 u_cell (
    .A0(data_0),
    .A1(data_1),
    .S(select),
    .X(data_out)
  );

endmodule
