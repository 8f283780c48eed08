// Pad ring and core
module vcp_chip #(
  parameter int LANES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic [7:0] vital_out,
  output logic       fault_n,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       mbist_en,
  output logic       mbist_done,
  output logic       mbist_fail,
  input  logic       tck
);

  logic       core_clk;
  logic       core_rst_n;
  logic       core_spi_sck;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic [7:0] core_vital_out;
  logic       core_fault_n;
  logic [7:0] core_scan_in;
  logic [7:0] core_scan_out;
  logic       core_scan_en;
  logic       core_test_mode;
  logic       core_mbist_en;
  logic       core_mbist_done;
  logic       core_mbist_fail;
  logic       core_tck;

  // west edge
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // north edge
  sg13g2_IOPadOut16mA u_pad_vital_out_0 (.pad(vital_out[0]), .c2p(core_vital_out[0]));
  sg13g2_IOPadOut16mA u_pad_vital_out_1 (.pad(vital_out[1]), .c2p(core_vital_out[1]));
  sg13g2_IOPadOut16mA u_pad_vital_out_2 (.pad(vital_out[2]), .c2p(core_vital_out[2]));
  sg13g2_IOPadOut16mA u_pad_vital_out_3 (.pad(vital_out[3]), .c2p(core_vital_out[3]));
  sg13g2_IOPadOut16mA u_pad_vital_out_4 (.pad(vital_out[4]), .c2p(core_vital_out[4]));
  sg13g2_IOPadOut16mA u_pad_vital_out_5 (.pad(vital_out[5]), .c2p(core_vital_out[5]));
  sg13g2_IOPadOut16mA u_pad_vital_out_6 (.pad(vital_out[6]), .c2p(core_vital_out[6]));
  sg13g2_IOPadOut16mA u_pad_vital_out_7 (.pad(vital_out[7]), .c2p(core_vital_out[7]));
  sg13g2_IOPadOut16mA u_pad_fault_n (.pad(fault_n), .c2p(core_fault_n));
  sg13g2_IOPadVdd u_pad_vdd_n0 ();
  sg13g2_IOPadVss u_pad_vss_n0 ();
  sg13g2_IOPadVdd u_pad_vdd_n1 ();
  sg13g2_IOPadVss u_pad_vss_n1 ();
  sg13g2_IOPadVdd u_pad_vdd_n2 ();
  sg13g2_IOPadVss u_pad_vss_n2 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  sg13g2_IOPadIOVss u_pad_iovss_n2 ();

  // south edge
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));
  sg13g2_IOPadIn u_pad_scan_in_6 (.pad(scan_in[6]), .p2c(core_scan_in[6]));
  sg13g2_IOPadIn u_pad_scan_in_7 (.pad(scan_in[7]), .p2c(core_scan_in[7]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  sg13g2_IOPadOut16mA u_pad_scan_out_6 (.pad(scan_out[6]), .c2p(core_scan_out[6]));
  sg13g2_IOPadOut16mA u_pad_scan_out_7 (.pad(scan_out[7]), .c2p(core_scan_out[7]));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_mbist_en (.pad(mbist_en), .p2c(core_mbist_en));
  sg13g2_IOPadOut16mA u_pad_mbist_done (.pad(mbist_done), .c2p(core_mbist_done));
  sg13g2_IOPadOut16mA u_pad_mbist_fail (.pad(mbist_fail), .c2p(core_mbist_fail));
  sg13g2_IOPadVdd u_pad_vdd_s0 ();
  sg13g2_IOPadVss u_pad_vss_s0 ();
  sg13g2_IOPadVdd u_pad_vdd_s1 ();
  sg13g2_IOPadVss u_pad_vss_s1 ();
  sg13g2_IOPadVdd u_pad_vdd_s2 ();
  sg13g2_IOPadVss u_pad_vss_s2 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  sg13g2_IOPadIOVss u_pad_iovss_s2 ();

  // east edge
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  vcp_core #(
    .LANES(LANES)
  ) u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .vital_out(core_vital_out),
    .fault_n(core_fault_n),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .scan_en(core_scan_en),
    .test_mode(core_test_mode),
    .mbist_en(core_mbist_en),
    .mbist_done(core_mbist_done),
    .mbist_fail(core_mbist_fail),
    .tck(core_tck)
  );

endmodule
